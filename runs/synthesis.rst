First synthesis
===============

Both levels were synthesized from the working tree on commit ``ed42b2e``, where
the RTL of ``rtl/render_part/`` and ``rtl/top/`` was not yet committed. The
input stamps of the runs were ``4fa198304c4f`` (``render_part``) and
``e5269faf246a`` (``paola_lwr``), the first twelve digits of the SHA-256 of
``build/LEVEL/synth/inputs.sha256``. Each level was run with 8 threads,
against its functional SDC at the slow corner, the top with the four
partitions as black boxes. The counts for KERNEL_TAPS = 3 and 5 came from
copies of ``render_pkg.sv`` that differ only in that constant. The copy at 7
gave exactly the netlist of the package in ``rtl/``.

.. code-block:: sh

   make synth counts counts-taps equiv

Counts
------

Cells are standard cells without the SRAMs. The slack is the synthesis
estimate of the placed design, which synthesis aims at. The second figure
times ideal clocks with wires by fan-out alone and reads lower. Neither
covers hold.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - flops
     - cell area (um2)
     - SRAMs
     - slack, estimate (ns)
     - slack, ideal clocks (ns)
   * - ``render_part``, KERNEL_TAPS = 3
     - 15,658
     - 3,454
     - 288,744
     - 4
     - 0.09
     - -0.656
   * - ``render_part``, KERNEL_TAPS = 5
     - 17,702
     - 3,751
     - 321,142
     - 4
     - 0.16
     - -0.559
   * - ``render_part``, KERNEL_TAPS = 7
     - 19,683
     - 4,048
     - 352,430
     - 4
     - 0.11
     - -0.653
   * - ``paola_lwr``
     - 6,181
     - 2,277
     - 148,668
     - 8
     - 0.010
     - -1.077

From ``build/render_part/synth/summary.txt`` at KERNEL_TAPS = 7::

   cells 19683
   flops 4048
   cell_area_um2 352429.5
   macros 4
   macro_area_um2 385066.5

KERNEL_TAPS = 7, the value in the package, comes nearest the estimate of
28,000 cells per partition, and is still 30% under it. Each two taps add
about 2,000 cells and 300 flops, so no legal value reaches the estimate. One
cell in 4.9 is a flop, against one in six in the plan. The top, at 6,181
cells, is 31% of its estimate of 20,000. The planned sizes in the
specification are therefore to be corrected, and the outline sized from
these counts.

Equivalence
-----------

Both netlists were proved equal to their RTL, in under five seconds each,
with the SRAMs and (at the top) the partitions compared at their pins.

.. list-table::
   :header-rows: 1

   * - level
     - clocks
     - settings beside the defaults
     - result
   * - ``render_part``
     - ``core_clk``
     - none
     - equivalent
   * - ``paola_lwr``
     - ``core_clk``, ``ring_clk``
     - no guard against glitches and crossings (two clocks), x of the RTL as
       don't care
     - equivalent

At the top the reference holds three x values, the empty arms that it gives
to if-else chains in ``u_ring_node`` and ``u_shot_queue``, so the job lets an
x of the RTL take any value. A second run in which the netlist had to agree
whatever such an x holds was equivalent as well.

Open points
-----------

- The top's latest path runs from the ``busy`` output of ``u_part2`` to the
  scene ready register, with 0.010 ns to spare. Until the partition's timing
  views exist, synthesis guesses that black-box outputs arrive at 0.4 of the
  period and that inputs are due at 0.6, so the top's margin on partition
  ports is not real yet.
- The test_mode bypass of ``paola_reset_sync`` is built from gates, because
  the kit has no AND-OR cell of three pairs. It could glitch only when
  test_mode and the reset change together. A multiplexer cell placed in the
  wrapper would remove the doubt.
- Scan is not inserted yet, so the scan flops' area (63.5 um2 against 49.0
  um2 for ``sg13g2_dfrbpq_1``) is not in these counts.
- Hold is unchecked. A timing of the partition's netlist with ideal clocks
  showed the SRAM data inputs about 0.7 ns short of hold and those of the top
  1.06 ns, as expected from the SRAMs' large hold times.

Release 2.0 sign-off
====================

Release 2.0 is the 166.7 MHz grade (speed-grade document): release 1.2's
function with STATUS.CLIPPED in the RTL, built by ``make layout`` at 6.0 ns.
Its layout is the one of commit ``3966714``; later commits change only
records, documents, self-tests and make targets around it.

A clean checkout
----------------

A clean clone of ``9459f47``, with the locked limits beside it and an empty
home folder, ran one ``make signoff`` in 44 minutes (``/usr/bin/time -v``:
44:01, at most 4.5 GB), and it ended without an error. It rebuilt both
levels byte for byte: the DEF, netlist, GDS and SPEF of ``render_part`` and
``paola_lwr`` and the partition's LEF and three Liberty views have the same
SHA-256 as those of the working copy that the figures of this release were
read from. Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final netlists against the RTL (``equiv-final-LEVEL``)
     - ``EQUIVALENT`` at both levels, with ``scan_en`` held at 0
   * - scan shift, reset from X (``netlist-sim``)
     - 4 chains of the partition (4,310 bits) and 20 at the top (23,322
       bits), no bit lost; no control output unknown for 1,000 cycles
   * - flat timing, setup slow / hold fast, func / shift
     - +0.079 / +0.094 ns and +25.691 / +0.028 ns, PASS in all four runs
   * - clock (``measure-clock``)
     - skew 0.554 ns, insertion 2.083 ns, register mean 1.993 ns, every
       SRAM clock in its window (latest -0.319 ns)
   * - path classes (``grade-paths``)
     - every class met, listed in the speed-grade document
   * - hold buffers, utilization
     - 1.89% (43,627 of 2,305,520 um2); 66.77% partition, 26.48% top
   * - TopMetal2 spacing
     - no TM2.bR violation at the top; the partition has no TopMetal2
   * - grid current density
     - within the LEF's limits; worst 0.25 of the limit at the top and
       0.21 in the partition, both on Metal1
   * - stricter antenna deck on the merged GDS
     - 0 violations
   * - spare check
     - both levels pass; farthest cell from a whole cluster 219.01 um in
       the partition and 222.41 um at the top (reach 250 um)
   * - IR sum (``check-ir-sum``)
     - 0.103% + 0.093% = 0.196% (at most 3%)

The test command, ``.ci/run`` (``make ci``), passed on a clean clone of
``2943b42`` in 23 minutes 30 seconds. Its first try, on ``9459f47``, failed
in the chain-length self-test, whose broken chain report wrote the length
that the partition's first chain now has (1,011); the self-test now
shortens that chain by one.

Release runs
------------

``signoff run signoff/render_part_167.toml --release -j 12`` took 568 s
and at most 3.8 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_shot=516 synth_cells=19617 cell_area_um2=5.0779e+05
     wire_length_um=1.5529e+06 power_mw=41.277 period_ns=6 setup_slack_ns=0.18264
     hold_slack_ns=0.080414
   SIGNOFF PASS render_part_167: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/paola_lwr_167.toml --release -j 12`` took 512 s and at
most 4.5 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_shot=516 synth_cells=6478 cell_area_um2=2.7434e+05
     wire_length_um=1.8546e+06 power_mw=185.51 period_ns=6 setup_slack_ns=0.14081
     hold_slack_ns=0.014873
   SIGNOFF PASS paola_lwr_167: 31 passed; not applicable: frozen, rebuilt, faults

The lock check compares the locked testbench too; tb/pending was empty.
The mutant survivors of both runs are listed in ``runs/mutants.rst``.

The ``record`` check compares each run's figures with the rows of
``runs/signoff.csv``, which ``make record-LEVEL`` wrote on the same layout
before. A first clean run (``de5a853``) stopped because the top's IR run
of the current-density check needs the partition's run, and a second
(``51b654c``) because the command refuses ``--record`` beside
``--release``; ``make signoff`` was changed after each, and both had
rebuilt the layout byte for byte and passed every own check before they
stopped.

Power and energy
----------------

On the workload at the typical corner, one copy draws 185.51 mW at
166.7 MHz (41.28 mW in each partition) against 170.21 mW at 150 MHz on
release 1.2 (37.93 mW in each partition). A shot takes 516 cycles on the
sustained workload at both grades, 3.096 us at 6.0 ns and 3.440 us at
6.666 ns, so the energy per shot is 574 nJ on release 2.0 against 585 nJ
on release 1.2. Power grows by 9%, less than the clock's 11%, so a shot
costs 2% less.

Not run
-------

The release runs leave out the kit's extra DRC rules at the top and the
metal density. The whole runs of releases 1.0 to 1.2 ran the extra rules
with no violation; they were not run on release 2.0.

Routed ECO stage
================

Both levels end layout with a scripted ECO stage on the routed database,
between route and finish (``flow/eco.tcl``, sourced by
``flow/render_part/eco.tcl`` and ``flow/paola_lwr/eco.tcl``). It is part of
``make layout`` and so of ``make signoff``, and ``make eco-LEVEL`` runs it
alone.

Each round extracts the routed wires, times both corners, and repairs what
fails: setup, hold below the level's margin (0.05 ns), slew, capacitance and
fanout. At the top it also sets the two band chains and the SRAM clock taps
again (``runs/clock_skew.rst``), and in the partition the bank clock taps.
The changed cells are legalized with every other cell locked, the wires of
every net whose pins changed or moved are destroyed, and the router routes
those nets again incrementally. The stage stops after six rounds, or when
nothing fails or a round changes no cell. Where nothing fails it still runs,
and its summary (``build/LEVEL/layout/reports/eco_summary.txt``) says that
it changed nothing.

Results
-------

Layout of commit ``a77790e``:

.. list-table::
   :header-rows: 1

   * - figure
     - render_part before
     - render_part after
     - paola_lwr before
     - paola_lwr after
   * - setup slack, slow corner
     - +0.326 ns
     - unchanged
     - +0.042 ns
     - +0.146 ns
   * - hold slack, fast corner (estimate)
     - +0.073 ns
     - unchanged
     - +0.052 ns
     - +0.051 ns
   * - slew and fanout violations
     - 0
     - 0
     - 0
     - 0
   * - capacitance violations, all unmeetable
     - 0
     - 0
     - 480
     - 480
   * - router markers after the stage
     - 0
     - 0
     - 0
     - 0

The partition's stage found nothing to repair and its bank clocks within
0.10 ns of their target, and reported ``eco: changed nothing``. The top's
stage ran three rounds, added 53 cells, resized 3 and removed one, and
routed 107 nets again:

.. code-block:: text

   round_1 added 47 resized 3 nets 93 wns_slow_ns 0.147 hold_fast_ns 0.050
   round_2 added 4 resized 0 nets 10 wns_slow_ns 0.145 hold_fast_ns 0.049
   round_3 added 2 resized 0 nets 4 wns_slow_ns 0.146 hold_fast_ns 0.051

The first round set the band chains (north from three stages to two, south
from three to four) and repaired hold, the second put a delay cell ahead of
the register file's access gate, and the third repaired the hold that the
second left under the margin. On an earlier layout (commit ``c718ccb``) the
chain change cost 0.25 ns of setup in the round after it, which the next
round repaired on the extracted wires. The chains also move the register near
the mean from which the port budgets count, so the stage reads the SDC
again after changing them. Before it did, the stage timed the input path
from ``scene_data[0]`` 0.23 ns better than the finish stage, which then
read -0.062 ns there; the finish stage now reads +0.057 ns.

The stage against real misses
-----------------------------

With ``ECO_HOLD_MARGIN=0.15`` the stage has hold misses to repair on every
layout. On the layout of commit ``8428e89`` it gave:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - cells resized
     - nets routed again
     - setup before, after
     - hold before, after
     - router markers
   * - render_part
     - 398
     - 227
     - 1,295
     - +0.249, +0.024 ns
     - +0.051, +0.108 ns
     - 0
   * - paola_lwr
     - 636
     - 558
     - 2,329
     - +0.246, +0.012 ns
     - +0.051, +0.151 ns
     - 0

So the incremental route holds on a real repair, and the margin of 0.05 ns
is kept for the flow.

Capacitance limits that no cell can meet
----------------------------------------

The 480 capacitance violations at the top are the data outputs of the top
SRAMs (``A_DOUT``) of the platform's copy of the single-port SRAM Liberty,
which states a maximum capacitance of 0.064 pF on those pins. No repair can
meet it with the pins' own wires to their first load, so the stage counts
them apart (``cap_unmeetable``) and starts no repair for them. Sign-off's
electrical check judges the kit's own SRAM Liberty, and passes.

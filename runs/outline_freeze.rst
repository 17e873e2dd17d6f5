Outline at RTL freeze
=====================

The placement outline (3,230.40 x 2,037.42 um, 1.59 to 1) gave way to the
outline stated at RTL freeze: a die of 3,230.40 x 2,153.60 um (6.957 mm2,
1.5 to 1) and partitions of 785.28 x 1,549.80 um. Both levels were built
with ``make layout`` on commit ``a3308df``, and the figures below after the
clock and ECO work are from the layout of commit ``a77790e``.

Where the height went
---------------------

The partition grows by four rows (15.12 um). They went to the drain band,
which grows from 92 to 107 um: the horizontal congestion of the first full
pass sat in the drain band's west end, where the corridor's nets turn east
(see ``runs/corridor.rst``). The banks keep their spacing and move up by the
four rows.

The top grows by 116.18 um, of which 15.12 um are the taller partitions. The
partitions now start at row 93 (351.54 um), so the south band between the
playback row and the partitions is 225.20 um tall instead of 126.92 um, and
the north band keeps 125.92 um. The first placement of the top had all of
its congested gcell edges in the south band, on the horizontal layers where
the four 129-bit drain buses turn towards the pairwise and final sums, and
none in the north band.

Nothing in the scripts holds the old numbers. The partition's bank rows are
counted in rows from the die edge in ``flow/render_part/settings.tcl``, the
core follows the die, and at the top the tile row, both bands, the ring pins
on the west edge and the partition clock trunk are derived from the die and
from the placed macros' sizes (``flow/paola_lwr/macros.tcl``, ``pins.tcl``
and ``partition_clock.tcl``). The macro stage prints the bands it built:

.. code-block:: text

   bands: south 225.20 um, north 125.92 um, tile row at 2027.26

``make check-floorplan-render_part check-floorplan-paola_lwr`` passes on the
new outline (partition utilization 0.647 of the rows when placed).

Old outline against new
-----------------------

The old column is the layout of the first full pass (commit ``1456241``,
rebuilt here from commit ``8428e89`` with the same figures). The new column
is the layout of commit ``a77790e``, with the clock regions, the clock chains
and SRAM clocks set again on the routed layout and the ECO stage
(``runs/clock_skew.rst``, ``runs/eco.rst``). Both columns were measured by
``make measure`` in this session.

.. list-table::
   :header-rows: 1

   * - figure
     - old outline
     - new outline
   * - die, top
     - 3,230.40 x 2,037.42 um, 1.59:1
     - 3,230.40 x 2,153.60 um, 1.50:1
   * - render_part setup / hold, flow at finish
     - +0.249 / +0.051 ns
     - +0.326 / +0.073 ns
   * - paola_lwr setup / hold, flow at finish
     - +0.246 / +0.051 ns
     - +0.188 / +0.052 ns
   * - flat setup, func, slow corner
     - +0.573 ns
     - +0.579 ns
   * - flat hold, func / shift, fast corner (estimate, see below)
     - +0.059 / +0.050 ns
     - +0.079 / +0.038 ns
   * - render_part gcell edges over free tracks after the routed repair
     - 45
     - 0
   * - paola_lwr gcell edges over free tracks
     - 0
     - 0
   * - skew across both levels, slow corner
     - 0.868 ns
     - 0.650 ns
   * - skew across both levels, fast corner (estimate)
     - 0.348 ns
     - 0.325 ns
   * - hold buffers, share of all cell area
     - 1.65%
     - 1.84%
   * - partition utilization, routed (``make measure-utilization``)
     - 67.1%
     - 65.7%
   * - top utilization, routed
     - 39.8%
     - 25.8%

The fast corner reads the SRAMs' Liberty at -55 C against the cells' -40 C,
so its figures are estimates.

The flow's own report at the top's finish is read with its sign-off aim
(3% on every data delay), and the figures of flat timing and of the sign-off
runs are the ones that count.

The new outline alone, before the clock work, gave a skew of 1.180 ns: the
partition's tree had grown a level and its latency moved from 1.49 to
1.73 ns, while the top still aimed at the fixed 1.52 ns of the old outline.
That is what led to taking the partition's latency from its timing view
(``runs/clock_skew.rst``).

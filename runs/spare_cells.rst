Spare cells
===========

Release 1.0 carried no spare cells, so a fix after its base layers would
have needed a new mask set. Release 1.1 adds 21 clusters of 21 cells to the
partition and 23 to the top (specification, chapter "Spare cells"), placed
by ``flow/spares.tcl`` in the placement stage of ``make layout``. This
record follows the layouts from the first one with spares to the layout of
release 1.1, built by ``make layout`` at commit ``025caec``.

Placement and the corridor
--------------------------

The first placements with a reach of 200 um (30 clusters in the partition)
put the front end at 76.5% of its rows against 75.5% without spares, and
the trial global route of the placement stage went from 17 to 243 gcell
edges over the adjusted capacity, all beside the top bank in the corridor.
A placement with the bands' clusters alone and one with the front end's
alone gave 262 and 227, so the count reacts to any change of the placement
rather than to one cluster. A reach of 250 um takes 21 clusters, 0.8% of the
rows. Clusters in the bands and the drain band stay east of the corridor's
span. The route stage, which is what detailed routing starts from, ends
with every gcell edge within its free tracks:

.. code-block:: text

   359 gcell edges exceed the adjusted capacity by 466 tracks; all have free tracks.

.. image:: pictures/render_part_congestion_spares.png
   :width: 250px

The remaining edges lie beside the top bank, as on release 1.0
(``runs/corridor.rst``).

Clock skew
----------

With the spares in, the clock trees of both levels came out differently,
and ``make measure-clock`` failed. Each row below is a layout of the working
tree on ``92e4f05``, measured by ``make measure`` (``runs/runs.csv``).

.. list-table::
   :header-rows: 1

   * - layout
     - skew
     - worst SRAM offset
     - hold buffers
     - what was wrong
   * - spares on the release 1.0 flow
     - 0.755 ns
     - +0.010 ns
     - 2.17%
     - The partition's front end tree arrived 0.27 ns earlier than before,
       its bands only 0.06 and 0.14 ns. The bands' registers ran up to
       0.29 ns after the front end.
   * - front end chain
     - 0.723 ns
     - -0.230 ns
     - 2.22%
     - The top's playback SRAM clocks and read registers hung below a
       buf_1 branch buffer that took 0.37 ns once routed.
   * - no buf_1 or buf_2 in the top's tree
     - 0.735 ns
     - -0.148 ns
     - 1.94%
     - The outer playback SRAMs had no early tap within reach, and shift-mode
       removal at ``core_rst_n`` missed by 0.022 ns.
   * - release 1.1
     - 0.603 ns
     - -0.509 ns
     - 1.91%
     - every check of ``make measure`` passes

The fixes, in ``flow/cts.tcl``, ``flow/clock_procs.tcl``,
``flow/render_part/clock_eco.tcl`` and the settings:

- The partition's front end gets a clock root of its own below the clock
  pin, so that a chain can hold it back to the corridor-fed bands. The clock
  tree stage and the routed ECO stage set every region's chain to the latest
  region's mean without its own chain. Aimed at the latest mean as it stood,
  the chains crept later in every round.
- An SRAM clock buffer takes a buf_1 or buf_2 net as its tap only where that
  net feeds registers alone. The top's tree is built from buf_4, buf_8 and
  buf_16, since the tree builder had put 76 weaker buffers in it.
- The top's SRAM clock buffers may take a band's chain stage or head as
  their tap, up to 1,500 um away, and the top's ECO stage has 8 rounds, so
  that the taps settle after a chain change.
- A delay cell behind the ``core_rst_n`` port buffer gives shift-mode removal
  its margin, since the flow times the functional mode alone.
- The names of clock gate delay cells lose the backslashes of the gate's
  name, which had broken the SPEF reader of flat timing.

The top's release run on the layout of ``2976b22`` then failed one antenna
item: a tile word that the ECO stage had routed again reached
``u_part2/tile_data[23]`` at a ratio of 203.13 against 200 on Metal4. The
router's own check, which the ECO stage had relied on, read only Metal5 for
that partition pin, because the partition's LEF puts the pin's gate area on
Metal5. The ECO stage now has the open tool's antenna check judge its routed
DEF and puts a diode beside each pin that it finds (commit ``025caec``). It
found that one pin and added one diode; the partition had none and its
layout stayed the same byte for byte, as did every figure of ``make
measure``.

Before and after
----------------

Release 1.0 is the layout of ``a77790e`` (``runs/release_1_0.rst``), release
1.1 the layout of ``025caec``. The project's figures come from ``make
measure``, ``make check-spares-LEVEL``, ``make check-tm2-LEVEL``, ``make
check-antenna-strict-paola_lwr``, ``make check-current-density-LEVEL`` and
``make check-ir-sum``, the sign-off figures from the release runs of
``runs/release_1_1.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
     - release 1.1
   * - render_part release run
     - SIGNOFF PASS
     - PASS, setup +0.827 ns, hold +0.110 ns, 38.54 mW
     - PASS, setup +0.807 ns, hold +0.110 ns, 37.93 mW
   * - paola_lwr release run
     - SIGNOFF PASS
     - PASS, setup +0.570 ns, hold +0.026 ns, 172.47 mW
     - PASS, setup +0.565 ns, hold +0.047 ns, 170.20 mW
   * - flat setup, func, slow corner
     - slack >= 0
     - +0.579 ns
     - +0.565 ns
   * - flat hold, fast corner, func / shift
     - slack >= 0
     - +0.079 / +0.038 ns
     - +0.077 / +0.049 ns
   * - flat setup and hold of the slow and fast runs in both modes
     - all pass
     - pass
     - pass
   * - skew, flops and SRAM clock pins, slow corner
     - at most 0.7 ns
     - 0.650 ns
     - 0.603 ns
   * - insertion
     - at most 5.1 ns
     - 2.386 ns
     - 2.354 ns
   * - SRAM clock offsets
     - -0.55 to -0.30 ns
     - -0.516 to -0.091 ns, two outside
     - -0.509 to -0.382 ns, all inside
   * - hold buffers
     - under 2%
     - 1.84%
     - 1.91%
   * - static IR drop, partition / top / sum
     - 2.0% / 1.0% / 3%
     - 0.098% / 0.072% / 0.170%
     - 0.059% / 0.068% / 0.127%
   * - current density, worst share of the limit
     - under 1
     - 0.31 (top, Metal1)
     - 0.17 (top, Metal1)
   * - TopMetal2 spacing
     - no violation
     - none
     - none
   * - stricter antenna deck, top GDS
     - no violation
     - none
     - none
   * - partition corridor after the route stage
     - no edge over its free tracks
     - none
     - none (359 edges over the adjusted capacity, all with free tracks)
   * - utilization, partition / top
     - partition 66%
     - 65.7% / 25.8%
     - 66.5% / 26.4%
   * - final netlists against the RTL
     - proved equal
     - equal
     - equal, spares in
   * - spare clusters, partition / top
     - every stretch, reach 250 um
     - none
     - 21 / 23, farthest cell 219.4 / 222.2 um

The current density of release 1.1 was first read by
``scripts/current_density.py`` from the current files of the two release
runs, with the arguments of ``make check-current-density-LEVEL``, and the
target's own IR runs in the clean ``make signoff`` of ``runs/release_1_1.rst``
gave the same worst figure.

The lower drop and current density of release 1.1 are not an effect of the
spares. Both grids are the same as on release 1.0, the IR runs were set up
the same way, and the 0.61 mW less power is all clock power. The partition's
layout of ``a77790e`` was rebuilt, byte for byte equal to release 1.0, and
the ``power`` and ``ir`` groups were run on it and on the layout of
``025caec`` (``signoff run signoff/render_part.toml --only power,ir``). They
gave the recorded drops to the last digit, 0.098083% and 0.0585%, and show
that the drop at the partition's supply pins hardly changed:

.. list-table::
   :header-rows: 1

   * - VDD drop at the cells' pins
     - release 1.0
     - release 1.1
   * - mean
     - 0.102 mV
     - 0.097 mV
   * - 99th percentile
     - 0.343 mV
     - 0.338 mV
   * - 99.9th percentile
     - 0.521 mV
     - 0.478 mV
   * - worst
     - 1.177 mV
     - 0.702 mV

The worst point of each release is the west end of one Metal1 rail, beyond
the first via stack at x = 50.96 um. The IR solver joins that stretch to the
rest of the rail through a link into a cell's pin whose ends are 5 to 10 nm
apart, and the drop across it is what a Metal1 piece that narrow gives,
about 18 ohm. The drawn rail is one 0.44 um
followpin across the partition, under 1 ohm over the same few microns. On
release 1.0 the link at x = 41.06 um on the rail at y = 725.76 um carried
28.1 uA, 15.5 uA of it for ``clkbuf_leaf_2_clock_band_a``, and added
0.51 mV. On release 1.1 the worst link, at x = 35.70 um on the rail at
y = 325.08 um, carries 17.2 uA of flops and adds 0.32 mV. Where such links
fall depends on the cells along each rail, so any placement change can move
the worst drop either way.

The top's worst current density has the same kind of cause. On release 1.0
the core clock's root buffer ``clkbuf_0_core_clk`` (sg13g2_buf_16, 55 uA) sat
on the VDD rail at y = 2010.96 um under ``u_tile_writer.g_buffer[2]``. The
solver took its current and its neighbours', 81 uA in all, to the via stack
at x = 1674.80 um through one link into the next cell's 0.26 um pin, which
gave 0.31 of the limit. On the rail beside it the same current is 0.19. The
clock tree of release 1.1 has no such buffer there, and its worst link
carries 44 uA at the end of ``clkbuf_1_0__f_core_clk``. Elsewhere the top's
segments are alike at both releases, with the 99.99th percentile at 0.13 of
the limit on each. The top was not run again on release 1.0, and its figures
come from the current files of the ``make check-current-density-paola_lwr``
run on that layout.

Cost of the spares
------------------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - utilization without, with
     - farthest cell from a cluster
   * - render_part
     - 21
     - 441
     - 5,868 um2
     - 65.8%, 66.5%
     - 219.4 um
   * - paola_lwr
     - 23
     - 483
     - 6,427 um2
     - 25.8%, 26.4%
     - 222.2 um

Utilization is the cell area over the free rows, as ``make
measure-utilization`` reports it, and the figure without spares is the same
layout's cell area less the spares'. The reach is 250 um, so both levels
keep 28 um of it in hand.

What was not checked
--------------------

No metal-only change has been made on release 1.1 yet, so the procedure of
the specification's section "Metal-only changes" has not been exercised.
The spares are not simulated: they drive nothing, and the equivalence
proofs and the sign-off command's ``equiv`` and ``rtl`` checks read them as
unobservable.

First placement of paola_lwr
============================

The top was placed from the first synthesis netlist
(``build/paola_lwr/synth/paola_lwr.v``, 6,181 cells, 2,277 flops, the four
partitions as black boxes) on commit ``f6e1c9d`` with the layout scripts of
the working tree. The partitions came in as the abstract LEF and the slow
timing view of the placed ``render_part`` (``runs/render_part_placement.rst``).
Slow corner, ideal clocks, functional SDC, 4 threads.

.. code-block:: sh

   make place-paola_lwr check-floorplan-paola_lwr

The stages from the netlist to the placed database take about 10 s, 9 s of
it in placement.

Read registers at the buffers
-----------------------------

In the first placement the worst paths ran from the playback buffers' DOUT
into their read registers, which the placer had drawn 800 um east towards the
playback logic:

.. code-block:: text

   u_playback.g_buffer[0].u_ram.u_macro/A_DOUT[0]    5.418   6.24 7.56
   max_cap6256/X                                     6.100   15.84 139.86
   rebuffer2816/X                                    6.533   802.08 139.86
   u_playback.g_buffer[0].u_ram.read_data[0]/D       6.534   808.32 143.64   slack -0.408

Every register that DOUT drives directly is now held in a strip of four rows
in front of its buffer's pins. The worst such path then has 0.52 ns to spare.

Two further runs held the north band's units, and then the register file
alone, in a region of the north band. Cells that serve both bands then had
almost no rows outside the regions, and the placer put them in the slivers
beside the macro gaps, 1.7 mm from their other ends (-45 ns and -8.7 ns).
The top places freely apart from the read strips.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - edges over
     - overflow
   * - free placement
     - -0.408
     - -6.427
     - -0.681
     - 1915
     - 1154
   * - read strips
     - -1.261
     - -1.266
     - -0.662
     - 3171
     - 4938

The two runs count overflow differently: the first sums the router's
congestion report (``overflow`` in the summary) and the second takes the
router's own total (``router_overflow``), which reads higher. For the second
run the report's sum is 4321 tracks on 2337 edges. In both every congested gcell edge still has
free tracks. The worst slack moved to a single endpoint of the register
file, described below. All other endpoints meet setup, the next worst at
-0.005 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 3230.40 x 2037.42 um, 6.58 mm2
   * - placed cells
     - 10,513, 0.217 mm2
   * - utilization
     - 33.6% of the rows
   * - WNS, TNS
     - -1.261 ns, -1.266 ns
   * - congestion
     - 3171 gcell edges over the adjusted capacity by 4938 tracks, all with
       free tracks, no congestion at the end of the route

The congested edges lie in the south band between x = 900 and 2200 um, where
the four 129-bit drain buses turn towards the pairwise and the final sums,
most of them on the horizontal layers in the top 150 um of the band.

Nets through the gaps of the macro rows, from the trial global route:

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - nets
   * - tile row, west
     - 10
     - 11
   * - tile row, middle
     - 60
     - 99
   * - tile row, east
     - 10
     - 4
   * - playback row, west
     - 10
     - 72
   * - playback row, middle
     - 60
     - 237
   * - playback row, east
     - 10
     - 58

The middle gap of the tile row carries the scene bus, the clock, reset, test
and scan pins. The middle gap of the playback row carries more than the 78
DAC and trigger pins: nets between the south band and the playback buffers'
pins also pass it, and those of the outer buffers use the side gaps. The
channels between the partitions hold no rows.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - depth
     - from
     - to
   * - -1.261
     - 13
     - ``u_register_file.cfg_addr[5]``
     - ``u_register_file.read_data[0]``
   * - -0.005
     - 15
     - ``u_part3/busy``
     - ``u_tile_writer.scene_ready``
   * - 0.087
     - 19
     - ``u_drain_sum.captured[384]``
     - ``u_drain_sum.pair_high[12]``
   * - 0.181
     - 29
     - ``u_playback.trigger_time[0]``
     - ``u_playback.owed[1]``

Both of the first two cross the whole partition. The partitions put
``cfg_rdata`` and ``busy`` on their south edges, while the register file and
the tile writer live in the north band. The read mux of ``read_data[0]``
takes the four partitions' ``cfg_rdata[0]`` from the south band, and its
cells sit alternately in both bands, three crossings of 1.5 mm:

.. code-block:: text

   _05472_/A    2.279   663.36 238.14     south band
   _05475_/B    3.355   671.52 1799.28    north band
   _05476_/A2   5.443   658.08 238.14     south band
   u_register_file.read_data[0]/D   7.183   719.52 1806.84

``busy`` of ``u_part3`` goes through the OR of the four partitions into the
writer's slot logic, 15 cells after a 1.6 mm run. A register in the south
band on ``cfg_rvalid``, ``cfg_rdata`` and each ``busy`` would take both paths
off the critical list, at one more cycle of CFG_LATENCY at the top and one of
busy, which the sequencing can take.

Checks
------

``make check-floorplan-paola_lwr`` passed: 12 macros in R0 and MX with rows in
front of every buffer's pins, Metal5 straps over every buffer and TopMetal2
over every partition, 111 pins north, 78 south and 24 west, 2,277 scan flops,
signals on Metal2 to TopMetal1. The early sign-off (``signoff run
signoff/paola_lwr.toml --early build/paola_lwr/layout/place.def``) said
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed. It noted
the 16 partition scan outputs without a driver, as expected before stitching.

Open
----

- The register file read and the ``busy`` paths above need the RTL change.
- The top has a third of its planned cells, so the bands are a third full.
  The die is 6.58 mm2 at 1.59 to 1 because the partition is shorter than
  planned. Keeping the planned 1.5 to 1 would add 116 um of empty band.
- TopMetal2 spacing is set by the straps' pitch (40 um gaps). It is not yet
  checked on the layout, nor is the drop across the grid.
- The clock to the south band has no rows in the channels for its buffers.
  The tree stage must route it over a partition on TopMetal1 or give a
  channel rows.

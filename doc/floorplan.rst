Floorplan
=========

PAOLA-LWR is laid out in two levels. The partition ``render_part`` is placed
once and used four times at the top ``paola_lwr``, where the four copies
stand side by side in R0 between a north band, fed from the north edge, and a
south band, which drives the DAC pins on the south edge. Data runs north to
south at both levels. This page gives the floorplan as it is built by the
scripts in ``flow/`` and the numbers behind it. The runs that settled it are
recorded in ``runs/render_part_placement.rst`` and
``runs/paola_lwr_placement.rst``.

Coordinates are in micrometres from the lower left corner of the die. Rows
are 3.78 um high and sites 0.48 um wide, so every size below is a whole
number of rows and sites. Metal1 to Metal5 have their tracks on the cells'
grid, 0.48 um in x and 0.42 um in y.

Render partition
----------------

.. image:: render_part_placed.png
   :width: 260px

The picture shows the placed partition with the supply layers hidden. North
is up. The front end fills the north half, the four banks stand on the east
side of the lower half, and the three shaded strips are the bands that hold
the banks' own logic and the drain registers. The dark strip west of the
banks is the routing corridor.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 785.28 x 1549.80 um (1.217 mm2)
   * - core
     - 0.96 to 784.32 in x, 3.78 to 1546.02 in y (1632 sites by 408 rows)
   * - macros
     - four RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um, 0.385 mm2
   * - rows after the cuts
     - 0.699 mm2
   * - routed cells
     - 0.506 mm2 (scan flops, ties, clock tree, repair buffers and 441 spare
       cells included)
   * - utilization
     - 66.5% of the rows, routed (65.8% without the spare cells)
   * - signal layers
     - Metal2 to Metal5

The width comes from the top, which holds four partitions and three 24.96 um
channels in a die of 3230.4 um. A bank is 702.83 um wide, so the core leaves
a corridor of 80.5 um beside it. The height is set by the utilization target
and was fixed at RTL freeze. The routed cell area of the first full layout
was 502,264 um2, so 66% of the rows needs 761,000 um2 of them, which four
rows more than the first placement outline give: 1,549.80 um. The four rows
went to the drain band, where the corridor's nets turn east and the first
full layout was most crowded (``runs/outline_freeze.rst``). The netlist
(19,683 cells, 4,048 flops) is about 30% smaller than the planned 28,000
cells, so the partition is shorter than the plan.

Utilization is the area of the standard cells over the area of the rows,
which already leaves out the macros, their halos and the corridor.

Banks and bands
~~~~~~~~~~~~~~~

The banks are found by their master and placed flush with the east core
edge at x = 81.49, bank 0 to the north. Their rows are counted from the die
edge in the settings (``bank_row``, ``drain_band_rows``), so the stack
follows the outline. They stand in two facing pairs, so
that each pair shares one read-modify-write band between its pin edges.

.. list-table::
   :header-rows: 1

   * - from the south
     - y (um)
     - orientation
     - pins face
   * - drain band
     - 3.78 to 110.96
     -
     -
   * - ``g_bank[3]``
     - 120.96 to 257.93
     - MX
     - north, band B
   * - band B
     - 267.93 to 360.44
     -
     -
   * - ``g_bank[2]``
     - 370.44 to 507.41
     - R0
     - south, band B
   * - ``g_bank[1]``
     - 529.20 to 666.17
     - MX
     - north, band A
   * - band A
     - 676.17 to 768.68
     -
     -
   * - ``g_bank[0]``
     - 778.68 to 915.65
     - R0
     - south, band A
   * - front end
     - 925.65 to 1546.02
     -
     -

The drain band is 107 um (32 rows from the die edge to the lowest bank).
The banks' read data and the configuration read-back enter it from the
corridor on their way to the south pins. Each output's port buffer is
placed in the drain band, the region that its port faces: when the south
buffers were legalized outside it, 363 nets crossed the corridor at the
lowest bank and global route ended with 45 gcell edges over their free
tracks, and with the buffers in the band it was 153 nets and none
(``runs/corridor.rst``).

Every bank has a halo of 10 um on its free sides. The rows are cut 10 um
above and below each bank and over the whole width of the corridor, so the
corridor holds no rows, no rails and no via stacks. Metal2 and Metal4 in the
corridor are the only way past the banks, because the banks block Metal1 to
Metal4 and the partition routes only up to Metal5, which runs east-west.

Each band is a placement region. A band holds every register of its banks'
hierarchy (``g_bank[k].``) and every logic cell whose outputs reach only
those registers or the bank itself, which includes the tie cells of the
macro's unused inputs. The drain band holds the drain output registers and
their clock gate. The read-issue registers (``issue_*``, ``read_enable``,
``read_addr``) stay with the front end, because the steering logic runs
straight into their address compare, and the way round the corridor to band
B is over 1.5 mm. The placer keeps every other cell out of the bands, so the
front end cannot spill into them.

The scan enable and the core reset fan out to every band. After global
placement each band gets one buffer of its own (``scan_en_band_a`` and so
on), placed at the middle of its loads, and the front end gets one too, so
the repair builds each tree inside its band and a single net per band runs
through the corridor.

Pins
~~~~

All pins are on Metal4, at least two tracks apart. The clock sits at the
middle of the north edge (x = 392.64), where the top's tree reaches it.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
   * - north
     - 120 to 660
     - ``core_clk``, ``core_rst_n``, ``part_id``, ``tile_*``,
       ``drain_start``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``, ``scan_en``, ``test_mode``, ``scan_in``
   * - south
     - 10 to 775
     - ``drain_valid``, ``drain_data``, ``busy``, ``cfg_rvalid``,
       ``cfg_rdata``, ``scan_out``

Every bus keeps its bits together and in order. The placer puts the south
pins between 153.6 and 572.2 um of the allowed span, and the north pins
between 121.0 and 659.5 um.

Spare clusters
~~~~~~~~~~~~~~

.. image:: render_part_spares.png
   :width: 260px

The 21 spare clusters of the partition (specification, chapter "Spare
cells") are placed before global placement by ``flow/spares.tcl``, in red in
the picture above (``make spare-maps``, from the routed DEF). The placed and
routed pictures draw them as ordinary cells. The script finds the stretches of rows by query, four in
the partition: the front end, bands A and B and the drain band. For each
stretch it takes the grid with the fewest points that keeps every point of
the stretch within 225 um of one (the reach of 250 um less 25 um for the
search), and places a cluster at the nearest free spot to each point. A
cluster inside a band joins the band's placement region. In the bands and
the drain band the clusters stay east of x = 81.49 um, off the corridor's
span, where the corridor's nets run and turn.

.. list-table::
   :header-rows: 1

   * - stretch
     - clusters
   * - front end, 926.10 to 1546.02
     - 12 (6 by 2)
   * - band A, 676.62 to 767.34
     - 3
   * - band B, 268.38 to 359.10
     - 3
   * - drain band, 3.78 to 109.62
     - 3

On the layout of release 1.1, ``make check-spares-render_part`` reads 21
whole clusters, 441 cells and 5,868 um2, every input tied and every output
open, and the farthest cell (``rebuffer9592``) 219.4 um from a cluster.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
   * - Metal1
     - rails of 0.44 um along the rows
   * - Metal5
     - over each bank only: straps of 2 um every 14 um (offset 8 um),
       across its Metal4 supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - TopMetal1
     - straps of 4 um every 60 um (offset 20 um) over the whole core, joined
       to the rails and to the banks' Metal5; these are the supply pins

Metal5 stays out of the core grid. A Metal5 strap blocks the via stacks from
the rails to TopMetal1 for about 8 um on either side and leaves those rails
unconnected, which the grid generator refused. The banks' grid has a halo of
2 um, inside the rows' keep-out of 10 um, because with the full halo the
first rail beside each bank lost its via stacks.

Scan
~~~~

After the pins are placed, every flop is rebuilt on its scan twin in the kit
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``, ``dfrbpq_2``, ``dfrbp_1`` and
``dfrbp_2`` likewise). SCE joins ``scan_en``. SCD takes the flop's own Q until
the chains are stitched after the first global placement, so shift holds each
flop and no tie cells are added. In the partition 4,048 flops are swapped.

Top level
---------

.. image:: paola_lwr_placed.png
   :width: 570px

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3230.40 x 2153.60 um (6.957 mm2, 1.5 to 1)
   * - core
     - 4.80 to 3225.60 in x, 3.78 to 2150.82 in y (6710 sites by 568 rows)
   * - partitions
     - four at x = 7.20, 817.44, 1627.68 and 2437.92, y = 351.54, all R0
   * - channels
     - 24.96 um between the partitions
   * - tile buffers
     - four RM_IHPSG13_1P_256x64_c2_bm_bist, R0, at y = 2027.26
   * - playback buffers
     - four of the same, MX, at y = 7.56
   * - south band
     - 126.34 to 351.54 (225.20 um)
   * - north band
     - 1901.34 to 2027.26 (125.92 um)
   * - routed cells
     - 0.273 mm2, 26.4% of the rows, 483 spare cells included
   * - signal layers
     - Metal2 to TopMetal1

The width is set by the macro rows. Four buffers of 784.48 um with two side
gaps of 10 um and a middle gap of 60 um take 3217.9 um, and 6.24 um remain
on each side. The partitions' x positions are on the 0.48 um site grid, and
each partition stands within 18 um of the buffer above it. The height follows from the outline fixed at RTL freeze: 1.5 to 1 at that
width is 2,153.60 um. The partitions and the macro rows with their halos
take a fixed share, and the rest went to the bands where the data flow
needs it. The south band takes the four 129-bit drain buses, the pairwise
and final sums and playback, and the first placement of the top had all of
its congested gcell edges there, so the partitions start at row 93
(351.54 um) and the south band is 225.20 um tall. The north band keeps
125.92 um, and the macro script stops if it falls under 120 um. The top's
own netlist has 6,100 cells against the planned 20,000, so the bands are a
quarter full.

Macros
~~~~~~

The partitions are found by master and placed in name order from the west.
The buffers are found by master, and a tile buffer is told from a playback
buffer by its read data: a buffer whose DOUT reaches a partition within three
cells is the tile buffer of that partition and goes above it, in R0 with its
pins facing the north band. The others are playback buffers and go to the
south row in name order, in MX with their pins facing the south band. Every
macro has a halo of 10 um. The rows stop 30 um short of a macro's sides and
10 um short of its top and bottom, so the channels and the gaps in the macro
rows hold no rows.

The registers behind each buffer's DOUT are held in a strip 15.12 um deep in
front of its pins. A read takes up to 5.6 ns of the cycle, and without the
strip the placer drew the playback read registers 800 um towards the
playback logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - layers
     - ports
   * - north
     - 1545 to 1685
     - Metal2, Metal4
     - ``core_clk`` at x = 1615.2, ``core_rst_n``, ``scene_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south
     - 1565 to 1665
     - Metal2, Metal4
     - ``trig_*``, ``dac_*``
   * - west
     - 1908 to 2013, over the north band
     - Metal3
     - ``ring_*``

The north and south spans lie over the 60 um gaps in the middle of the macro
rows, through which the scene and the DAC buses reach their bands.

Spare clusters
~~~~~~~~~~~~~~

.. image:: paola_lwr_spares.png
   :width: 570px

The top's 23 spare clusters are placed by the same script as the
partition's: 13 in one row along the south band (139.86 to 340.20) and 10
along the north band (1912.68 to 2014.74), clear of the read-data strips in
front of the SRAM pins.

On the layout of release 1.1, ``make check-spares-paola_lwr`` reads 23
whole clusters, 483 cells and 6,427 um2, and the farthest cell
(``rebuffer6832``) 222.2 um from a cluster.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
   * - Metal1
     - rails of 0.44 um along the rows of the bands
   * - Metal5
     - over each buffer: straps of 2 um every 14 um across its Metal4
       supply pins
   * - TopMetal1
     - straps of 4 um every 60 um (offset 20 um) in the bands and over the
       buffers; the grid generator leaves them out over the partitions,
       whose own TopMetal1 straps are their supply pins
   * - TopMetal2
     - straps of 10 um, VDD and VSS 40 um apart, every 100 um (offset 20 um),
       over the whole die; these are the chip's supply pins, and they join
       the partitions' TopMetal1 pins through a grid that holds only the
       TopMetal1 to TopMetal2 vias

The TopMetal2 straps are wider than 5 um and keep 40 um from each other, far
more than the 5 um that the kit asks for wherever such lines run side by side
for over 50 um. The offset keeps every TopMetal2 strap clear of the
partitions' top and bottom edges.

Partition views
~~~~~~~~~~~~~~~

The top reads the partition as an abstract LEF and a timing model of each
corner, all written from the routed partition into
``build/render_part/views/``. The LEF blocks Metal1 to Metal5 over the whole
partition and keeps TopMetal1 free but for the supply pins, so the top can
route over the partitions between the straps. Each timing model is written
in a session with that corner alone, from the functional SDC with
``PORT_DRIVERS=0``, which leaves out the drivers that would otherwise count
into every arc, and with the partition's extracted wires. The same session
writes the latency from the clock pin to the register mean, which the top's
clock tree aims at (``doc/clock_plan.rst``). The views carry no power. The
sign-off command counts each hardened partition at the power of its own
whole run in the top's power and IR runs, and leakage in the views would
have counted it twice (``runs/ir.rst``).

Checks
------

``scripts/check_floorplan.tcl`` reads a placed DEF and holds it to the flow's
settings. It fails on any of these:

- a macro in another orientation than R0 or MX, outside the die, not fixed,
  or overlapping another macro;
- an SRAM with no rows within its halo plus 20 um in front of its pin edge;
- a supply pin of a macro or cell that is not on a supply net of its kind;
- a bank or buffer without a Metal5 strap of each net over it, or a
  partition without TopMetal2 straps over it;
- a row or a cell inside a macro's halo;
- utilization outside 0.60 to 0.70 for the partition, or above 0.70 at the
  top;
- a pin on another edge than the settings give, or ``core_clk`` more than
  10 um from the middle of the north edge;
- a flop left without its scan twin, other than a spare flop (``spare_*``),
  or a scan flop whose SCE does not lead back to ``scan_en`` through
  buffers;
- signal layers, pins or wires above the ``top_layer`` of the level's locked
  limits.

``make check-floorplan-LEVEL`` runs it on the placed level, and
``make check-floorplan-selftest`` runs it on a copy of the partition's DEF
with banks turned by 90 degrees and ``VDDARRAY!`` left open, where it must
fail.

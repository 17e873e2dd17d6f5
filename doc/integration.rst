PAOLA-LWR integration
=====================

``paola_lwr`` renders the return waveform of one lidar receive channel. The
chip places two copies of it, one per channel, and both sit on one register
ring. Each copy is a hard block that holds four copies of the render partition
``render_part`` and eight SRAMs of its own, and the chip sees it only through
its pins, its TopMetal2 supply straps and the views described under Views.
What each port does is given in the interface document (PAOLA-LWR interface).

This document describes release 2.1, the 166.7 MHz grade for a chip with a
666.7 MS/s DAC, with clock gates in the render partitions for power. It has
the outline, pins, supply straps and neighbours of the 150 MHz part
(releases 1.0 to 1.2) and of release 2.0, and its function at the ports is
release 1.2's. Against release 2.0, what changes for the chip is the power
and supply current and the latency of the block's clock; against the 150 MHz
part also the clock period and the scan of STATUS.CLIPPED. Each is given
below. Releases 1.x and 2.0 are rebuilt from their own commits (README).

Outline
-------

The block is a rectangle of 3,230.40 x 2,153.60 um (6.957 mm2, 1.5:1). Its
origin is the lower left corner of the die, and the coordinates in its DEF,
LEF and GDS and in the pin table below are measured from there. The block is
built and signed off in R0, and both copies are placed in R0. A copy in MY or
R180, or turned by 90 degrees, would put its SRAMs in orientations that the
floorplan does not allow.

Inside, the four partitions (785.28 x 1,549.80 um each) stand in a row
between a north band, below the tile buffers, and a south band, above the
playback buffers. Data runs from north to south.

The north edge carries ``core_clk``, ``core_rst_n``, the scene feed and the
scan and test pins. The south edge carries the trigger and the DAC outputs,
and the west edge carries all ring pins, ``ring_clk`` and ``ring_rst_n``
included. The east edge has no pins. The north and south pins are grouped
near the middle of their edges, over the gaps in the macro rows, and the ring
pins sit on the west edge beside the north band.

Pins
----

Signal pins are on Metal2 and Metal4 on the north and south edges and on
Metal3 on the west edge, at least two tracks apart. All outputs come from
registers. The table below is written by ``make pin-table`` from the routed
DEF of the top (``build/paola_lwr/final/paola_lwr.def``) and is not edited by
hand. A position is the centre of the pin along its edge, that is x on the
north and south edges and y on the west edge. For a bus it runs from the
lowest bit to the highest. The supply rows give the outer edges of the
straps. The table states the die of the DEF that it was read from, which
shows whether it matches the outline above.

.. include:: paola_lwr_pins.rst

Supply
------

The block has one supply, ``VDD`` and ``VSS``, and its supply pins are the
straps on TopMetal2, the top metal of the kit. The straps run east-west over
the whole core. They are 10 um wide, with one ``VDD`` and one ``VSS`` strap
every 100 um, 40 um apart, and an offset of 20 um from the lower edge of the
core (the floorplan document, section Top level, Power grid). The block's
grid stops at TopMetal2. Below the straps it has TopMetal1 straps in the
bands and over the SRAMs, Metal5 across the SRAMs' supply pins and Metal1
rails, and the straps join the partitions' TopMetal1 supply pins through
vias.

Because there is no metal above TopMetal2, the chip joins the straps on
TopMetal2 itself. Each strap is continued west and east at the same width
into the chip's grid. The straps end at the west and east edges of the core,
a few micrometres inside the die (x range in the table), and the chip's metal
must reach in to them. No chip TopMetal2 may cross the block from north to
south, because it would short ``VDD`` to ``VSS``. Next to a strap, chip metal
keeps 5 um of space, as the kit's rule TM2.bR asks beside lines wider than
5 um.

Over the block the chip may route on TopMetal2 only. The block uses Metal1 to
TopMetal1 for its signals and its grid, and its abstract blocks these layers
over the whole die. Chip wires run east-west in the 40 um gaps between the
straps, at least 5 um from them, and they drop no via into the block.

The static drop of 3% in the specification (section Power and routing) is
spent inside the block, 2.0% in the partitions and 1.0% in the top's grid,
counted from the TopMetal2 straps. The chip's own drop up to the straps comes
on top of that. The block's sign-off run gives 140.05 mW for one copy of
release 2.1 on the workload at the typical corner and 166.7 MHz, the four
partitions' 119.64 mW included, which is about 117 mA at 1.2 V (release 2.0
drew 185.51 mW, release 1.2 170.21 mW at 150 MHz). The workload averages
over configuration, scene loading and 40 shots. While shots follow each
other without a pause, a copy draws more, about 269 mW or 224 mA by an
estimate from the gate-level simulation of the shot window (PAOLA-LWR power
plan, section Results), mostly in the bank SRAMs. Its IR analysis feeds every strap as an
ideal supply, so the current that a strap carries, up to 160 mA by the
technology LEF, depends on where the chip feeds it (run record
``runs/ir.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
   * - core_clk
     - ``core_clk``, north edge, Metal4, at the middle
     - 6.000 ns (166.7 MHz) on release 2.0, 6.666 ns (150 MHz) on releases 1.x
     - 40 ns (25 MHz)
   * - ring_clk
     - ``ring_clk``, west edge, Metal3, among the ring pins
     - 50 ns (20 MHz), asynchronous to core_clk
     - 40 ns (25 MHz)

``core_clk`` is fixed at the middle of the north edge, where the top's tree
begins. From the port a trunk feeds the four partitions' clock pins, and two
band trees, each behind a chain of delay stages, feed the top's own sinks, so
that the registers of both levels share one mean arrival (the clock plan,
PAOLA-LWR clock plan). ``ring_clk`` is placed with the other ring pins.

When the chip balances its tree, each copy's ``core_clk`` pin counts with the
block's insertion from that pin to its register mean, because the port
budgets below count from that mean. On the layout of release 2.1 that mean
lies 2.065 ns after the pin at the slow corner and 0.894 ns at the fast
corner (an estimate), and the latest register or SRAM clock pin 2.175 ns
after it, against the specification's 5.1 ns (release 2.0: 1.993, 0.867
and 2.083 ns; release 1.2: 2.253, 0.990 and 2.383 ns). The clock gates of
release 2.1 made the partition's own tree 0.09 ns deeper, and the top's
registers follow its mean. The four partition clock pins arrive 0.68 to
0.69 ns after the block's pin at the slow corner. The block's Liberty views state the
arrival at each port's registers, and flat timing with both levels' netlists
and parasitics (``make flat-timing``) is the reference for any path that
crosses the block's edge.

Since both copies are the same layout, the same arrival at both ``core_clk``
pins gives the same register arrival in both.

Port timing
-----------

Each interface has an input and an output budget, counted from the mean
clock arrival at the block's registers. An input budget is the time that the
chip may take outside the block, from that arrival to the pin. An output
budget is the time left to the chip from the pin to the next arrival. The
least budget is 0.0 ns throughout, which means that a new input value must
not reach the pin before the clock reaches the block's registers, and that an
output holds its old value until then. For example, a chip register that
drives ``scene_data`` and is clocked at the block's register mean must get
the bit to the pin within 3.0 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - mode
     - input (ns)
     - output (ns)
   * - scene feed
     - ``scene_valid``, ``scene_data``, ``scene_last`` in, ``scene_ready`` out
     - core_clk
     - func
     - 0.0 to 3.0
     - 0.0 to 3.0
   * - trigger
     - ``trig_valid``, ``trig_time``
     - core_clk
     - func
     - 0.0 to 3.3
     -
   * - DAC
     - ``dac_data``, ``dac_marker``, ``dac_shot_ready``
     - core_clk
     - func
     -
     - 0.0 to 2.7
   * - register ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - ring_clk
     - func
     - 0.0 to 22.0
     - 0.0 to 22.0
   * - scan, chains 0 to 18
     - ``scan_in[18:0]``, ``scan_out[18:0]``
     - core_clk
     - func
     - 0.0 to 1.67
     - 0.0 to 1.67
   * - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ring_clk
     - func
     - 0.0 to 12.5
     - 0.0 to 12.5
   * - core ports
     - ``core_rst_n``, ``scene_*``, ``trig_*``, ``scan_in[18:0]`` in,
       ``scene_ready``, ``dac_*``, ``scan_out[18:0]`` out
     - core_clk
     - shift
     - 0.0 to 10.0
     - 0.0 to 10.0
   * - ring ports
     - ``ring_rst_n``, ``ring_in_*``, ``scan_in[19]`` in, ``ring_out_*``,
       ``scan_out[19]`` out
     - ring_clk
     - shift
     - 0.0 to 10.0
     - 0.0 to 10.0

The scan ports get a quarter of their clock's period each way in both modes.
A few pins are constrained differently:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - constraint
   * - ``core_rst_n``, ``ring_rst_n``
     - func
     - at most one core_clk period from the pin to the clear pins of the
       registers, no hold check
   * - ``ring_node_id``
     - func, shift
     - at most one ring_clk period, no hold check
   * - ``scan_en``, ``test_mode``
     - func, shift
     - constant, 0 in func and 1 in shift

The budgets were met with an ``sg13g2_buf_4`` driving each input and 10 fF
on each output, with 0.2 ns of setup and 0.05 ns of hold uncertainty and
derates of 5% early and late. The SDC files that the chip reads are among the
views.

Resets
------

Both resets are active low. They assert asynchronously and release through a
reset synchronizer in their own clock domain, so the chip can drive
``core_rst_n`` from any source without timing the release. The ring source
must know when ``ring_rst_n`` rises, because ``ring_in_valid`` must be low at
the first four ring_clk edges after it (the interface document, section
Resets). Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - least low time
     - clears
   * - ``core_rst_n``
     - ``u_core_reset``, three flops on core_clk, and ``u_core_flag``, two
       flops on ring_clk for the ring node
     - 4 ring_clk cycles (200 ns)
     - the core domain and the four partitions, except the partitions'
       tables
   * - ``ring_rst_n``
     - ``u_ring_reset``, three flops on ring_clk
     - 4 ring_clk cycles (200 ns)
     - the ring node

The third flop of each reset synchronizer retimes the release for the long
reset tree. The core synchronizer feeds the top's core logic and all four
partitions, which therefore leave reset on the same edge. The ring node
sees a core reset at once through ``u_core_flag``, which ``core_rst_n``
clears, and it accepts accesses again two ring_clk cycles after the reset
ends. After ``core_rst_n`` rises, each partition clears its accumulator banks,
which takes a little over 256 core_clk cycles with STATUS.CLEARING high (the
interface document, section Resets, gives the edges).
While in reset, ``scene_ready``, ``dac_data``, ``dac_marker``,
``dac_shot_ready`` and ``ring_out_valid`` are 0. The reasons for the least
low times, and what each reset does alone, are in the interface document,
section Resets.

With ``test_mode`` at 1, a mux after each synchronizer passes the reset pin
straight to its registers, so that no scan flop drives a reset. Both resets
must therefore stay high during scan shift, or the chains are cleared.

Register ring and ring_node_id
------------------------------

A frame is taken by the copy whose ``ring_node_id`` equals the node number in
the frame's header, bits 7:4 of byte 0 (the interface document, section
Register ring). ``ring_node_id`` is a static 4-bit input, tied to a constant
on each copy at chip level. The two copies must take different values, and
neither may take the number of another node on the ring, or two nodes would
answer the same frames. The specification fixes no values. The two-copy ring
test (``make ring-pair``) ties 2 on the first copy and 7 on the second. The
value must not change while ``ring_rst_n`` is high.

The ring runs through the two copies in series:

- the ring source drives ``ring_in_valid`` and ``ring_in_data`` of the first
  copy,
- ``ring_out_valid`` and ``ring_out_data`` of the first copy drive
  ``ring_in_valid`` and ``ring_in_data`` of the second,
- ``ring_out_valid`` and ``ring_out_data`` of the second copy return to the
  ring source.

Each copy passes each byte on one ring_clk cycle later, and the pair adds two
cycles to the ring. Both copies take the same ``ring_clk``. They should also
take the same ``ring_rst_n``, because a copy in ring reset holds
``ring_out_valid`` at 0, and no frame then gets past it.

The link from the first copy to the second does not close on the budgets
alone. Each copy may use 28 ns of the 50 ns period inside (the period less
the 22 ns budget), at its output as well as at its input. The chip therefore
times this link with the Liberty views of both copies, with the skew between
their ``ring_clk`` pins included.

Scan
----

Scan is full and muxed, and each copy has 20 chains at its ports, chain n
running from ``scan_in[n]`` to ``scan_out[n]`` on the north edge.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
   * - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - the four chains of partition ``u_partp`` (p = 0 to 3)
     - core_clk
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - the top's three core chains
     - core_clk
   * - ``scan_in[19]``, ``scan_out[19]``
     - the top's ring chain
     - ring_clk

In scan shift ``scan_en`` and ``test_mode`` are held at 1 and both clocks run
at 40 ns (25 MHz), with both resets high. In functional mode ``scan_en`` and
``test_mode`` are 0. Each partition chain holds a quarter of the partition's
4,048 scan flops, which makes them the longest chains. The length and flops
of each chain are listed in ``build/paola_lwr/layout/reports/scan_chains.txt``
and ``build/render_part/layout/reports/scan_chains.txt``.

No chain needs a lockup latch, because each shifts on one clock. If the chip
joins chains, a ring_clk chain must not be joined to a core_clk chain without
one.

In release 2.0 STATUS.CLIPPED is the register file's flop
``u_register_file.clipped``, a scan flop on one of the top's core chains, so
no capture needs a mask and patterns are generated for the block as it
stands; release 1.x's patterns do not hold for it, since the chains were
stitched again. In release 1.2 the bit was held in a spare flop on no chain
(``spare_06_dfrbpq_1_0``), and its patterns must mask the capture of
``u_register_file.read_data[3]`` wherever a STATUS read can be selected.

Spare cells
-----------

The block carries 107 clusters of spare cells for metal-only fixes: 21 in
each partition copy (84 in all) and 23 at the top, 2,247 cells. Every spare
cell's name begins with ``spare_``, followed by the cluster number and the
cell, such as ``spare_07_nand2_1_0`` at the top or
``u_part2/spare_07_nand2_1_0`` in a partition. A cluster holds 21 cells in
two rows, 38.40 um wide:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1, 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1, 1, 1
   * - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1, 1
   * - ``sg13g2_dfrbpq_1`` (flop with reset)
     - 2
   * - ``sg13g2_tielo``, the cluster's ties
     - 5

The clusters cover the partition's front end, bands A and B and its drain
band, and the top's north and south bands, so that every other standard cell
lies within 250 um (Manhattan) of a whole cluster. Every spare input is tied
low through the cluster's tie cells, outputs are open, and the spare flops
sit outside the scan chains with their clock held low. The DEFs mark them
FIXED.

The chip's own flow must keep them as they are. An optimizer that removes
cells with unloaded outputs, or merges tie cells, must leave every
``spare_*`` instance and ``spare_*_low_*`` net alone, and the chip's fill
and ECO steps must not move them. A metal-only fix inside the block is made
on the block's layout and released as a new version of it (specification,
chapter "Spare cells").

Release 2.1 uses none of them: every spare is tied and open, and every
cluster whole. (Release 1.2 used 27 of the top's spares for STATUS.CLIPPED;
run record ``runs/clip_status_eco.rst``.)

Views
-----

``make handoff`` writes the views of release 2.1 to ``build/handoff/``, from
the routed databases and the flat timing reports:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block with the four partitions merged in, the partition alone, and
       the top without the partitions' contents
   * - netlists
     - the final Verilog of both levels with the scan chains, and a flat
       netlist of the whole block
   * - abstract LEF
     - outline, pins, obstructions of Metal1 to TopMetal1 and the TopMetal2
       supply pins, with antenna data on each signal pin
   * - Liberty
     - the block at the slow, typ and fast corners; the typ view also
       carries the block's workload power from the top's sign-off run, as
       the cell's leakage and an energy a ``core_clk`` cycle (840.3 pJ,
       140.05 mW at 6.0 ns), an average over the workload and not a model
       per arc
   * - SPEF
     - both levels at each corner
   * - SDC
     - both levels in func and shift, with the port budgets
   * - reports
     - flat timing of both levels together, and IR drop

The folder's README lists each file with the target that wrote it. The
corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V,
-40 C). The kit's fast Liberty of the SRAMs is for -55 C, against -40 C for
the cells, and every fast-corner view and figure is therefore an estimate.

To rebuild the views from a clean checkout, ``make layout`` builds both
levels to GDS, and ``make handoff`` writes the flat timing reports and
collects the folder. The IR reports are those of the last ``make signoff``.

Open items
----------

Release 2.1's sign-off runs are recorded in ``runs/release_2_1.rst``, release
2.0's in ``runs/release_2_0.rst``. What the chip team should still know:

- The core clock is 6.000 ns. The neighbours' delays (scene feed 3.0 ns,
  trigger 3.3 ns, DAC 2.7 ns, ring 22 ns) are unchanged in ns, so each
  interface keeps 0.666 ns less inside the block; the budgets above hold.
- STATUS.CLIPPED is in the RTL. ID stays 0x4C57 and the block has no
  revision field, so software learns the grade and release from the chip.
- The top's tile-read registers do not share a clock branch with their
  partition, as the clock plan first intended: on that branch they would
  be clocked 1.3 ns before the register mean, and the tile buffers' read
  into them, the tightest SRAM read at 6.0 ns, would fail. Flat timing
  meets hold on the tile words with 0.290 ns at the fast corner.
- Every fast-corner figure and view rests on the kit's SRAM Liberty at
  -55 C and is an estimate.
- The IR analysis stops at the TopMetal2 straps. The chip's drop up to them,
  and the straps' own drop, are the chip's to check.
- Mutant survivors of the testbench are listed in ``runs/mutants.rst``.
- Each copy draws 140.05 mW on the workload at 166.7 MHz, its four
  partitions at 29.91 mW each included; only the typ Liberty view carries
  power, since the power is signed off at the typical corner alone. In a
  run of shots without pauses a copy draws about 269 mW, an estimate.
- The clock gates of release 2.1 wake the render pipelines of all four
  partitions within a few cycles of the first tile word. Only the static
  drop was analysed, as the specification asks; the dynamic drop of that
  step is not.

PAOLA-LWR clock plan
====================

PAOLA-LWR runs on two clocks. ``core_clk`` (150 MHz, 6.666 ns, on releases
1.x; 166.7 MHz, 6.000 ns, on releases 2.x) clocks the
top's datapath, its eight SRAMs and the four partitions with their sixteen
banks. ``ring_clk`` (20 MHz) clocks only the ring node at the top, and its
crossings into the core are synchronized. This document covers ``core_clk``.
The targets are a skew of at most 0.7 ns over every register and SRAM clock
pin of both levels, an insertion of at most 5.1 ns from the subsystem's
clock pin, and every SRAM clock inside the window derived under SRAM clock
arrivals, all at the slow corner.

This document gives the method and the figures of release 1.1. The
166.7 MHz grade keeps the structure and adds the SRAM repeaters of the top's
bands; its window, wall, budgets and measured figures are in the speed-grade
document (section "Clock plan at 6.0 ns").

Every figure in the measured column comes from ``make measure`` (flat
timing of both levels with their extracted parasitics,
``scripts/flat_timing.tcl``) on the layout that ``make layout`` builds at
commit ``025caec``, release 1.1. Fast-corner figures are estimates, because the kit's
SRAM views for that corner are characterized at -55 C and the cells at
-40 C.

One latency at the partition pin
--------------------------------

The four partitions are copies of one layout, so one latency from the
partition's ``core_clk`` pin to its register mean holds for all four, as
long as the top delivers the four pins together. The partition's slow
timing view states that latency, and the view session writes it to
``build/render_part/views/render_part_slow_clock.txt``, from which the top
builds its tree.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - plan
     - measured
   * - partition pin to register mean
     - 1.586 ns, as the partition's view states it
     - 1.604 ns at each of the four
   * - arrival at the four partition pins
     - equal
     - 0.658 to 0.673 ns (15 ps apart)
   * - register mean, top
     - the partitions' mean
     - 2.190 ns
   * - register mean, partitions
     - 
     - 2.262 to 2.277 ns
   * - register mean, both levels
     - 
     - 2.260 ns
   * - insertion (latest sink)
     - at most 5.1 ns
     - 2.354 ns
   * - skew over all sinks
     - at most 0.7 ns
     - 0.603 ns (fast corner 0.297 ns, an estimate)

The top's registers come out 0.08 ns before the partitions' because the top
aims at the view's 1.586 ns, which reads 18 ps less than flat timing does,
and because its bands end the ECO stage within one chain step (0.13 ns) of
their target.

The trees
---------

In the partition, the core clock enters at the pin on the north edge and
splits at once into four regions: the front end, one for each band of
registers and one for the drain band (``front_end``, ``band_a``,
``band_b`` and ``drain_band``). Each region has a root buffer and a head
buffer side by side, the front end's 12 um below the clock pin and the
others 40 um from the west edge at the region's mid-height, and the tree
builder grows the region's tree below its head. Separate regions keep the
far band from taking its clock through the corridor twice. A chain of delay
stages between each root and head brings every region to the latest
region's mean without chains, once on the placement estimate and again on
the extracted layout in the ECO stage. The front end, whose clock does not
come down the corridor, ends with one stage, the other regions with none
(``runs/spare_cells.rst``). Each bank has its own clock buffer beside its
clock pins, fed from the tree net whose arrival lies nearest the register
mean less 0.40 ns.

At the top, the partitions' pins hang on a trunk of their own: a root below
the clock port, a branch buffer between each pair of partitions and one leaf
buffer at each pin, all placed by script, so that the four pins arrive
alike. The top's own sinks are split at the partitions' lower edge into a
north band (the tile buffers and everything above the partitions) and a
south band (the drain sum and playback). The north band's root stands
beside the trunk, and the south band's at the far end of one long wire down
the middle channel. Each band has a chain of delay stages between its root
and its head, with the band's tree below the head. The chain sets the
band's register mean to the partitions' mean: the placement estimate
chooses its length before routing, and the ECO stage sets it again on the
extracted layout, where it ended at two stages in each band. The top's
tree is built from buf_4, buf_8 and buf_16 alone. Each top SRAM has its own
clock buffer, tapped as in the partition and, where no tap comes nearer,
given the master whose delay brings it nearest. The outer playback buffers
stand at the far ends of the south band, where every tree net arrives late,
so the top's SRAM buffers may also take a chain stage as their tap:
``u_playback.g_buffer[3]`` takes the south band's second stage through a
``sg13g2_dlygate4sd3_1``. A clock gate whose registers lie more than 0.15 ns
from the target gets a delay cell ahead of its clock pin in the same stage:
the register file's read gate has one (``sg13g2_dlygate4sd2_1``)
(``runs/clock_skew.rst``).

The tile-read registers of the top, which launch each tile word into a
partition, sit in the north band's tree. The plan had hung them on the same
branch as their partition's pin, so that on-chip variation would act only
below the branch point. The trunk to the partition pins is a tree of its
own, so variation acts on the whole path from the root. Flat timing meets
hold on those paths with 0.286 ns at the fast corner (run ``func_fast``,
line ``tile words hold``: ``u_tile_writer.g_buffer[0].u_ram.read_data[42]``
to ``u_part0/word_data[42]``), an estimate, and with 0.828 ns at the slow
corner.

Clock gates of release 2.1
--------------------------

Release 2.1 adds 22 clock gates to each partition, in front of the
intensity pipeline's three stage groups, the kernel, the tile word, the
subsample registers and four stage groups of each bank (PAOLA-LWR power
plan, section "Clock gates"). They join the 209 gates of the tables and the
drain beat. Each gate is an ``sg13g2_slgcp_1`` placed beside the registers
it clocks: the banks' issue gates in the front end, their other gates in
the bank's band, the rest in the front end. The tree builder treats each
gate as a sink of its region's tree and builds a subtree below it, so a
gated register's clock passes the gate and then that subtree. No SRAM
clock buffer may tap a net behind a gate.

The gates change none of the targets' structure. The gated registers are
balanced with the free ones by the tree builder alone: on the first layout
of release 2.1 (``make measure``, slow corner) every gated group's
registers arrive within -0.094 and +0.098 ns of the register mean, the
skew with the SRAM clock pins is 0.624 ns, the insertion 2.175 ns, and the
SRAM clocks lie 0.457 to 0.514 ns before the mean. The partition's pin
keeps one latency, since the gates sit below the regions' heads. The
release figures at both corners are in ``runs/release_2_1.rst``.

SRAM clock arrivals
-------------------

Every SRAM clock is aimed 0.40 ns before the register mean of both levels at
the slow corner, and the ECO stage sets each SRAM clock buffer towards that
aim. We call an SRAM's clock arrival less the register mean its offset, so
the aim is an offset of -0.40 ns. The early clock gives the read path room,
because the macros' clock-to-output is 5.04 to 5.57 ns at the slow corner and
the read data goes straight into a register in the strip in front of the
pins. It also eases hold at the SRAM inputs (next section).

An offset may stray from the aim within a window that the SRAMs' own timing
sets. Each edge takes the launching and capturing registers at the register
mean, at the slow corner, with the clock uncertainty of the constraints
(0.20 ns for setup, 0.05 ns for hold). The registers' own spread around the
mean is left to flat timing, which times every path with its own arrivals.

.. list-table::
   :header-rows: 1

   * - edge
     - set by
     - arithmetic, ns
     - offset
   * - late
     - read data into the register in the strip
     - 6.666 period - 0.20 uncertainty - 0.34 register setup - 5.57
       clock-to-output - 0.05 wire
     - +0.51 ns
   * - late
     - hold at the data inputs (DIN), one delay cell
     - 0.24 clock-to-output of the launching register + 0.54 delay
       cell - 1.03 hold - 0.05 uncertainty
     - -0.30 ns
   * - late
     - hold at the address inputs, one delay cell
     - 0.24 + 0.54 - 0.85 - 0.05
     - -0.12 ns
   * - early
     - setup at the SRAM inputs
     - -0.091 latest SRAM offset - 0.579 worst setup slack
     - -0.67 ns
   * - early
     - skew of 0.7 ns over all sinks
     - 0.15 latest register after the mean - 0.70
     - -0.55 ns

The window is therefore -0.55 to -0.30 ns. The flow keeps aiming at
-0.40 ns, which leaves 0.15 ns to the early edge and 0.10 ns to the late
one, about what the ECO stage reaches for a top SRAM clock.

The hold edges are where one delay cell stops covering the input's hold
(next section). The read edge takes the largest clock-to-output in the kit's
Liberty tables at the slow corner (the bank macro at a slow clock edge and
full load), the setup time of the scan flop (``sg13g2_sdfrbpq_1``) at sharp
edges, and 0.05 ns for the wire into the strip. It lies far outside the
window, so the read path is not what holds the SRAM clocks early.

The data and address setup times are negative throughout the kit's Liberty
tables (DIN -1.10 to -0.31 ns, address -1.27 to -0.07 ns), and the enables
need at most 0.97 ns, so the early edge from input setup is taken from flat
timing rather than from the Liberty. Flat timing meets setup at every
endpoint with at least 0.579 ns (run ``func_slow`` of ``make flat-timing``,
layout of ``a77790e``), where the latest SRAM offset is -0.091 ns. An SRAM
clock that moves earlier loses the same amount of setup slack on its inputs,
so every SRAM clock may move to -0.67 ns before any input fails.

The skew of 0.7 ns counts the SRAM clock pins, and the latest sink is a
register. We take the latest register 0.15 ns after the mean, which is how
far the ECO stage lets a clock gate's registers stray from their target (the
latest lies 0.135 ns after the mean on the layout of ``a77790e``, a register
of ``u_part0``'s bank 1). An SRAM clock earlier than -0.55 ns would then take
the skew past its limit.

``make measure-clock`` judges every SRAM clock pin of both levels, 40 in all,
against the window at the slow corner. A pin outside it fails the check with
one line that names the pin, its offset and the edge. On the layout of
release 1.0 (``a77790e``) two playback buffers lay after the late edge:

.. code-block:: text

   clock measurement: FAIL SRAM clock pin u_playback.g_buffer[0].u_ram.u_macro/A_CLK at -0.155 ns, after the late edge of -0.30 ns
   clock measurement: FAIL SRAM clock pin u_playback.g_buffer[3].u_ram.u_macro/A_CLK at -0.091 ns, after the late edge of -0.30 ns

No tap within reach of the ECO stage arrived earlier, because every tree net
at the far ends of the south band comes late. The top's SRAM buffers may
now take a band's chain stage as their tap, and on the layout of release
1.1 every SRAM clock lies inside the window:

.. list-table::
   :header-rows: 1

   * - group, slow corner
     - aim
     - measured mean
     - measured earliest, latest
   * - banks (32 pins)
     - -0.40 ns
     - -0.420 ns
     - -0.446, -0.382 ns
   * - top SRAMs (8 pins)
     - -0.40 ns
     - -0.430 ns
     - -0.509, -0.386 ns

The latest register lies 0.094 ns after the mean on this layout, inside the
0.15 ns that the early edge allows. The offset farthest from the aim is also
written to the summary line of ``make measure-clock``
(``sram_offset_worst``) at both corners, -0.509 ns at the slow corner and
-0.163 ns at the fast corner on this layout. The arrival at every SRAM clock
pin of release 2.0, at both corners, is listed in the speed-grade document
(section "Release 2.0 against the plan").

Hold at the SRAM inputs
-----------------------

An SRAM input is launched by a register of the top or of a partition at the
register mean, and the SRAM samples it at its own clock edge, 0.40 ns
earlier at the aim. The SRAM needs the old value for its hold time after
that edge, and the new value leaves the register one clock-to-output after
the mean. The path into the SRAM must therefore delay the new value by the
hold time less the SRAM's lead and less the register's clock-to-output, plus
the hold uncertainty of 0.05 ns. An SRAM clock that comes later needs the
same amount more of delay on every input.

The hold times are those of the kit's Liberty at sharp edges, within
0.02 ns for both macros, and they grow with a slower clock edge. The
launching register's clock-to-output is that of ``sg13g2_dfrbpq_1`` at its
lightest load (0.24 ns slow, 0.11 ns fast), and the scan flops are slower,
which only helps. At the fast corner the offsets
shrink with the other delays, and the aim comes out at about -0.17 ns (mean
of all SRAM pins -0.187 ns, ``make measure-clock`` on the layout of
release 1.1).

.. list-table::
   :header-rows: 1

   * - SRAM input
     - hold time, slow
     - delay needed, slow
     - hold time, fast
     - delay needed, fast
   * - data (DIN)
     - 1.03 ns
     - 1.03 - 0.40 - 0.24 + 0.05 = 0.44 ns
     - 0.41 ns
     - 0.41 - 0.17 - 0.11 + 0.05 = 0.18 ns
   * - address
     - 0.85 ns
     - 0.85 - 0.40 - 0.24 + 0.05 = 0.26 ns
     - 0.34 ns
     - 0.34 - 0.17 - 0.11 + 0.05 = 0.11 ns

Part of that delay comes from the wire and the input buffering, and the rest
is hold buffers. One delay cell (``sg13g2_dlygate4sd3_1``, at least 0.54 ns
slow and 0.24 ns fast) covers every row even with no wire at all, so we
allow one cell for each SRAM data and address input. For the 1,344 such
inputs of both levels (64 data and 8 address bits at each top SRAM, 32 data
and twice 8 address bits at each bank) that is about 21,900 um2, or 1.0% of
the cell area. The measured hold buffers take 1.91% of the cell area of both
levels on the layout of release 1.1 (43,791 um2 of 2,297,136 um2, the
partition counted four times, spares included) against the 2% target (``make measure-hold-area``), so a second cell on
every input would not fit. That is why the window's late edge lies where
one cell stops covering a data input, at an offset of -0.30 ns.

Port budgets
------------

Each partition port is budgeted against the mean register arrival of both
levels, which is why one latency must hold for all four partitions.

.. list-table::
   :header-rows: 1

   * - partition port
     - least
     - most
   * - inputs, after the mean clock arrival
     - 0.2 ns
     - 2.5 ns
   * - outputs, before the next mean arrival
     - 0.2 ns
     - 3.0 ns

The subsystem's ports are budgeted in the same way against its own register
mean, which the chip sees as the block's clock latency (2.260 ns at the
slow corner, 0.979 ns at the fast corner).

.. list-table::
   :header-rows: 1

   * - subsystem ports
     - clock
     - budget outside the block
   * - scene feed inputs (``scene_valid``, ``scene_data``, ``scene_last``)
     - ``core_clk``
     - input delay 3.0 ns
   * - ``scene_ready``
     - ``core_clk``
     - output delay 3.0 ns
   * - trigger timestamp inputs
     - ``core_clk``
     - input delay 3.3 ns
   * - DAC samples and markers
     - ``core_clk``
     - output delay 2.7 ns
   * - ring inputs and outputs
     - ``ring_clk``
     - 22 ns each way
   * - scan inputs and outputs
     - ``core_clk`` or ``ring_clk``
     - a quarter of the period each way

Flat timing meets every budget across both levels in both modes at both
corners. The worst setup slack is 0.565 ns (1.050 ns on paths across a
partition boundary) in functional mode at the slow corner, and the worst
hold slack 0.077 ns in functional mode and 0.049 ns in shift mode at the
fast corner.

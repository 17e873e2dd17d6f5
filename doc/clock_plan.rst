PAOLA-LWR clock plan
====================

PAOLA-LWR runs on two clocks. ``core_clk`` (150 MHz, 6.666 ns) clocks the
top's datapath, its eight SRAMs and the four partitions with their sixteen
banks. ``ring_clk`` (20 MHz) clocks only the ring node at the top, and its
crossings into the core are synchronized. This document covers ``core_clk``.
The targets are a skew of at most 0.7 ns over every register and SRAM clock
pin of both levels and an insertion of at most 5.1 ns from the subsystem's
clock pin, both at the slow corner.

Every figure in the measured column comes from ``make measure`` (flat
timing of both levels with their extracted parasitics,
``scripts/flat_timing.tcl``) on the layout that ``make layout`` builds at
commit ``a77790e``. Fast-corner figures are estimates, because the kit's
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
     - 1.544 ns, as the partition's view states it
     - 1.575 ns at each of the four
   * - arrival at the four partition pins
     - equal
     - 0.676 to 0.689 ns (13 ps apart)
   * - register mean, top
     - the partitions' mean
     - 2.206 ns
   * - register mean, partitions
     - 
     - 2.250 to 2.264 ns
   * - register mean, both levels
     - 
     - 2.251 ns
   * - insertion (latest sink)
     - at most 5.1 ns
     - 2.386 ns
   * - skew over all sinks
     - at most 0.7 ns
     - 0.650 ns (fast corner 0.325 ns, an estimate)

The top's registers come out 0.05 ns before the partitions' because the top
aims at the view's 1.544 ns, which reads 31 ps less than flat timing does,
and because its bands end the ECO stage within one chain step (0.13 ns) of
their target.

The trees
---------

In the partition, the core clock enters at the pin on the west edge and
splits at once into three regions, one for each band of registers and one
for the drain band (``band_a``, ``band_b`` and ``drain_band``). Each region
has a root buffer and a head buffer side by side, 40 um from the west edge
at the region's mid-height, and the tree builder grows the region's tree
below its head. Separate regions keep the far band from taking its clock
through the corridor twice. Each bank has its own clock buffer beside its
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
extracted layout, where it ended at two stages in the north band and four
in the south band. Each top SRAM has its own clock buffer, tapped as in the
partition and, where no tap comes nearer, given the master whose delay
brings it nearest. A clock gate whose registers lie more than 0.15 ns from
the target gets a delay cell ahead of its clock pin in the same stage: the
register file's access gate has one (``sg13g2_dlygate4sd2_1``), which took
its 30 registers from 0.5 ns early to within the band
(``runs/clock_skew.rst``).

The tile-read registers of the top, which launch each tile word into a
partition, sit in the north band's tree. The plan had hung them on the same
branch as their partition's pin, so that on-chip variation would act only
below the branch point. The trunk to the partition pins is a tree of its
own, so variation acts on the whole path from the root. Flat timing meets
hold on those paths with 0.284 ns at the fast corner (run ``func_fast``,
line ``tile words hold``: ``u_tile_writer.g_buffer[0].u_ram.read_data[11]``
to ``u_part0/word_data[11]``), an estimate, and with 0.872 ns at the slow
corner.

SRAM clock arrivals
-------------------

Every SRAM clock runs 0.40 ns before the register mean of both levels. The
macros' clock-to-output is 5.15 to 5.40 ns at the slow corner, so the read
path needs that room, and the address and data inputs have hold times to
spare once the flop's clock-to-output is added (next section).

.. list-table::
   :header-rows: 1

   * - group, slow corner
     - plan, to the register mean
     - measured mean
     - measured earliest, latest
   * - banks (32 pins)
     - -0.40 ns
     - -0.421 ns
     - -0.469, -0.372 ns
   * - top SRAMs (8 pins)
     - -0.40 ns
     - -0.355 ns
     - -0.516, -0.091 ns

Six of the eight top SRAMs lie within 0.12 ns of the plan. Two playback
buffers, ``u_playback.g_buffer[0]`` and ``g_buffer[3]``, arrive 0.25 and
0.31 ns later than planned. They came out of routing late, the ECO stage's
extra chain stage in the south band added 0.13 ns, and no tap within reach
that the stage may take promised an earlier arrival (run record
``runs/clock_skew.rst``). Being late shortens their inputs' hold lead,
which flat timing shows they still have. The arrival at every SRAM clock pin, at both
corners, is listed in the table below.

.. include:: clock_plan_srams.rst

Hold at the SRAM inputs
-----------------------

An SRAM input is launched by a top or partition register at the register
mean and captured by the SRAM clock, 0.40 ns earlier. Its hold check
therefore needs the SRAM's hold time plus 0.40 ns, less the launching flop's
clock-to-output (about 0.24 ns at the slow corner), as delay on the path.

.. list-table::
   :header-rows: 1

   * - SRAM input
     - hold time, slow
     - delay needed, slow
     - hold time, fast
     - delay needed, fast
   * - data (DIN)
     - 1.03 ns
     - about 1.19 ns
     - 0.41 ns
     - about 0.45 ns
   * - address
     - 0.85 ns
     - about 1.01 ns
     - 0.34 ns
     - about 0.38 ns

Most of that delay comes from the wire and the input buffering, and the
rest is hold buffers. For the 1,344 SRAM data and address inputs of both
levels one delay cell each is about 21,400 um2, or 0.9% of the cell area.
The measured hold buffers take 1.84% of the cell area of both levels
(41,706 um2 of 2,264,850 um2, the partition counted four times), against
the 2% target (``make measure-hold-area``).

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
mean, which the chip sees as the block's clock latency (2.251 ns at the
slow corner, 0.990 ns at the fast corner).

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
corners. The worst setup slack is 0.579 ns (1.130 ns on paths across a
partition boundary) in functional mode at the slow corner, and the worst
hold slack 0.079 ns in functional mode and 0.038 ns in shift mode at the
fast corner.

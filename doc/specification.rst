PAOLA-LWR specification
=======================

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator. For every laser shot it takes a 32 x 32 depth
tile of the beam footprint, renders it into a 2,048-bin return waveform and
plays the waveform to the DAC interface, aligned to the shot's trigger. The
ASIC carries two copies, one for each emulated receive channel, on one
register ring. The block is built in IHP SG13G2 as a top level
(``paola_lwr``) with four copies of one hardened render partition
(``render_part``), 24 SRAMs in all.

The core clock is the DAC rate over four, and the block comes in two speed
grades. Release 2.0 is the 166.7 MHz grade, for a chip variant whose DAC runs
at 666.7 MS/s. Releases 1.0 to 1.2 are the 150 MHz grade, for a 600 MS/s DAC,
and are rebuilt from their own commits. Both grades have the same outline
(3,230.40 x 2,153.60 um), pins and neighbours, and release 2.0 has the
function of release 1.2, bit for bit at the ports. Release 2.1 is release 2.0
with clock gates in front of the partition's pipeline registers, for a power
budget of 167 mW per copy and 37 mW per partition on the workload; its ports,
registers and cycle counts are release 2.0's (PAOLA-LWR power plan).

What is seen at the ports, the registers and the exact arithmetic is given in
the interface document (PAOLA-LWR interface). This document explains how the
design meets it, and derives its formats, sizes and margins.

Data flow
---------

A tile arrives as 512 beats of the 64-bit scene feed, two subsamples a beat,
row by row. The tile writer sends beat k to tile buffer k mod 4, so partition p
renders column pairs p, p+4, p+8 and p+12 of every row. Consecutive beats never
go to the same buffer, so a single-port buffer that reads on even cycles and
writes on odd ones always has a write slot free for the next beat.

Each partition reads one word from its tile buffer every other cycle, which is
one subsample a cycle. For each subsample it computes the intensity, spreads it
over KERNEL_TAPS bins at the fractional phase of the range and adds the
contributions into its 2,048 accumulators, 16-bit bins two to a word, held in
four two-port banks. When a tile is done, the top starts a drain: the four
partitions stream their accumulators in lockstep, eight bins a cycle, and clear
each word behind the read. The drain-and-sum stage adds the four streams bin by
bin, converts each sum to a 14-bit DAC code and writes the waveform into a free
shot buffer. A trigger that finds ``dac_shot_ready`` high makes playback send
the next shot in order to the DAC, four samples a cycle.

The latency from trigger to bin 0 is exactly 10 cycles, which is 40 DAC
samples (66.7 ns in the 150 MHz grade, 60.0 ns in the 166.7 MHz grade). Bin b
therefore lies at (b + 40) x the bin length, which is c / (2 x sample rate),
0.25 m in the 150 MHz grade and 0.225 m in the 166.7 MHz grade. The closest
target is at 10 m or 9 m respectively. The reciprocal is taken of (range + 40
bins) squared, which is never zero. The arithmetic works in bins throughout,
so it is the same in both grades.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - module
     - job
   * - top
     - ring node
     - ``ring_node``
     - ring_clk domain; forwards bytes, decodes this node's frames, passes
       accesses to the core by request and acknowledge
   * - top
     - register file
     - ``register_file``
     - control, status, counters, partition table access
   * - top
     - scene tile writer
     - ``tile_writer``
     - registered ready, tile slot framing, hold registers, tile buffer writes
   * - top
     - shot queue
     - ``shot_queue``
     - tile halves and shot buffers, render and drain sequencing
   * - top
     - drain-and-sum
     - ``drain_sum``
     - drain registers, pairwise sums, final sum, DAC codes
   * - top
     - playback
     - ``playback``
     - trigger outcome, two engines, lane alignment, counters
   * - partition
     - tables
     - ``render_tables``
     - beam weights, reciprocal seeds, kernel, flip-flops behind clock gates
   * - partition
     - intensity pipeline
     - ``render_intensity``
     - W x rho x c x reciprocal of (R + 40)^2; from release 2.1 three stage
       groups, each behind a clock gate
   * - partition
     - kernel and steering
     - ``render_kernel``
     - KERNEL_TAPS contributions, clipping, words and banks
   * - partition
     - accumulator banks
     - ``render_bank``
     - read, forward, saturating add, write
   * - partition
     - drain
     - ``render_drain``
     - drain reads, clear writes, bank clear after reset

Fixed-point formats
-------------------

The subsample fields are fixed by the feed: range U(11,5), reflectance and
cosine U(0,8). Every other format follows from the rules of the Fixed Point
Arithmetic tutorial (section Fixed Point Operations): a product of U(a,b) and
U(c,d) is U(a+c, b+d), a sum of two numbers takes one more integer bit than the
larger, and a result is brought to the next stage's format by a virtual shift
(section Fixed Point Operations, the definition of a virtual shift), that is a
reinterpretation of the binary point followed by truncation. The integer bits
of each stage come from its operand's range (section Converting to Fixed
Point, Unsigned Integer Conversion).

.. list-table::
   :header-rows: 1

   * - value
     - range
     - integer bits
     - kept format
   * - W x rho
     - below 1
     - 0
     - U(0,16), exact
   * - W x rho x c
     - below 1
     - 0
     - U(0,16), 8 bits dropped
   * - D = R + 40
     - 40 to 2,087.97
     - 12
     - U(12,5), exact
   * - D^2
     - 1,600 to 4.36 x 10^6
     - 23
     - U(23,10), exact
   * - mantissa m of D^2
     - 1 to 2
     - 1
     - U(1,15)
   * - 1/m
     - 0.5 to 1
     - 1
     - U(1,15)
   * - intensity
     - up to 2,621.4
     - 12
     - U(12,4), saturating
   * - contribution
     - up to 4,079
     - 12
     - U(12,0)
   * - accumulator bin
     - saturates
     - 16
     - U(16,0): the 14-bit code plus two guard bits
   * - four-way sum
     - up to 262,140
     - 18
     - U(18,0), exact; held as two pair sums clipped at 16,384 and their
       sum (up to 32,768, 16 bits), which reaches 16,384 exactly when the
       exact sum does
   * - DAC code
     - 0 to 16,383
     - 14
     - U(14,0), saturating

The two guard bits on the accumulators follow the tutorial's advice on guard
bits with saturation (section Stability in Fixed Point Filtering, Limit Cycles):
a partition can hold four times the DAC's range before it saturates, so a
bright return in one quarter of the footprint does not clip before the other
quarters are added.

The reciprocal is normalised and seeded: D^2 is written as m x 2^e with m
between 1 and 2, a 32-entry table indexed by the five bits after the leading
one gives 1/m to about 1.6%, and one Newton-Raphson step squares that error to
about 2.5e-4 (division formulated as a series of products, as in section Fixed
Point Operations, Division). The exponent is applied only at the end, as a
shift of the product with W x rho x c, so the intensity keeps its 16 bits of
precision over the whole distance range.

The intensity scale 2^22 was chosen so that a subsample of full weight at the
closest target (R = 0, which is 10 m in the 150 MHz grade and 9 m in the
166.7 MHz grade) gives about 2,600 accumulator steps, of which the kernel's
peak tap passes about 40%. With the beam weights the host then sets the
brightness of a scene. A return at the far end (2,087 bins) gives about one
step per subsample before the kernel, so it is lost after the kernel's
truncation. That is 2,725 times weaker than at R = 0, which matches the
inverse square law.

Shot cycle
----------

Render and drain share the banks, so they run one after the other. The front
end of the next tile (tables, intensity and kernel, none of which touch the
banks) fills while the drain runs: the top starts the next tile's reads a fixed
number of cycles before the drain ends, so that its first bank read comes right
after the last clear.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - 256 subsamples through the read-modify-write stage
     - 256
   * - last write lands
     - 4
   * - drain and clear 256 words
     - 256
   * - last clear lands, hand-over to the next tile
     - 8 at most
   * - shot cycle
     - 524 at most, against 544

The exact figure follows from the partition's timing constants (the interface
document, Render partition ports) and is measured by the testbench's sustained
workload (see Verification). The next tile loads into the other half of each
tile buffer meanwhile, which takes 512 cycles at the full feed rate, so the feed
never sets the pace. Playback takes 512 cycles a shot, and a trigger that comes
2,048 samples or more after the previous one starts on time even while the
previous shot is still playing, because the two playback engines can each hold
one shot.

After a core reset each partition writes zero to every word of its four banks
(256 cycles with ``busy`` high), because nothing else clears them after
power-up, a reset in mid-shot or scan shift. No render starts until that is
done.

Pairing shots with triggers
---------------------------

A stimulator must play each shot at its own laser trigger. The design keeps
the pairing by order. Every tile slot that the feed closes, good or lost,
becomes a shot, and a lost slot is played as an all-zero shot. Every trigger
consumes exactly one shot: a trigger that is refused for spacing, or that
finds ``dac_shot_ready`` low, drops the shot it would have played as soon as
that shot completes. One bad tile or one missed trigger then costs one
waveform and no later shot is shifted. The rules are given exactly in the
interface document (Shots and triggers).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core_clk
     - ``core_clk``
     - 6.000 ns (166.7 MHz) in releases 2.x, 6.666 ns (150 MHz) in
       releases 1.0 to 1.2, the DAC rate over four in both
     - 40 ns
   * - ring_clk
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to core_clk
     - 40 ns

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns, with 5% OCV derates
early and late. In func, ``scan_en`` and ``test_mode`` are 0; in shift both are
1. Scan is full and muxed, one set of chains per clock domain: four chains in
each partition, three core chains and one ring chain at the top. Clock gates
are ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on the test enable.

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and release through a
reset synchronizer in their own domain. The core synchronizer has a third flop,
also cleared asynchronously by ``core_rst_n``, and its ``test_mode`` bypass mux
comes after that flop, so no scan flop ever drives a reset. The mux output feeds
the top's core logic and every partition's ``core_rst_n``, so the four
partitions leave reset in the same cycle. The only clock-domain crossings are
between the ring node and the register file, and the core reset into the ring
domain. Reset lengths and what each reset alone does are in the interface
document (Resets).

Clock plan
----------

One latency at the partition's ``core_clk`` pin holds for all four
instances, because they are copies of one layout and the top delivers the
four pins together. Registers of both levels share one mean arrival, every
port budget counts from it, and every SRAM clock is aimed 0.40 ns ahead of
it, within the window of -0.55 to -0.30 ns that the SRAMs' own timing allows.
The trees, the arrivals at every SRAM clock pin, the port budgets and the
hold arithmetic at the SRAM inputs are given in the clock plan document
(PAOLA-LWR clock plan), beside the figures of flat timing. Those figures were
measured on release 1.1 at 150 MHz.

Floorplan
---------

The die is a landscape 1.5:1 rectangle, first estimate 3,230 x 2,150 um
(6.94 mm2, against the 7 mm2 limit). The top's macro rows set its width: four
784.5 um buffers abreast with about 20 um between them.

::

                 north: scene_*, core_clk, core_rst_n, scan_*, test_mode
          +------------+------------+------------+------------+
          |    TB0     |    TB1     |    TB2     |    TB3     |  tile buffers, pins south
   ring_* | ring node, writer, tile-read registers, shot queue  |  north band
          +------------+------------+------------+------------+
          |  u_part0   |  u_part1   |  u_part2   |  u_part3   |  four columns, all R0,
          |            |            |            |            |  25 um channels between
          +------------+------------+------------+------------+
          | drain registers, pairwise sums, final sum, playback |  south band
          |    PB0     |    PB1     |    PB2     |    PB3     |  playback buffers, pins north
          +------------+------------+------------+------------+
                 south: dac_*, trig_*

The data runs north to south. Each tile buffer sits directly above its
partition, with its pin edge facing the north band. Scene pins reach the band
through a gap in the buffer row. The four partitions stand in a row, about
785 x 1,650 um each, all in R0. Their drain buses leave their south edges into
the south band, where u_part0 and u_part1 are summed between them, u_part2 and
u_part3 likewise, and the two halves at the centre, each step registered. The
playback buffers face the south band, and the DAC and trigger pins reach it
through a gap in their row. Control between the bands is a few dozen nets in
the channels or on TopMetal1. Macros are placed R0 or MX with their pin edge
toward the logic that uses them, never rotated by 90 degrees. Inside a
partition the banks stand in two facing pairs, each pair sharing one
read-modify-write band, south of the front end and pushed to one side to leave
a routing corridor about 80 um wide. The as-built floorplan is in the floorplan
document (PAOLA-LWR floorplan).

A first area check for a partition: 28,000 cells with one flop in six give
4,700 scan flops at 63.5 um2 and 23,300 gates at about 10 um2, 0.53 mm2, and
about 0.61 mm2 after the trees and repair. The partition's 1.30 mm2 less
0.43 mm2 of macros and halos leaves 0.87 mm2, which is 70%. The outline is
fixed at RTL freeze from the placed areas.

Power and routing
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
     - supply pins
     - IR drop share
   * - render_part
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps (also across the SRAMs' Metal4 pins),
       TopMetal1 straps
     - TopMetal1
     - 2.0%
   * - paola_lwr
     - Metal1 to TopMetal1 (over partitions between their straps)
     - Metal1 rails, Metal5 and TopMetal1 in the bands, TopMetal2 straps
       joined to the partitions' TopMetal1 pins
     - TopMetal2
     - 1.0%

The 3% static drop is shared so that the two levels' drops add up to it.
TopMetal2 lines wider than 5 um keep 5 um from their neighbours wherever they
run side by side for more than 50 um (the kit's rule TM2.bR). The grid stays
within the technology LEF's DC current limits.

Size
----

KERNEL_TAPS is the sizing parameter, odd, 3 to 7, set in ``render_pkg`` and
never overridden at instantiation. The plan estimated about 28,000 cells per
partition at seven taps and 20,000 at the top. The first synthesis (recorded
in runs/synthesis.rst) gave these counts, without the SRAMs:

.. list-table::
   :header-rows: 1

   * - level
     - KERNEL_TAPS
     - cells
     - flops
     - cell area (um2)
   * - render_part
     - 3
     - 15,658
     - 3,454
     - 288,744
   * - render_part
     - 5
     - 17,702
     - 3,751
     - 321,142
   * - render_part
     - 7
     - 19,683
     - 4,048
     - 352,430
   * - paola_lwr
     -
     - 6,181
     - 2,277
     - 148,668

Seven taps come nearest the estimate, so KERNEL_TAPS is 7. Each two taps add
only about 2,000 cells, so no legal value reaches 28,000, and nothing is padded
to get there. The planned size is therefore corrected to about 20,000 cells
per partition and 6,200 at the top, about 85,000 in all before scan, clock
trees and repair. The partition's area check above, redone with these counts
(4,048 scan flops at 63.5 um2 and 15,600 gates at about 10 um2, 0.41 mm2, and
about 0.48 mm2 after the trees and repair), is what the first floorplan was
sized from (PAOLA-LWR floorplan).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late fix can be made in
the metal layers alone, on the base layers of a released layout. A cluster
holds what the fixes of this design take: a missed condition in a handshake
or a changed compare wants gates, a status bit or a counter in the register
file wants flops with reset, an inverted polarity wants an inverter, and a
gated enable wants an AND-OR-invert or a mux. The drive strengths are those
that synthesis and repair use most here, with one strong buffer and inverter
to drive a long net.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - for
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - polarity, a strong inverting driver
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1, 1
     - a repeater, a strong driver for a long net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - a missed or added condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1, 1, 1
     - a gated enable, a select, a condition in front of a register
   * - ``sg13g2_xor2_1``
     - 1
     - a changed compare or parity
   * - ``sg13g2_mux2_1``
     - 1
     - a choice between two sources
   * - ``sg13g2_dfrbpq_1``
     - 2
     - a status bit or counter stage, with reset
   * - ``sg13g2_tielo``
     - 5
     - the ties of the cluster's 34 inputs, at most 8 a cell

A cluster is 21 cells, 38.40 um wide and two rows high (279 um2): the flops
and tie cells in one row and the gates in the other. Every spare cell's name
begins with ``spare_``, followed by the cluster number and the cell
(``spare_07_nand2_1_0``).

Count and spread
~~~~~~~~~~~~~~~~

Clusters are spread over every stretch of rows of each level, so that no
other standard cell lies farther than 250 um (Manhattan, centre to cluster
centre) from a whole cluster. A fix through a spare at that reach adds about
500 um of wire, 87 fF and about 45 ps of wire delay at the slow corner, which
the strong buffer can drive. A path with less slack than that takes a spare
nearer to it. The stretches are the partition's front end, bands A and B and
its drain band, and the top's north and south bands. The placement script
aims each cluster 25 um inside the reach and takes the nearest free spot.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - area (um2)
     - utilization without, with
   * - render_part
     - 21 (front end 12, bands A, B and drain band 3 each)
     - 441
     - 5,868
     - 65.8%, 66.5%
   * - paola_lwr
     - 23 (south band 13, north band 10)
     - 483
     - 6,427
     - 25.8%, 26.4%

Over the whole subsystem that is 107 clusters, 2,247 cells. The figures of the
built layout are in the floorplan document (PAOLA-LWR floorplan, sections
"Spare clusters").

Ties and treatment
~~~~~~~~~~~~~~~~~~

Every spare input is tied low through the cluster's own tie cells, and every
spare output is left open. A spare flop therefore has its clock, data and
reset held low: it loads no clock tree, holds its reset and is not on a scan
chain. The spares are placed before the other cells and fixed, and carry the
don't-touch mark, so that placement, repair, the clock tree and the ECO stage
never move, resize or remove them.

- Equivalence: the spares drive nothing, so the final netlists are proved
  equal to the RTL with them in, by the project's proof and by the sign-off
  command's equivalence and RTL checks.
- Scan: the spare flops are plain flops outside the chains, and the floorplan
  check counts them apart from the scan flops.
- Power: their leakage is counted with the rest, and they never switch.
- Hold buffers: the hold-buffer share counts the spares in the cell area.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix on a released layout changes Metal1 to TopMetal1 and their vias
(Via1 to TopVia1) only. The base layers (wells, active, poly, implants,
contacts) stay as released, and TopMetal2, which carries the chip supply,
stays too. A fix clears the dont_touch mark of each spare it uses (the
database refuses to disconnect a pin of a dont_touch cell), cuts the tie
connection of the spare inputs it uses, reconnects them and the spare's
output in metal, and routes the changed nets again: their wires, and the tie
net's, are removed and the router's incremental global route and detailed
route lay them anew, with every cell and fill cell where it was.

A new flop takes its clock from a leaf net of the register tree, never from
a clock root, chain or SRAM clock net, so that the tree's balance holds. The
leaf must have the same source as the registers the flop works with (the
same clock gate, so that the gating holds) and the same number of inverters
above it, and must feed fewer than 8 clock pins, since the cell library's
fanout limit of 8 binds the tree. Most leaves already feed 8: 453 of 540
in the partition and 233 of 311 at the top, counting nets that a tree
buffer or inverter drives and that feed register clock pins alone, and all
64 under the top's drain-sum capture gate (``make metal-trial-LEVEL`` on
release 1.1). A leaf with room serves if
it has a register within 100 um of the new flop, so that the clock wire
stays short. Otherwise a spare of the function of the register's own leaf
driver (``sg13g2_buf_8`` for a buffer, ``sg13g2_inv_4`` for an inverter)
becomes a new leaf driver on the net above that leaf driver, if that net
feeds fewer than 8 pins. The rehearsals at both levels did so, and moved
the register's clock by 0.025 and 0.027 ns at the slow corner
(``runs/metal_trial.rst``).

Two releases are compared layer by layer: the sign-off command's frozen
check, started from the released DEF with ``keep = ["placement",
"base_layers", "pins", "outline"]``, compares the cells, their places and
the fill, and an XOR of the two GDS files on the base layers must be empty.
``make check-base-layers OLD=... NEW=...`` makes that XOR: every layer of
either file other than Metal1 to TopMetal1 and Via1 to TopVia1 (their
numbers read from the kit's stream map) must be the same, tile by tile over
the flattened top cell. ``make metal-trial-LEVEL`` rehearses the procedure
at each level (run record ``runs/metal_trial.rst``).

The CLIPPED status bit
----------------------

STATUS bit 3, CLIPPED, tells the host that a rendered waveform reached the
DAC's full scale (interface document, STATUS.CLIPPED). Release 1.2 added it
as a metal-only change on release 1.1. Release 2.0 has the same bit in the
RTL, with the same behaviour at the ports.

In release 2.0 the drain-and-sum stage raises ``code_clipped`` at every edge
where a pair of drained words is valid and any of the eight 16-bit bin
totals is 2^14 or more, that is where a code is clipped to 0x3FFF as it
loads. The condition is taken from the same sum as the code, so it holds
exactly when the exact four-way sum reaches 16,384 (Fixed-point formats).
The register file keeps the bit in one flop, ``clipped``, which
``code_clipped`` sets and a write to STATUS clears. A set at the edge of the
write wins. The core reset clears the flop and the ring reset leaves it as
it was. The flop is an ordinary scan flop on one of the top's core chains.

Release 2.0's layout is built from this RTL by the normal flow, with no ECO.
The spare clusters stay at both levels, for fixes to release 2.0 itself.

Release 1.2: CLIPPED from spare cells
-------------------------------------

Release 1.2 built CLIPPED as a metal-only change on the base layers of
release 1.1, from the top's spare cells, and this section is the record of
that build. The partitions did not change, and neither did the frozen RTL
and layout scripts of that release: ``make layout`` built release 1.1, and
release 1.2 was built from it.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The patch in ``eco/`` of commit ``bd2a966`` (RTL, reference model and
testbench) was applied by make to a copy under ``build/eco1/``. In the RTL, the drain-and-sum stage
gives the register file one more signal, and the register file gets one
flop:

.. code-block:: text

   bin_clipped[b] = total[b] >= 16384                (b = 0 to 7, the code's own clip)
   code_clipped   = pair_valid & (bin_clipped[0] | ... | bin_clipped[7])
   status_write   = top_pending & cfg_write & top_select & (cfg_addr[7:0] == 0x02)
   clipped       <= code_clipped | (clipped & ~status_write)    reset 0 by the core reset
   STATUS read    = {12'd0, clipped, playing, shot_ready, clearing}

``pair_valid`` is the enable of the code registers, so ``code_clipped`` is
high exactly at the edges where a clipped code loads, one edge before the
code is written into the shot buffer. ``total[b]`` is the sum of the two
clipped pair sums. It reaches 16,384 exactly when the exact four-way sum
does, because each pair sum is clipped to 16,384 only when it alone already
reaches that value.

The change in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``flow/paola_lwr/clip_eco.tcl``) opens release 1.1's
finished top database and builds the logic above from spare cells. It adds,
removes, resizes and moves no cell, and it routes only the changed nets and
the tie nets of the spares it uses. Every net is found by the registers and
ports it serves:

.. list-table::
   :header-rows: 1

   * - signal
     - taken from
   * - ``bin_clipped[b]``
     - the net in the fan-in of bin b's 14 code registers whose function of
       the pair registers is ``total[b] >= 16384`` (or its complement), with
       fewer than 8 loads; ``scripts/clip_taps.py`` finds it by evaluating
       the cone over the cells' Liberty functions
   * - ``pair_valid``, ``cfg_addr[7:0]``, ``top_pending``, ``top_select``,
       ``cfg_write``
     - the output nets of those registers
   * - STATUS bit 3 of the read data
     - the data pin of ``read_data[3]``, which gets a spare ``mux2``
       ahead of it
   * - clock of the new flop
     - see below
   * - reset of the new flop
     - a net of the core reset tree, the one that resets the nearest
       register of the core domain

In gates (``eco/`` gives the RTL, ``flow/paola_lwr/clip_eco.tcl`` the same
list cell by cell):

.. list-table::
   :header-rows: 1

   * - band
     - cells
     - function
   * - north
     - ``nand2(top_pending, top_select)``, ``inv_1(cfg_write)``, two
       ``nor2``, two ``buf_8``
     - ``top_read = top_pending & top_select & ~cfg_write`` and
       ``top_write = top_pending & top_select & cfg_write``, each driven
       south by a ``buf_8``
   * - south, by the address registers
     - ``inv_1`` on bit 1, four ``nor2``, two ``nand2``, one ``nor2``
     - ``status_address = (cfg_addr[7:0] == 0x02)``
   * - south
     - two ``nand2``
     - ``~status_read = ~(status_address & top_read)``,
       ``~status_write = ~(status_address & top_write)``
   * - south, by the bins
     - four ``nand2``, two ``nor2``, one ``nand2`` (an ``inv_1`` ahead of a
       bin whose net is high on a clip)
     - ``clip_any``, the OR of the eight bins, from the nets that are low
       on a clip
   * - south, by the flop
     - ``a22oi(pair_valid, clip_any, clipped, ~status_write)``, ``inv_1``,
       ``dfrbpq_1``
     - ``clipped <= code_clipped | (clipped & ~status_write)``
   * - south, by ``read_data[3]``
     - ``mux2``: select ``~status_read``, ``clipped`` on input 0, the old
       data net on input 1
     - STATUS bit 3 on a read of STATUS, the old data otherwise

Only two nets cross between the bands, each from a ``buf_8``, so the
registers in the north band get one local load each. The old data net of
``read_data[3]`` is 0 whenever the STATUS read is selected, since bit 3 of
STATUS read 0, so the mux adds bit 3 and changes nothing else. Every net
that the change taps keeps 8 loads or fewer: a register's output net with
8 loads is tapped behind one of its buffers, the nearest copy with room,
and the stage stops if there is none. The stage prints the spares it uses
by cluster and writes them to a list that the spare check reads.

The clip condition is the latest signal of the change (it ends the bins'
adder), so the flop takes the cluster nearest to the bins' clip nets and
its output makes the long way to ``read_data[3]`` from the start of the
cycle. The flop is clocked from a leaf net of the ungated core clock, as
are the register file's own flops with reset (a gated leaf of the
drain-and-sum would not let a write to STATUS clear the bit while no drain
runs), under the rule of section Metal-only changes: a leaf of the same
source and inverter count with fewer than 8 clock pins and a register
within 100 um, or else a spare ``buf_8`` (``inv_4`` under an inverter) as
a new leaf driver on the net above the nearest such leaf, if that net feeds
fewer than 8 pins; otherwise the stage stops. Its reset is the net that
resets the nearest flop of the core reset's tree with room, spare flops
left out, since their resets are tied.

The flop is not on a scan chain, and it is clocked in every shift cycle
from logic that the chains load, so its state at capture is unknown. Test
patterns of release 1.2 must treat it as a non-scan cell of unknown state
and mask ``read_data[3]`` wherever the STATUS read can be selected; release
1.1's patterns do not hold for release 1.2. A scan test with one capture
cycle therefore observes none of the stuck-at faults of the clip logic, of
the flop's data logic, of the STATUS read select and of the mux. The scan
shift simulation of the changed netlist must still pass every chain,
because the change adds nothing to the chains.

This rule does not apply to release 2.0. There ``clipped`` is a scan flop
like any other, so its patterns load and observe it through the chain and
need no mask on ``read_data[3]``.

Release 1.2 was checked as release 1.1 was, with its own sign-off
configuration (``signoff/paola_lwr_eco1.toml`` at ``bd2a966``): the same locked limits, a
frozen table that starts from release 1.1's top DEF and keeps placement,
base layers, pins and outline with only Metal1 to TopMetal1 and Via1 to
TopVia1 free, and goals of no cell added, removed, resized or moved. The
changed netlist is proved equal to the patched RTL, and the base layers of
the two GDS files are compared by ``make check-base-layers``.

Verification
------------

The reference model (``tb/paola_model_pkg.sv``) implements the interface
document bit for bit and was written before the RTL. The top-level testbench
(``tb/paola_tb.sv``) is self-checking, compares every DAC sample of its checked
runs against the model, and has one run for each group of hazards below. The
partition is tested where it stands, by the top's testbench.

- Subsamples one to four cycles apart that hit the same word, in every bank,
  with an assertion in the bank wrapper that no word is read and written on
  one edge, and a flat wall at range 400.3 bins.
- The first shot after power-up, after a core reset in mid-render and after
  one in mid-drain.
- Saturation of an accumulator bin, of the four-way sum and of the DAC code,
  and contributions clipped at bins 0 and 2,047.
- The next tile's first bank access right after the last clear.
- Feed stalls and bursts against the alternating tile buffer slots, an early
  and a missing ``scene_last``, and core resets at several beat positions,
  each followed by two good tiles.
- A trigger with no shot ready, triggers 2,047 and 2,048 samples apart, a
  trigger during the previous shot's playback, and every lane.
- Ring accesses at every phase of ring_clk against core_clk, ring accesses
  while the core is in reset, each reset alone and together in mid-traffic at
  its minimum length, and an access in the first cycle after each reset ends.
- STATUS.CLIPPED: set by a clipped code, cleared by a
  write to STATUS, a clip on the edge of that write winning, cleared by the
  core reset and kept by the ring reset (bench run ``clip``).
- Two copies of the block on one ring (``tests/ring_pair``).

The sustained workload keeps the feed full and triggers each shot as soon as
``dac_shot_ready`` is high and the spacing allows. It prints
``FIGURE cycles_per_shot N``, the largest interval between consecutive
triggers once the pipeline is full, which must be at most 544.

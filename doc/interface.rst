PAOLA-LWR interface
===================

This document specifies everything that can be seen at the ports of
``paola_lwr`` and of its hardened partition ``render_part``: the ports, the
register map, the ring frame, the scene feed, the render arithmetic, the
drain and tile handshakes, trigger timing, resets and the outcome wherever two
requests can meet on one address or resource. The testbench and the
reference model are written from it.

Conventions
-----------

Every synchronous port is sampled and driven on the rising edge of its clock.
"Edge n" is a rising edge of ``core_clk``, and a signal "sampled at edge n" is
the value that the register behind the port takes at that edge. A transfer on a
valid/ready pair happens at an edge where both are high. Bit fields are written
``[msb:lsb]``. Fixed-point formats follow the notation of the Fixed Point
Arithmetic tutorial (section Fixed Point Representation): U(a,b) is an unsigned
number with a integer bits and b fraction bits.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock in functional mode, 150 MHz or 166.7 MHz by speed grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``scene_valid``, ``scene_data``, ``scene_last``
     - in
     - 1, 64, 1
     - core_clk
     - scene feed beat
   * - ``scene_ready``
     - out
     - 1
     - core_clk
     - scene feed ready, from a register
   * - ``trig_valid``, ``trig_time``
     - in
     - 1, 16
     - core_clk
     - trigger and its instant in DAC sample periods
   * - ``dac_data``
     - out
     - 56
     - core_clk
     - four 14-bit samples a cycle, lane i in bits 14i+13 to 14i
   * - ``dac_marker``
     - out
     - 4
     - core_clk
     - bit i marks lane i as waveform bin 0
   * - ``dac_shot_ready``
     - out
     - 1
     - core_clk
     - the next shot in order is complete and waits for its trigger
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 20 MHz, asynchronous to core_clk
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_node_id``
     - in
     - 4
     - static
     - node number of this copy on the ring, tied at chip level
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - ring byte from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - ring byte to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - core_clk, ring_clk
     - scan chains; bits 4p to 4p+3 belong to partition p, 16 to 18 to the
       top's core chains, 19 to the ring chain

All outputs come from registers. In functional mode ``scan_en`` and
``test_mode`` are 0. ``ring_node_id`` must not change while ``ring_rst_n`` is
high.

Speed grades
------------

The core clock is the DAC rate over four. Releases 1.0 to 1.2 are the
150 MHz grade, for a 600 MS/s DAC, and release 2.0 is the 166.7 MHz grade,
for a 666.7 MS/s DAC. Release 2.0 has the function of release 1.2, bit for
bit at the ports, so everything this document gives in cycles, samples and
bins holds for both grades. ``ring_clk`` runs at 20 MHz in both. The
quantities that depend on the DAC rate are:

.. list-table::
   :header-rows: 1

   * - quantity
     - 150 MHz grade
     - 166.7 MHz grade
   * - ``core_clk`` period
     - 6.666 ns
     - 6.000 ns
   * - DAC sample rate
     - 600 MS/s
     - 666.7 MS/s
   * - bin length, c / (2 x sample rate)
     - 0.25 m
     - 0.225 m
   * - trigger to bin 0 (10 cycles)
     - 66.7 ns
     - 60.0 ns
   * - closest target (bin 0, 40 bin lengths out)
     - 10 m
     - 9 m

Both grades read ID as 0x4C57 and the block has no revision field, so
software learns the grade and the release from the chip.

Normal operation
----------------

After both resets the host enables the block, loads the tables of the four
partitions over the ring and then streams tiles. Each tile of 32 x 32
subsamples becomes one shot: a 2,048-bin waveform held in a shot buffer. A
trigger that finds ``dac_shot_ready`` high plays the next shot in order to the
DAC, four samples a cycle.
Tiles, shots and triggers are paired by order: the n-th tile slot closed by the
scene feed is played, or consumed, by the n-th trigger after reset.

Subsample format
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 15:0
     - range R in waveform bins beyond the closest target
     - U(11,5)
   * - 23:16
     - reflectance
     - U(0,8)
   * - 31:24
     - incidence cosine
     - U(0,8)

Scene feed
----------

A tile is 512 beats. Beat k (k = 0 to 511) carries row k div 16, with column
2(k mod 16) in ``scene_data[31:0]`` and column 2(k mod 16)+1 in
``scene_data[63:32]``. ``scene_last`` must be high with beat 511 and low with
every other beat.

The writer counts accepted beats and closes a *tile slot* at the first of two
events: a beat with ``scene_last`` high, or the 512th beat of the slot.

.. list-table::
   :header-rows: 1

   * - slot closed by
     - outcome
   * - beat 511 with ``scene_last``
     - good tile: committed for rendering
   * - an earlier beat with ``scene_last``
     - lost tile; the next beat starts a new slot at beat 0
   * - beat 511 without ``scene_last``
     - lost tile; the writer then discards beats, closing a lost slot at
       every 512 beats and at the next beat with ``scene_last``, after
       which it starts a new slot at beat 0

So an early ``scene_last`` loses one tile and a missing one loses two, and the
tile after them is framed correctly. Every lost slot still takes its place in
the shot order as an all-zero shot (see Shots and triggers), and adds one to
TILE_ERRORS.

``scene_ready`` comes from a register. It is low while the core is in reset,
while the writer has no free tile buffer half to write the next good tile
into, and while its queue of closed slots is full. It follows CONTROL.ENABLE
one edge late, so a beat can still be taken at the edge after the write that
clears ENABLE, and that beat is handled as any other. ``scene_ready`` can fall
in any cycle, and the host must hold a beat until it is taken. At the full
feed rate, with triggers keeping the shot buffers free, the feed is never the
pace setter: the writer fills a tile half in 512 cycles and a render frees one
every shot cycle.

Render arithmetic
-----------------

Each subsample adds its pulse into the accumulators of the partition that
renders it. The formats follow the rules of the Fixed Point Arithmetic tutorial
(section Fixed Point Operations): a sum takes the larger integer part plus one
bit, a product the sum of the integer and fraction bits, and each result is
realigned to the next stage's format by shifting, with truncation towards zero
and saturation where the range can be exceeded.

Let W be the beam weight of the subsample's group (U(0,8)), rho the
reflectance, c the cosine, and R the range. Integer names below (P1, D, Q ...)
are the stored bit patterns; ``>>`` truncates.

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - format
   * - weight times reflectance
     - P1 = W x rho
     - U(0,16)
   * - times cosine
     - P2 = (P1 x c) >> 8
     - U(0,16)
   * - distance from the DAC origin
     - D = R + 40 x 32, that is range + 40 bins
     - U(12,5), 40 to 2,087.97 bins, never zero
   * - square
     - Q = D x D
     - U(23,10), 33 bits
   * - normalise
     - p = position of the leading one of Q (20 to 32); M = Q >> (p - 15);
       e = p - 10, so that Q / 2^10 = (M / 2^15) x 2^e
     - M is U(1,15), 1 <= M/2^15 < 2
   * - seed
     - Y0 = SEED[M[14:10]]
     - U(1,15)
   * - Newton-Raphson product
     - T = (M x Y0) >> 15
     - U(2,15), 17 bits
   * - correction
     - U = 65536 - T if T <= 65536, else 0
     - U(2,15)
   * - reciprocal
     - Y1 = min(65535, (Y0 x U) >> 15), about 2^15 / m
     - U(1,15)
   * - intensity
     - I = min(65535, (P2 x Y1) >> (e + 5))
     - U(12,4)

The intensity is therefore W x rho x c x 2^22 / (R + 40)^2 in units of one
accumulator step, with four fraction bits. A subsample with weight,
reflectance and cosine at their largest code (255/256) at the closest target
(R = 0) gives I = 41,447/16, about 2,590.4, before the kernel. One at R = 56
gives a quarter of one at R = 8, because D doubles from 48 to 96 bins.

The kernel spreads I over KERNEL_TAPS = T bins (T is odd, 3 to 7; the value in
this build is given in the specification). The integer bin is b = R[15:5] and
the phase is R[4:1]. Tap t (0 to T-1) uses the coefficient K = KERNEL[phase][t]
(U(0,8)) and lands on bin b + t - (T-1)/2:

.. list-table::
   :header-rows: 1

   * - step
     - definition
     - format
   * - contribution
     - C = (I x K) >> 12
     - U(12,0), at most 4,079
   * - clipping
     - a contribution whose bin is below 0 or above 2,047 is dropped
     -
   * - accumulation
     - A[bin] = min(65535, A[bin] + C)
     - U(16,0), two guard bits above the 14-bit DAC code

Contributions of one subsample are added before those of the next, in feed
order, so every rendered bin equals the saturating sum above taken in that
order. Saturation makes the order matter only once a bin has reached 65,535.

Drain, sum and DAC code
~~~~~~~~~~~~~~~~~~~~~~~

For each bin the four partitions' accumulators are added exactly (18 bits) and
the sum is converted to a 14-bit DAC code, ``code = min(16383, A0 + A1 + A2 +
A3)``. A shot is the 2,048 codes of one tile.

Beam weight groups
~~~~~~~~~~~~~~~~~~

Partition p renders the beats k with k mod 4 = p, that is column pairs p, p+4,
p+8 and p+12. A beam weight covers a 2 x 2 group: one column pair and two
rows. For beat k, the partition's weight index is
``(row div 2) x 4 + (k mod 16) div 4``, where row = k div 16, so each
partition holds 64 weights and both subsamples of a beat share one.

Partition p renders its 256 subsamples in beat order, the even column of a beat
before its odd column. The four partitions render in parallel.

Reciprocal seeds
~~~~~~~~~~~~~~~~

The seed table is loaded by the host. The values
``SEED[i] = round(2^15 / (1 + (i + 0.5) / 32))`` give a reciprocal within
about 2.5e-4 of 2^15 / m after the Newton-Raphson step; any other values are
used as given.

Shots and triggers
------------------

Tile slots become shots in the order in which they close. A good tile is
rendered and drained into a free shot buffer; a lost slot takes the next shot
buffer as an all-zero shot with no render. There are two shot buffers, used
alternately. A shot is *complete* once its drain has finished, and an all-zero
shot once it has taken its shot buffer. ``dac_shot_ready`` is high while the
oldest shot not yet played or dropped is complete. With no other tile
rendering or draining and a shot buffer free, a good tile's shot is complete
539 or 540 edges after the edge that samples its closing beat.

A trigger is sampled at the edge where ``trig_valid`` is high. ``trig_time``
counts DAC sample periods (it advances by four a cycle) and
``trig_time[1:0]`` is the lane of bin 0. Each trigger takes exactly one of
three outcomes, tested in this order:

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - effect
   * - overrun
     - the last played shot is still playing or waiting to start, and
       (trig_time - its trig_time) mod 2^16 < 2,048
     - no playback; OVERRUNS + 1; the trigger consumes one shot
   * - underrun
     - ``dac_shot_ready`` was low before the edge that samples the trigger
     - no playback; UNDERRUNS + 1; the trigger consumes one shot
   * - play
     - otherwise
     - the oldest shot not yet played, dropped or consumed is played
 
A trigger sampled at the edge at which ``dac_shot_ready`` rises is therefore
an underrun. A consumed shot is the oldest one not yet played, dropped or
consumed. If it is complete it is dropped at once; otherwise it is dropped as
soon as it completes, and its buffer is freed without being played. Consumed
shots are counted up to 255; beyond that the pairing is lost until the next
core reset. The effect is that every shot is played at its own trigger or not
at all, and each later shot stays paired with its trigger.

A played shot with its trigger sampled at edge n and lane L = trig_time[1:0]
puts bin 0 on lane L of ``dac_data`` at edge n + 10 and raises
``dac_marker[L]`` at that edge for one cycle. Bin j then leaves on lane
(L + j) mod 4 at edge n + 10 + (L + j) div 4, so a shot lasts 512 cycles, or
513 with L > 0. Triggers 2,048 samples apart give back-to-back shots, where
the last cycle of one shot and the first of the next can share a cycle on
different lanes. A lane that carries no shot sample is 0. An all-zero shot
raises its marker like any other. With the 40 samples of latency, bin b lies
at a target distance of (b + 40) x the bin length, so the closest target is
at 10 m in the 150 MHz grade and at 9 m in the 166.7 MHz grade (Speed
grades).

Triggers are ignored while the core is in reset. This includes triggers
sampled at the first three ``core_clk`` edges after ``core_rst_n`` rises, or
the first four as the reset synchronizer resolves.

Register ring
-------------

Framing
~~~~~~~

The ring carries bytes on ``ring_*_data`` with ``ring_*_valid`` high. A frame
is 14 bytes on consecutive ``ring_clk`` cycles; a cycle with valid low ends any
frame in progress, and the byte after it starts a new one. While valid stays
high, frames follow back to back every 14 bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: [7:4] node number, [3] 1 = write, 0 = read, [2:0] 0
   * - 1, 2
     - register address [15:8], [7:0]
   * - 3, 4
     - write data [15:8], [7:0] (any value for a read)
   * - 5 to 10
     - gap, passed unchanged
   * - 11, 12
     - read data [15:8], [7:0]
   * - 13
     - status

Each node passes every byte on after exactly one ``ring_clk`` cycle. A frame
whose node number equals ``ring_node_id`` is addressed to this node: its bytes
11 to 13 leave carrying the read data (0 for a write or an access not carried
out) and the status. All other frames, and the other bytes, leave unchanged.
A frame shorter than five bytes is passed on and has no effect. One that
includes byte 4 has its access carried out, and its status is lost if the
frame ends before byte 13.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 0 DONE
     - the access was carried out; for a read, bytes 11 and 12 hold the data
   * - 1 REFUSED
     - the core was in reset, so the access was not carried out
   * - 2 BUSY
     - the previous access of this node had not finished, so this one was
       not carried out
   * - 7:3
     - 0

A status with DONE clear means that the access did not take effect, with one
exception: a write that was carried out just as a core reset began can report
DONE clear. Writes are idempotent, except those that clear a counter or
STATUS.CLIPPED, so the host repeats any access without DONE. A repeated
clearing write also clears what was counted or clipped between the two
writes. The six gap bytes cover the longest round trip (both synchronizers, a
partition table read and the return), which is under five ``ring_clk`` cycles;
an access whose node has not finished one access when the next frame's byte 4
arrives answers BUSY.

Crossing
~~~~~~~~

The ring node passes an access to the core domain by a request and
acknowledge handshake over two-flop synchronizers. The address and write data
are held in registers without reset, loaded only while no request is
outstanding, so they are stable whenever the core can sample them. The core
returns read data in a register without reset, loaded before it raises the
acknowledge. A reset of either side therefore never lets the other side act on
a mixed address or data value.

Register map
~~~~~~~~~~~~

Addresses 0x0000 to 0x00FF are the top's registers; other addresses that the
table below does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - R
     - 0x4C57
     - block identifier
   * - 0x0001
     - CONTROL
     - RW
     - 0
     - bit 0 ENABLE: the scene feed is accepted; bits 15:1 read 0
   * - 0x0002
     - STATUS
     - R, write clears bit 3
     - see text
     - bit 0 CLEARING (a partition clears its banks), bit 1 SHOT_READY
       (as ``dac_shot_ready``), bit 2 PLAYING (a shot is on the DAC), bit 3
       CLIPPED (a DAC code was clipped since the last write to STATUS); bits
       15:4 read 0
   * - 0x0003
     - TILES_RENDERED
     - R, write clears
     - 0
     - good tiles drained into a shot buffer, saturating at 65,535
   * - 0x0004
     - TILE_ERRORS
     - R, write clears
     - 0
     - lost tile slots, saturating
   * - 0x0005
     - UNDERRUNS
     - R, write clears
     - 0
     - triggers that found ``dac_shot_ready`` low, saturating
   * - 0x0006
     - OVERRUNS
     - R, write clears
     - 0
     - triggers refused for spacing, saturating
   * - 0x1000 + 0x400 p + a
     - partition p, table address a
     - RW
     - none
     - see Partition tables (p = 0 to 3, a = 0 to 0x3FF)
   * - 0x2000 + a
     - all partitions, table address a
     - W
     - none
     - writes the same value to table address a of all four partitions;
       reads 0

An access to a top register is carried out at the fourth ``core_clk`` edge
after the ``ring_clk`` edge that samples byte 4 of its frame, if no core edge
falls within 1 ns after that ring edge (otherwise at the fourth or the fifth).
A read returns every bit of STATUS as it stood before the edge at which the
read is carried out, so SHOT_READY is the value of ``dac_shot_ready`` before
that edge. For a shot whose trigger was sampled at edge n, PLAYING reads 1 at
edges n + 10 to n + 522, whatever the lane.

The counters count at these edges:

.. list-table::
   :header-rows: 1

   * - counter
     - counting edge
   * - TILES_RENDERED
     - the edge at which the tile's shot becomes complete
   * - TILE_ERRORS
     - one edge after the edge that samples the closing beat of the lost slot
   * - UNDERRUNS, OVERRUNS
     - two edges after the edge that samples the trigger

A clearing write carried out at a counter's counting edge clears the counter,
and that count is lost.

STATUS.CLIPPED
~~~~~~~~~~~~~~

CLIPPED tells the host that a rendered waveform reached the DAC's full scale,
so that it can lower the beam weights. The bit is set when the drain-and-sum
stage forms a DAC code from a bin whose exact sum ``A0 + A1 + A2 + A3`` is
16,384 or more, that is a code that ``min(16383, ...)`` has clipped (Drain,
sum and DAC code). A sum of exactly 16,383 gives the code 16,383 and does not
set it. Every drained tile counts, whether its shot is later played or
dropped; an all-zero shot for a lost slot has no drain and sets nothing.

The bit stays set until the host writes STATUS (any value; bits 2:0 ignore
writes) or the core is reset. Bits 2:0 are unchanged by the new bit.

.. list-table::
   :header-rows: 1

   * - event at one ``core_clk`` edge
     - CLIPPED after the edge
   * - a clipped code is formed
     - 1
   * - a write to STATUS is carried out
     - 0
   * - both at the same edge
     - 1: the clip is newer than any read that led to the write, so it is kept
   * - neither
     - unchanged

The clipped code is formed one edge before it is written into the shot
buffer, and the bit is set at that edge. For a drained tile whose shot
becomes complete at edge S (``dac_shot_ready`` rises at S when that shot is
the oldest one waiting), the codes of bins 8i to 8i + 7 are formed at edge
S - 256 + i (i = 0 to 255).

A write to STATUS clears the bit at the edge at which it is carried out. A
read of STATUS returns CLIPPED as it stood before the edge at which the read
is carried out, so a read that follows a write to STATUS on the ring returns
0 unless a code was clipped between the two.

CLIPPED exists from release 1.2 on, and release 2.0 behaves as release 1.2
here. Release 1.1 and earlier read bit 3 of STATUS as 0 and ignore writes to
STATUS.

``core_rst_n`` clears CLIPPED, and the first access that the ring can
deliver after a core reset (about 100 ns after the core leaves reset, since
the ring answers REFUSED until two ``ring_clk`` cycles after the reset ends)
reads 0. ``ring_rst_n`` alone leaves CLIPPED as it was: the
bit lies in the core domain, and the first read after the ring reset
returns the value held across it.

A write clears every clip before it, including those that came after the
read that prompted it. A host that lowers the beam weights on CLIPPED
therefore writes STATUS first, lets the next tiles render and then reads
it. Software that relies on CLIPPED must learn the block's release from the
chip, since ID does not change (Speed grades).

Partition tables
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - table address
     - content
     - bits
   * - 0x000 + g
     - beam weight of group g (0 to 63)
     - [7:0]
   * - 0x040 + i
     - reciprocal seed i (0 to 31)
     - [15:0]
   * - 0x080 + 8 phase + t
     - kernel coefficient of phase 0 to 15, tap t (0 to KERNEL_TAPS - 1)
     - [7:0]
   * - 0x3FF
     - the partition's instance number p, read only (writes are ignored)
     - [1:0]

Other table addresses read 0 and ignore writes, as do the upper bits of the
8-bit entries. The tables have no reset: they keep their contents through a
core reset and must be loaded after power-up. A table written during a render
takes effect at a subsample of that render that is not defined; the host
writes tables between renders.

Resets
------

Both resets assert asynchronously and release through a synchronizer in their
own domain; both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 4 ``ring_clk`` cycles (200 ns)
     - everything in the core domain except the tables: the feed, tile
       slots and buffers, shots, playback, counters, CONTROL,
       STATUS.CLIPPED, the partitions' pipelines; the ring node sees it at
       once and refuses accesses
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (200 ns)
     - the ring node: a frame in progress is dropped and
       ``ring_out_valid`` is 0; STATUS.CLIPPED and the other core registers
       are unchanged

The core minimum covers the ring node dropping an outstanding request (one
``ring_clk`` cycle) before the core's request synchronizer leaves reset. The
ring minimum covers the core seeing the request fall and dropping its
acknowledge before the ring node can raise a new request.

The ring node frames by counting from the first valid byte that it samples,
so ``ring_in_valid`` must be low at the first four ``ring_clk`` edges after
``ring_rst_n`` rises. The ring node samples ``ring_in_valid`` first at the
fourth edge, or at the fifth as the reset synchronizer resolves.

After ``core_rst_n`` rises, each partition writes zero to every word of its
four banks with STATUS.CLEARING high. CLEARING reads 1 up to the 262nd
``core_clk`` edge after ``core_rst_n`` rises and 0 from the 263rd, or one edge
later as the reset synchronizer resolves. No render starts before that is
done. ``scene_ready`` stays low until the core has left reset and
CONTROL.ENABLE has been set. Accesses that reach the core in the first cycle
after its reset are carried out.

A core reset alone leaves the ring running: frames keep passing, and accesses
to this node answer REFUSED until two ``ring_clk`` cycles after the reset
ends. A ring reset alone leaves the core running; an access already passed to
the core completes there, and its status is lost.

Outputs during reset: ``scene_ready``, ``dac_data``, ``dac_marker``,
``dac_shot_ready`` and ``ring_out_valid`` are 0.

Render partition ports
----------------------

``render_part`` is instantiated four times (``u_part0`` to ``u_part3``). Every
port is registered inside, except ``part_id``, which the top ties to the
instance number and which selects nothing but the value read back at table
address 0x3FF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, reset from the top's synchronizer
   * - ``part_id``
     - in
     - 2
     - instance number
   * - ``tile_valid``, ``tile_data``, ``tile_last``
     - in
     - 1, 64, 1
     - one tile word (two subsamples, low half first)
   * - ``drain_start``
     - in
     - 1
     - start the drain
   * - ``drain_valid``, ``drain_data``
     - out
     - 1, 128
     - bins 8a to 8a+7, bin 8a+m in bits 16m+15 to 16m
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 16
     - table access
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 16
     - table access answer
   * - ``busy``
     - out
     - 1
     - the banks are being cleared after reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan

The partition's timing contract is given by constants of its package
``render_pkg``, which the top uses:

.. list-table::
   :header-rows: 1

   * - constant
     - meaning
   * - ``CFG_LATENCY``
     - ``cfg_rvalid`` is high for one cycle, this many edges after the edge
       that sampled ``cfg_valid``, for reads and writes alike
   * - ``DRAIN_LATENCY``
     - edges from the edge that samples ``drain_start`` to the first
       ``drain_valid``; 256 words follow on consecutive edges
   * - ``LAST_TO_DRAIN``
     - least number of edges from the edge that samples ``tile_last`` to the
       one that samples ``drain_start``
   * - ``TILE_AFTER_DRAIN``
     - least number of edges from the edge that samples ``drain_start`` to the
       one that samples the next tile's first ``tile_valid``

``tile_valid`` is never high at two consecutive edges, and a render is
exactly 128 words ending with ``tile_last``. The top runs every render and
drain at exactly these least distances, so that the next tile's first bank
read follows the last clear of the drain. Table reads are answered at any
time; ``cfg_rdata`` is 0 with a write.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two subsamples 1 to 4 cycles apart add into the same accumulator word
     - both contributions are added, in feed order; the bank never reads and
       writes one address at one edge
   * - a tile buffer's write slot and read slot
     - even cycles read, odd cycles write; a beat waits in its buffer's hold
       register for the next odd cycle, and consecutive beats go to different
       buffers, so no beat waits longer than one cycle
   * - the writer and a render on one tile buffer half
     - the writer fills only a half that has been read to its end; the render
       reads only a committed half
   * - a drain and the playback on one shot buffer
     - a drain writes only a free buffer; a buffer is freed when its last
       word has been read, or at once when its shot is dropped
   * - two shots in one output cycle
     - each lane carries at most one shot's sample, as given under Shots and
       triggers
   * - a trigger while ``dac_shot_ready`` is low, or during playback
     - as the trigger outcome table says
   * - a ring access while the core is in reset
     - REFUSED, with no effect
   * - a ring access while the previous one is unfinished
     - BUSY, with no effect
   * - a counter write in the cycle the counter counts
     - the counter is cleared
   * - a table write during a render
     - takes effect at an undefined subsample; the order is free
   * - two ring nodes with one node number
     - not allowed; the chip ties a different ``ring_node_id`` on each copy

The 166.7 MHz speed grade
=========================

Release 2.0 is the 166.7 MHz grade of PAOLA-LWR. A chip variant with a
666.7 MS/s DAC keeps the core clock at the DAC rate over four, so the
renderer runs at 6.000 ns in the same slot as the 150 MHz part: the same
3,230.40 x 2,153.60 um outline, the same pins and the same neighbours. The
function is release 1.2's, bit for bit at the ports, with STATUS.CLIPPED in
the RTL. Every other target of the requirements holds unchanged, including
the neighbours' delays in ns (scene feed 3.0 ns, trigger 3.3 ns, DAC 2.7 ns,
ring 22 ns each way), the clock uncertainty, the skew of 0.7 ns across both
levels and the insertion of 5.1 ns. The period is set in one place,
``constraints/grade.sdc``.

This document is the grade's plan and its result: where the 150 MHz layout
stood at 6.0 ns, the fix for each class of path, the clock plan at 6.0 ns,
and the same classes on the layout of release 2.0. The clock plan document
keeps the method and the figures of release 1.1.

Baseline
--------

The baseline is release 1.2's RTL through the flow of release 1.1 with only
the period changed (commit ``8d5a7ce``), to GDS at both levels. Each class
of path was read from flat timing of both levels with extracted parasitics
(``make grade-paths``, files ``func_slow_classes.txt`` and
``func_fast_classes.txt``): setup at the slow corner, hold at the fast
corner, functional mode, with the derates of 5%, the scan flops and the
uncertainties in. The table below gives the baseline beside release 2.0
(the layout of commit ``3966714``). Three classes were added to the script
after the review (core reset, clock gate enables, ring crossings); their
baseline figures come from the same baseline rebuilt from ``8d5a7ce`` with
the later script.

.. include:: speed_grade_classes.rst

The sign-off command, timing each level by itself (``--only
slack,electrical``), read the baseline as follows. The partition missed
setup by 0.118 ns on the bank read of ``g_bank[3]``. The top missed by
0.287 ns from ``scene_valid`` to ``scene_ready``, and by 0.114 ns on the
partition's minimum period, which is that bank read again. The band head's
first tree buffer ``clkbuf_0_clock_north_band`` drove nine sinks against
the fanout limit of eight, because an SRAM clock tap had been added to a
net that already drove eight.

The clock tree of the baseline was far from the plan. ``make
measure-clock`` gave a skew of 1.623 ns and SRAM clock offsets from -0.978
to -0.006 ns. The routed ECO stage of the top had changed its chains and
its SRAM taps in turn for all eight rounds: a tap that hung a 1,400 um wire
on a buf_4 chain stage put the whole south band 0.65 ns late, the chain
plan then took stages away, which dropped the taps, and so on. Because the
tree was broken, the baseline's slack of the other classes was no guide to
which of them needed a fix, so each class was read again on the layout
with the tree mended (right-hand columns).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - class of path
     - cause
     - fix
   * - bank SRAM read
     - the clock of bank 3 reached its macro only 0.17 ns before the
       register mean, because no tree net within reach arrived early enough
     - the partition's SRAM clock buffers may also tap a region's root or
       head (strong buffers at the corridor) within 600 um
   * - tile and playback buffer reads, top clock tree
     - the top's SRAM taps moved between chain stages every round, and a
       tap's long wire on a root still moved the whole band
     - each band's SRAM clock buffers hang on one ``sg13g2_buf_16`` beside
       the band's head (``clock_north_band_sram_repeater``,
       ``clock_south_band_sram_repeater``); the routed ECO stage changes only
       their masters, and their clocks follow the band's chain
   * - clock fanout
     - a tap added to a net with eight loads
     - a net at the fanout limit is no tap
   * - scene feed input
     - ``scene_valid`` and ``scene_last`` went through the slot count and
       the half-busy flags before the ready flop, about 2.2 ns after the
       3.0 ns input delay, and the top's sign-off times that input against
       the mean of the top's own registers, 0.5 ns after the tile writer's
     - RTL: the next ``scene_ready`` is formed for each case of
       ``scene_valid`` and ``scene_last`` and one mux picks it at the end
       (``rtl/top/tile_writer.sv``); the registers are the same, and the old
       and new module were proved equal
   * - the routed ECO stage
     - the timing repair can take the detailed wires off nets whose cells
       and pins do not change, and a round that changed no cell ended
       without routing them again (144 opens in the partition and 543 at
       the top on one trial)
     - every connected net without a wire is routed again in the round
   * - every other class
     - 0.2 ns or more of setup and 0.09 ns or more of hold on release 2.0
     - none

The trigger input meets setup by 0.533 ns on release 2.0, so it gets no
register of its own. Any later change on that path must keep trigger to
first DAC sample at exactly 10 cycles: a register added on the input is
taken out of the existing pipeline.

Clock plan at 6.0 ns
--------------------

The clock structure is release 1.x's: one latency at the partition pin, the
partitions on a trunk of their own, the top's bands with their chains, and
an early buffer at each SRAM. Two things change. The top's SRAM buffers are
fed through their band's repeater, and the read edge of the SRAM window
comes close to the hold edge.

The window takes the launching and capturing registers at the register
mean at the slow corner, as in the clock plan document. With the Liberty's
worst clock-to-output (5.57 ns, a slow clock edge and full load) and the
late derate of 5% on it, the read edge lies at

   6.000 - 0.20 uncertainty - 0.34 setup - 1.05 x 5.57 - 0.05 wire = -0.44 ns

which is before the aim of -0.40 ns. The macros as loaded here are faster,
and the capturing registers do not sit at the mean, so the edge that
counts is read from flat timing for each SRAM as its offset plus its read
slack. On release 2.0:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - worst read, slow
     - offset of that SRAM
     - read edge
   * - banks
     - +0.194 ns (``u_part0/g_bank[1]``)
     - -0.319 ns
     - -0.125 ns
   * - playback buffers
     - +0.137 ns (``u_playback.g_buffer[0]``)
     - -0.402 ns
     - -0.265 ns
   * - tile buffers
     - +0.079 ns (``u_tile_writer.g_buffer[0]``)
     - -0.442 ns
     - -0.363 ns

The tile buffers' edge is the earliest because their read-data registers
take their clock 0.29 ns before the mean, and a buffer that the repair put
on ``A_DOUT`` for the macro's capacitance limit adds 0.19 ns. The other
edges of the window do not depend on the period:

.. list-table::
   :header-rows: 1

   * - edge
     - set by
     - offset
   * - late
     - read, from flat timing as above
     - -0.363 ns (tile buffers), -0.265 ns (playback), -0.125 ns (banks)
   * - late
     - hold at the data inputs, one delay cell (0.24 + 0.54 - 1.03 - 0.05)
     - -0.30 ns
   * - early
     - setup at the SRAM inputs (worst offset less worst input slack)
     - -0.40 - 2.065 = -2.47 ns
   * - early
     - skew of 0.7 ns over all sinks (0.15 latest register after the mean - 0.70)
     - -0.55 ns

The window is -0.55 to -0.30 ns for the banks and playback buffers and
-0.55 to -0.363 ns for the tile buffers, with the aim at -0.40 ns. Every
SRAM clock of release 2.0 lies inside it (the offsets are listed below).
The margin is thin: a tile buffer clock that drifts 0.08 ns late loses its
read before it needs another hold cell, which is why the top's SRAM clocks
now hang on the band repeaters and not on taps that move.

The early edge from the SRAM inputs moves later by as much as the period
shrinks, and every read edge moves earlier by the same amount. On this
layout the tile buffers' read edge reaches the skew edge of -0.55 ns at
6.000 - 0.55 + 0.363 = 5.81 ns (172 MHz), and the input edge is then still
near -2.3 ns. That is the wall of any later grade on this layout. With
their read registers at the mean, as the banks' are, the reads would allow
about 5.58 ns (179 MHz); with the Liberty's worst clock-to-output and the
derate, only 5.89 ns (170 MHz), so a faster grade needs the read registers
clocked later and its SRAM loads measured, not assumed.

The partition pin carries one latency for all four copies, read from the
partition's slow timing view as before. The partition's port budgets, set
in its sign-off configuration, are given against the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - partition port
     - least
     - most
   * - inputs, after the mean arrival
     - 0.2 ns
     - 2.5 ns, which leaves the partition 3.5 ns (4.166 ns at 150 MHz)
   * - outputs, before the next mean arrival
     - 0.2 ns
     - 3.0 ns, which leaves the partition 3.0 ns (3.666 ns at 150 MHz)

Useful skew is what the 0.7 ns leaves once the SRAMs lead and the latest
register lies 0.15 ns after the mean: 0.15 ns at the aim of -0.40 ns, and
none for an SRAM at the early edge. The grade spends none of it on register
clocks.

Release 2.0 against the plan
----------------------------

``make measure`` on the layout of commit ``3966714``: flat timing meets
setup and hold in both modes at both corners (worst setup +0.079 ns, hold
+0.094 ns functional and +0.028 ns shift at the fast corner), the skew is
0.554 ns, the insertion 2.083 ns, every SRAM clock lies between -0.463 and
-0.319 ns of the register mean, and hold buffers take 1.89% of the cell
area. The arrival at every SRAM clock pin:

.. include:: clock_plan_srams.rst

Clock skew across both levels
=============================

The skew target is 0.7 ns over every register and SRAM clock pin of the top
and its four partitions, at the slow corner. On the placement outline the
first full pass measured 0.868 ns. The top's registers spread 0.49 ns, with
``u_playback.dac_data`` 0.33 ns after the top's mean, and one playback
buffer clock ran 0.54 ns ahead of the register mean against the planned
0.40 ns. The figures here come from ``make measure-clock``, which reads the
sinks of flat timing (``scripts/flat_timing.tcl``) with the extracted
parasitics of both levels.

Cause
-----

Three things added up.

- The top built its tree on a fixed partition latency of 1.52 ns. On the
  new outline the partition's tree grew a level, and its register mean moved
  to 1.73 ns from the clock pin. The partition's timing views, which should
  have told the top, were written without wire delay, because the
  extraction was never handed to the timer (``extract_parasitics`` without
  ``-for_timing``). They gave 1.16 ns.
- The top's tree was one tree over both bands. The south band holds the
  drain sum and playback, the north band the tile writer and register file,
  and their wire lengths differ, so one band's registers came late.
- Each top SRAM clock buffer was tapped once, before routing, on a wire
  estimate. The routed arrivals differed from that estimate by up to
  0.3 ns.

Fix
---

The partition's views are now timed with their wires, and the same session
writes the latency from the clock pin to the register mean
(``render_part_slow_clock.txt``). The top aims its trunk at that figure.

Each band of each level has its own subtree below a root and a head buffer
(``flow/cts.tcl``, regions ``band_a``, ``band_b`` and ``drain_band`` in the
partition, ``north_band`` and ``south_band`` at the top). Between root and
head a chain of buffers sets each top band's register mean to the
partitions' mean. The placement estimate reads the long wire to the south
band about 0.3 ns slower than the router builds it, so the routed ECO stage
sets the chains again on the extracted layout and routes only the change.

The SRAM clock buffers are set again in the same stage. Each buffer is
moved to a nearer tap, and where no tap comes nearer it takes the master
that comes nearest its target, each candidate timed in place on the
extracted wires (``sg13g2_buf_8`` down to ``sg13g2_dlygate4sd3_1``). Each
buffer keeps its best state, and a change that came out worse is taken
back. A tap behind a clock gate is never taken: an earlier version put a
playback SRAM on the register file's gated clock, and the top's workload
then saw no DAC data in the power check's workload simulation.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - skew, slow
     - result
   * - new outline, fixed partition latency of 1.52 ns
     - 1.180 ns
     - partitions 0.24 ns after the top's registers
   * - band trees by the tree builder with the band nets listed
     - not measured
     - gated branches were left unbalanced, and the south band's long
       wire arrived 1.1 ns late at placement, so the run was stopped there
   * - roots, heads and chains per band, latency from the views, chains
       set again on the routed layout (commit ``bad65c2``)
     - 0.660 ns
     - passes, but one SRAM tap sat behind a clock gate (workload failure)
   * - the same with gated taps barred
     - 0.775 ns
     - routed tap moves went both ways, and a tile buffer ended 0.27 ns
       early
   * - best state kept, master timed in place (commits ``86408ff`` and
       ``c718ccb``)
     - 0.637 ns
     - passes

Before and after
----------------

Arrivals in ns from the subsystem clock pin, by group of sinks. Before is the
layout of commit ``8428e89`` (placement outline), after the layout of commit
``c718ccb`` (outline at freeze), both built by ``make layout`` and measured
by ``make measure``.

.. list-table:: Slow corner
   :header-rows: 1

   * - group
     - pins
     - mean before
     - range before
     - mean after
     - range after
   * - partition registers
     - 16,192
     - 2.133
     - 2.024 to 2.302
     - 2.264
     - 2.183 to 2.387
   * - banks
     - 32
     - 1.787
     - 1.768 to 1.830
     - 1.838
     - 1.794 to 1.880
   * - top registers
     - 2,213
     - 2.131
     - 1.968 to 2.461
     - 2.189
     - 1.923 to 2.348
   * - tile buffers
     - 4
     - 1.805
     - 1.755 to 1.880
     - 1.796
     - 1.775 to 1.831
   * - playback buffers
     - 4
     - 1.800
     - 1.593 to 1.996
     - 1.884
     - 1.750 to 2.142

.. list-table:: Fast corner (an estimate: the SRAMs' Liberty is read at -55 C)
   :header-rows: 1

   * - group
     - mean before
     - range before
     - mean after
     - range after
   * - partition registers
     - 0.922
     - 0.866 to 0.997
     - 1.001
     - 0.964 to 1.054
   * - banks
     - 0.765
     - 0.752 to 0.782
     - 0.824
     - 0.806 to 0.841
   * - top registers
     - 0.908
     - 0.845 to 1.014
     - 0.928
     - 0.834 to 0.993
   * - tile buffers
     - 0.766
     - 0.748 to 0.792
     - 0.758
     - 0.747 to 0.769
   * - playback buffers
     - 0.759
     - 0.666 to 0.839
     - 0.801
     - 0.741 to 0.916

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - before
     - after
   * - skew, slow corner (limit 0.7 ns)
     - 0.868 ns
     - 0.637 ns
   * - skew, fast corner (estimate)
     - 0.348 ns
     - 0.313 ns
   * - insertion from the subsystem clock pin (limit 5.1 ns)
     - 2.461 ns
     - 2.387 ns
   * - top SRAM clock pins against the register mean (plan -0.40 ns)
     - -0.540 to -0.137 ns
     - -0.505 to -0.113 ns
   * - bank clock pins against the register mean
     - -0.353 to -0.302 ns
     - -0.461 to -0.375 ns
   * - hold buffers, share of all cell area (limit 2%)
     - 1.65%
     - 1.75%

What is left
------------

One top SRAM clock stays off its window. ``u_playback.g_buffer[0]`` arrives
2.142 ns, 0.31 ns after its target of 1.827 ns (0.11 ns before the register
mean). Before the ECO it arrived 2.010 ns, and no tree net within reach that
the planner may take promised a nearer arrival. The one move that the
estimate favored came out later and was taken back, and no candidate master
is faster than its ``sg13g2_buf_8``. Being late only shortens the SRAM's
hold lead, and flat timing meets hold at every endpoint at both corners.
The latest sink is ``u_part1/g_bank[1].u_bank.access_low[0]``, 0.12 ns
after the partitions' mean.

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
- The tree builder balances a clock gate's subtree only coarsely against
  its band. Behind the register file's access gate, 30 registers came
  0.5 ns before the top's mean on one layout.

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
back. Each clock gate of the top whose registers lie more than 0.15 ns from
the target gets the delay cell ahead of its clock pin that brings them
nearest, again timed in place. A tap behind a clock gate is never taken: an earlier version put a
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
   * - best state kept, master timed in place (commit ``c718ccb``)
     - 0.637 ns
     - passes
   * - the same, the partition's views rebuilt without power (commit
       ``0ae90d5``)
     - 0.655 ns
     - passes, two playback SRAM clocks 0.25 and 0.33 ns late
   * - the top's port buffers kept through the repairs (commit ``dc20f54``)
     - 0.686 ns
     - passes narrowly: the register file's gated registers 0.5 ns early
   * - a delay cell ahead of each early clock gate (commit ``a77790e``)
     - 0.650 ns
     - passes, the top's registers within 2.021 to 2.337 ns

Each row is a whole rebuild of the top by ``make layout``. Small changes of
the flow moved the routed top's arrivals by up to 0.2 ns, which is why the
stage sets the chains, SRAM clocks and gates again on every layout rather
than trusting the estimates before routing.

Before and after
----------------

Arrivals in ns from the subsystem clock pin, by group of sinks. Before is the
layout of commit ``8428e89`` (placement outline), after the layout of commit
``a77790e`` (outline at freeze), both built by ``make layout`` and measured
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
     - 2.258
     - 2.171 to 2.386
   * - banks
     - 32
     - 1.787
     - 1.768 to 1.830
     - 1.831
     - 1.782 to 1.879
   * - top registers
     - 2,213
     - 2.131
     - 1.968 to 2.461
     - 2.206
     - 2.021 to 2.337
   * - tile buffers
     - 4
     - 1.805
     - 1.755 to 1.880
     - 1.807
     - 1.736 to 1.860
   * - playback buffers
     - 4
     - 1.800
     - 1.593 to 1.996
     - 1.987
     - 1.750 to 2.160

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
     - 0.998
     - 0.960 to 1.052
   * - banks
     - 0.765
     - 0.752 to 0.782
     - 0.821
     - 0.803 to 0.839
   * - top registers
     - 0.908
     - 0.845 to 1.014
     - 0.933
     - 0.869 to 0.969
   * - tile buffers
     - 0.766
     - 0.748 to 0.792
     - 0.754
     - 0.727 to 0.774
   * - playback buffers
     - 0.759
     - 0.666 to 0.839
     - 0.853
     - 0.745 to 0.936

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - before
     - after
   * - skew, slow corner (limit 0.7 ns)
     - 0.868 ns
     - 0.650 ns
   * - skew, fast corner (estimate)
     - 0.348 ns
     - 0.325 ns
   * - insertion from the subsystem clock pin (limit 5.1 ns)
     - 2.461 ns
     - 2.386 ns
   * - top SRAM clock pins against the register mean (plan -0.40 ns)
     - -0.540 to -0.137 ns
     - -0.516 to -0.091 ns
   * - bank clock pins against the register mean
     - -0.353 to -0.302 ns
     - -0.469 to -0.372 ns
   * - hold buffers, share of all cell area (limit 2%)
     - 1.65%
     - 1.84%

What is left
------------

Two top SRAM clocks stay off their window. ``u_playback.g_buffer[0]`` and
``g_buffer[3]`` arrive 2.097 and 2.160 ns, 0.155 and 0.091 ns before the
register mean of 2.251 ns instead of 0.40 ns. The ECO stage aims them at
1.820 ns. They came out of routing at 1.968 and 2.032 ns, and the stage's
extra chain stage in the south band added 0.13 ns. No tree net within reach
that the stage may take promised an earlier arrival, and no candidate master
is faster than their ``sg13g2_buf_8``. Being late only shortens the SRAMs'
hold lead, and flat timing meets hold at every endpoint at both corners.
The other six lie within 0.12 ns of the plan.

Hold buffers rose from 1.65% to 1.84% of the cell area, under the 2%
target. The latest sink is a register of ``u_part0``'s bank 1, 0.13 ns
after the partitions' mean.

Closing the 166.7 MHz grade
===========================

These are the layout runs that took release 1.2's RTL from 6.666 ns to
6.0 ns. Each was a whole ``make layout`` at 8 threads (about four minutes
for both levels), judged by ``make measure``, ``make grade-paths`` and the
sign-off command's ``--only slack,electrical``. The plan and its figures are
in the speed-grade document; this record keeps the runs and what each one
taught.

Baseline (``8d5a7ce``)
----------------------

Release 1.2's RTL with the clip status in it, and the flow of release 1.1,
with only the period at 6.0 ns. Flat timing missed by 0.114 ns on a bank
read, and the sign-off command read:

.. code-block:: text

   render_part_167: fail setup/func/slow_1p08V_125C: -0.11811 ns, g_bank[3].u_bank.u_ram.u_macro/A_DOUT[3] to g_bank[3].u_bank.u_ram.read_data[3]$_DFF_P_/D
   paola_lwr_167:   fail setup/func/slow_1p08V_125C: -0.2865 ns, scene_valid to u_tile_writer.scene_ready$_DFF_PP0_/D; 14 of 5530 endpoints miss
   paola_lwr_167:   fail min_period/func/slow_1p08V_125C: -0.11391 ns, u_part0/core_clk
   paola_lwr_167:   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clock_north_band/X 9 (at most 8)

``make measure-clock`` gave a skew of 1.623 ns, with SRAM offsets from
-0.978 to -0.006 ns. The partition's tap search found nothing early enough
for bank 3 (``sram clock: early_clkbuf_g_bank3... arrives 1.849 ns, target
1.119 ns``), and the top's routed ECO stage spent all eight rounds moving
SRAM taps onto chain stages and the chains back (``clock_south_band 2.676
ns, 0 stages wanted`` after a tap's 1,400 um wire went onto the south band's
first stage).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 2
     - scene-feed RTL (``7d2d4bc``); partition SRAM taps may use chain
       stages and heads
     - the partition's bank 3 still 0.3 ns late (heads lay beyond the reach
       of 400 um); the top still moved chains and taps in turn
   * - 3
     - roots and heads as taps, partition reach 600 um, no chain stages as
       taps at the top
     - bank clocks within 0.08 ns of the aim; 144 opens in the partition
       and 543 at the top after the ECO stage: the last round's timing
       repair took the wires off 144 nets (``GRT-1347``) and changed no
       cell, so the round did not route them again
   * - 4
     - every connected net without a wire is routed again (``d8d9f77``)
     - no router marker; sign-off slack PASS at both levels (+0.183 and
       +0.037 ns); three top SRAM clocks after the window's late edge
       (-0.219 to -0.272 ns) and hold buffers at 2.13%
   * - 5
     - the top's aim at 0.50 ns
     - chains and taps against each other again (a playback clock 0.56 ns
       early); dropped
   * - 6
     - run 4 again
     - the same layout (the flow repeats at its thread count)
   * - 7
     - each top SRAM buffer fed from its band's head through a repeater
     - every SRAM clock in the window, hold buffers 1.98%, skew 0.611 ns,
       but the north head drove ten loads
   * - 8
     - one repeater for each band; no tap on a net at the fanout limit
       (``3966714``)
     - every check below passes

Run 8 is release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - baseline (``8d5a7ce``)
     - release 2.0 (``3966714``)
   * - flat setup, slow, func
     - -0.114 ns
     - +0.079 ns
   * - flat hold, fast, func / shift
     - +0.033 / +0.033 ns
     - +0.094 / +0.028 ns
   * - skew, both levels with the SRAM pins
     - 1.623 ns
     - 0.554 ns
   * - insertion
     - 2.809 ns
     - 2.083 ns
   * - SRAM offsets
     - -0.978 to -0.006 ns
     - -0.463 to -0.319 ns
   * - hold buffers
     - 2.55% (``make measure`` on a rebuild of ``8d5a7ce``)
     - 1.89%
   * - sign-off slack, render_part_167 (setup / hold)
     - -0.118 / +0.092 ns
     - +0.183 / +0.080 ns
   * - sign-off slack, paola_lwr_167 (setup / hold)
     - -0.287 / +0.067 ns
     - +0.141 / +0.015 ns

The tile writer change was proved equal to the old module with the open
synthesis tool's equivalence passes (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``: 590 of 590 cells proven), and a copy with the
accepted-beat case swapped for the idle case failed, before the commit.
That proof was run by hand and is not a make target; the locked testbench
and the equivalence of each netlist to the RTL cover the module since.

Not tried: clocking the tile buffers' read-data registers later, which
would move the tile buffers' read edge (-0.363 ns) towards the banks'
(-0.125 ns), and a register on the trigger input, which no report asked
for.

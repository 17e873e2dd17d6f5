Release 2.1 sign-off
====================

Release 2.1 is release 2.0 with clock gates in the render partition for
power (power plan, PAOLA-LWR power plan): 22 new gates a partition in front
of the intensity pipeline's stage groups, the kernel, the tile word and
subsample registers and four stage groups of each bank. Its layout is the
one of commit ``bdd3e1e``; later commits change only records, documents,
checks, self-tests and make targets around it.

A clean checkout
----------------

A clean clone of ``93dbbc1``, with the locked limits beside it and an empty
home folder, ran one ``make signoff`` in 48 minutes (``/usr/bin/time -v``:
47:37, at most 4.3 GB), and it ended without an error. It rebuilt both
levels byte for byte: the DEF, netlist, GDS and SPEF of ``render_part`` and
``paola_lwr`` and the partition's LEF and three Liberty views have the same
SHA-256 as those of the working copy that the figures of this release were
read from. Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final netlists against the RTL (``equiv-final-LEVEL``)
     - ``EQUIVALENT`` at both levels, with ``scan_en`` held at 0
   * - scan shift, reset from X (``netlist-sim``)
     - 4 chains of the partition (4,312 bits) and 20 at the top (23,338
       bits), no bit lost; no control output unknown for 1,000 cycles
   * - flat timing, setup slow / hold fast, func / shift
     - +0.163 / +0.072 ns and +25.032 / +0.063 ns, PASS in all four runs
   * - clock (``measure-clock``)
     - skew 0.624 ns, insertion 2.175 ns, register mean 2.065 ns, every
       SRAM clock in its window (-0.514 to -0.457 ns)
   * - path classes (``grade-paths``)
     - every class met (doc/release_2_1_classes.rst)
   * - hold buffers, utilization
     - 1.88% (43,469 of 2,316,766 um2); 67.31% partition, 25.97% top
   * - TopMetal2 spacing
     - no TM2.bR violation at the top; the partition has no TopMetal2
   * - grid current density
     - within the LEF's limits; worst 0.23 of the limit at the top and
       0.22 in the partition, both on Metal1
   * - stricter antenna deck on the merged GDS
     - 0 violations
   * - spare check
     - both levels pass; farthest cell from a whole cluster 218.77 um in
       the partition and 222.17 um at the top (reach 250 um)
   * - IR sum (``check-ir-sum``)
     - 0.046% + 0.090% = 0.136% (at most 3%)

A first clean run, of ``1b3a0b4``, passed the same own checks and then
stopped at the partition's current density, whose IR run refused to start
while the drc run with the kit's extra rules was still active; that step now
waits for the other run to end. The release runs below are those of the
clean run of ``93dbbc1``; the runs made on the working copy before it gave
the same figures.

The test command, ``.ci/run`` (``make ci``), passed on a clean clone of
``dc6291a`` in 27.6 minutes, and before on ``9547724`` in 31 minutes while
the top's drc run with the extra rules held one core.

Release runs
------------

``signoff run signoff/render_part_167_lp.toml --release -j 12`` took 606 s
and at most 3.8 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_shot=516 synth_cells=19670 cell_area_um2=5.1193e+05
     wire_length_um=1.6028e+06 power_mw=29.909 period_ns=6 setup_slack_ns=0.22807
     hold_slack_ns=0.039381
   SIGNOFF PASS render_part_167_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/paola_lwr_167_lp.toml --release -j 12`` took 532 s
and at most 4.3 GB:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        12 of 12 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_shot=516 synth_cells=6478 cell_area_um2=2.6906e+05
     wire_length_um=1.8831e+06 power_mw=140.05 period_ns=6 setup_slack_ns=0.17139
     hold_slack_ns=0.062167
   SIGNOFF PASS paola_lwr_167_lp: 31 passed; not applicable: frozen, rebuilt, faults

The goals include the power goals of release 2.1: at most 37.0 mW for the
partition (29.909 mW) and 167.0 mW for one copy (140.05 mW). The lock
check compares the locked testbench too; tb/pending was empty. The
``record`` check compared each run with the rows of ``runs/signoff.csv``
that ``make record-LEVEL`` wrote on the same layout. The mutant survivors
are listed in ``runs/mutants.rst``.

The kit's extra DRC rules
-------------------------

The release runs leave out the kit's extra DRC rules at a level of over
10,000 cells. They ran once on release 2.1's layout, at both levels, as the
``drc`` group of a run without ``--release``:

.. code-block:: text

   $ signoff run signoff/render_part_167_lp.toml --only drc -j 6 --out build/signoff/render_part_167_lp.drc
   PASS  drc          3 of 3 items passed, 842 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

   $ signoff run signoff/paola_lwr_167_lp.toml --only drc -j 8 --out build/signoff/paola_lwr_167_lp.drc
   PASS  drc          3 of 3 items passed, 9563 s
           note: black boxes, not checked inside: render_part (passed in build/signoff/render_part_167_lp/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

Each ran 862 KLayout rules (590 in a release run) and found no marker; the
GDS held every shape and cell of the database. The partition took 14
minutes and 2.1 GB, the top 2 hours 39 minutes and 3.1 GB, almost all of it
in one of the extra rule sets on one core. The top reads the partition as a
black box that passed its own run. Metal density was not checked at either
level; the block has no metal fill, which is left to the chip's fill.

Release 2.1 beside release 2.0
------------------------------

From ``make measure``, ``make grade-paths`` and the release runs on the
layout of ``bdd3e1e``, against runs/release_2_0.rst:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - flat setup, slow corner, func
     - +0.163 ns (playback buffer read)
     - +0.079 ns (tile buffer read)
   * - flat hold, fast corner, func / shift
     - +0.072 / +0.063 ns
     - +0.094 / +0.028 ns
   * - flat setup, slow corner, shift
     - +25.032 ns
     - +25.691 ns
   * - insertion, slow / fast corner
     - 2.175 / 0.962 ns
     - 2.083 ns / not recorded
   * - skew with the SRAM clock pins, slow / fast corner
     - 0.624 / 0.297 ns
     - 0.554 / 0.263 ns
   * - register mean, slow / fast corner
     - 2.065 / 0.894 ns
     - 1.993 / 0.867 ns
   * - SRAM clocks against the mean, slow corner
     - -0.514 to -0.457 ns, all 40 pins
     - -0.463 to -0.319 ns
   * - partition clock pins, slow corner
     - 0.684 to 0.693 ns
     - 0.700 to 0.708 ns
   * - hold buffers
     - 1.88% (43,469 of 2,316,766 um2)
     - 1.89%
   * - utilization, partition / top
     - 67.31% / 25.97%
     - 66.77% / 26.48%
   * - sign-off setup / hold, partition
     - +0.228 / +0.039 ns
     - +0.183 / +0.080 ns
   * - sign-off setup / hold, top
     - +0.171 / +0.062 ns
     - +0.141 / +0.015 ns
   * - static IR drop, partition / top / sum
     - 0.046% / 0.090% / 0.136%
     - 0.103% / 0.093% / 0.196%
   * - grid current density, worst share of the LEF's limit
     - 0.23 (top, Metal1); partition 0.22
     - 0.25 (top, Metal1)
   * - TopMetal2 spacing
     - no violation
     - no violation
   * - stricter antenna deck, top with the partitions
     - 0 violations
     - 0 violations
   * - spare check, farthest cell from a whole cluster
     - 218.77 / 222.17 um, both pass
     - 219.01 / 222.41 um
   * - scan shift of the routed netlists
     - 4 chains (4,312 bits) and 20 chains (23,338 bits), no bit lost
     - the same chains, 4,310 and 23,322 bits
   * - final netlists against the RTL
     - equivalent at both levels
     - equivalent
   * - power, partition / copy
     - 29.91 / 140.05 mW
     - 41.28 / 185.51 mW
   * - energy per shot (516 cycles, 3.096 us)
     - 434 nJ
     - 574 nJ (release 1.2: 585 nJ)
   * - supply current of a copy at 1.2 V, workload
     - 117 mA
     - 155 mA

Every path class of ``make grade-paths`` is met; the table with release 2.0
beside it is doc/release_2_1_classes.rst. The tile buffer read, the
tightest path of release 2.0, has +0.261 ns, and every SRAM read has more
setup slack than on release 2.0.

Power by level, group and unit is in doc/power_breakdown_tables.rst
(release 2.1) and doc/power_breakdown_2_0.rst (release 2.0), and the
summary with the shot-window figures in the power plan.

Own benches
-----------

.. list-table::
   :header-rows: 1

   * - bench
     - result
   * - ``make lockstep``, every run of the locked testbench on the new RTL
       and release 2.0's side by side
     - 9 runs pass, 58,906 to 734,628 core edges each compared with no
       difference, one of them from a random start
   * - ``make lockstep-selftest``
     - the copy with the tile word's gate on ``tile_valid & tile_last``
       fails with 4,413 differences
   * - ``make bank-lockstep``, three seeds of a million cycles
     - pass; 1.89 million edges compared a seed, each forwarding case
       1,244 to 56,587 times
   * - ``make bank-lockstep-selftest``
     - the three broken copies fail
   * - ``make power-estimate-LEVEL`` at the clock tree stage
     - partition 30.17 mW, copy 140.85 mW (sign-off 29.91 and 140.05 mW)

Not run
-------

The metal-only rehearsal (``make metal-trial-LEVEL``) was not repeated on
release 2.1's layout. No sequential proof of the new RTL against release
2.0's was run; the lockstep benches stand in for it. The dynamic drop of the
gates waking was not analysed.

Release 1.0
===========

Release 1.0 is the layout that ``make layout`` builds at commit
``a77790e``, on the outline fixed at RTL freeze. A clean clone built by CI
gave byte-identical DEF and GDS files of both levels. Both levels passed
the sign-off command's release run on that layout:

.. code-block:: sh

   signoff run signoff/render_part.toml --release --out build/signoff/render_part
   signoff run signoff/paola_lwr.toml --release --out build/signoff/paola_lwr

The partition's run was made first, since the top's ``levels`` check asks
for the partition's whole run on the same GDS and RTL.

render_part
-----------

.. code-block:: text

   signoff 1.6d: render_part (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 9 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 71 s
   PASS  slack        42 of 42 items passed, 72 s
   PASS  bench        10 of 10 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  routing      6 of 6 items passed, 210 s
   PASS  lvs          10 of 10 items passed, 292 s
   PASS  rtl          7 of 7 items passed, 302 s
   PASS  drc          3 of 3 items passed, 316 s
   PASS  power        3 of 3 items passed, 347 s
   PASS  ir           2 of 2 items passed, 391 s
   PASS  gatesim      14 of 14 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 498 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS render_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The lines above are a selection; every check of the run passed or had
nothing to judge. Items of note from ``report.json``:

.. code-block:: text

   slack   setup/func/slow_1p08V_125C: 0.93968 ns, u_intensity.square_low[10] to u_intensity.square[32]
   slack   output_setup/func/slow_1p08V_125C: 0.82702 ns, u_tables.cfg_rdata[14] to cfg_rdata[14]
   ir      drop/VDD: 0.098083 % (at most 2), 1.18 mV at clkbuf_leaf_2_clock_band_a
   power   total: 38.54 mW on the run test=workload, mode func, corner typ_1p20V_25C
   routing opens: 0 of 30050 signal nets open; rules: 0 violations; shorts: 0 shorts
   drc     deck: ran 590 KLayout rules

paola_lwr
---------

.. code-block:: text

   signoff 1.6d: paola_lwr (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  crossings    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        48 of 48 items passed, 81 s
   PASS  bench        11 of 11 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  routing      6 of 6 items passed, 194 s
   PASS  gatesim      14 of 14 items passed, 202 s
   PASS  power        4 of 4 items passed, 207 s
   PASS  ir           2 of 2 items passed, 355 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  lvs          11 of 11 items passed, 513 s
   PASS  drc          3 of 3 items passed, 595 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_shot=516 synth_cells=6088 die_area_um2=6.957e+06 core_area_um2=6.0386e+06
            cell_area_um2=2.6693e+05 wire_length_um=1.9352e+06 power_mw=172.47 period_ns=6.666
            setup_slack_ns=0.57025 hold_slack_ns=0.025576 timed_endpoints=11894 exceptions=12
            excepted_endpoints=208 max_delays_ns=96.666
   SIGNOFF PASS paola_lwr: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - render_part
     - paola_lwr
   * - setup slack, worst mode and corner
     - +0.827 ns
     - +0.570 ns
   * - hold and removal slack, worst mode and corner
     - +0.110 ns
     - +0.026 ns
   * - power on the workload, typical corner
     - 38.54 mW
     - 172.47 mW (the partitions' 154.17 mW included)
   * - static drop, worst rail
     - 0.098%
     - 0.072%
   * - cell area
     - 499,480 um2
     - 266,930 um2
   * - die area
     - 1.217 mm2
     - 6.957 mm2 (goal 6,950,000 to 6,960,300 um2)
   * - cycles per shot on the workload
     - 516
     - 516

runs/signoff.csv holds these figures, and the ``record`` check of both
runs found them within 2%. The project's own checks on the same layout
passed: flat timing in both modes at both corners, skew 0.650 ns and
insertion 2.386 ns, hold buffers 1.84%, the IR sum 0.170%, current
density, TopMetal2 spacing, the stricter antenna deck, utilization, the
scan shift and reset simulations, and the equivalence of both final
netlists with the RTL.

What the runs left out
----------------------

The sign-off command's own notes name what it did not judge:

- ``the kit's extra rules were not run: this is a release of over 10,000
  cells`` and ``density was not checked`` (top). The whole run of
  ``make signoff`` did run the extra rules at the top and found no
  violation (below). Metal density is left to the chip's fill.
- ``timed by the project's Liberty views as given, not flat: render_part``.
  ``make flat-timing`` times both levels flat with their own parasitics.
- Four mutants survive the benches (runs/mutants.rst), within the
  command's 85% and 70% bars.
- ``static, with ideal supplies`` over the TopMetal2 straps
  (runs/ir.rst).

How it was run
--------------

The runs were made one at a time, since the machine allows one sign-off
run at once, on the layout built in the working copy's build folder from
the commits named above, on 2026-12-25: the partition's release run at
01:19 UTC and the top's at 01:50 UTC, whose output is quoted above. A
stray ``make check-ir-sum``, which then still had the whole runs as its
prerequisites, made a further whole run of the partition at 02:05 UTC
(``SIGNOFF PASS``) and emptied the top's output folder before it was
stopped. The top's release run was therefore made again at 02:36 UTC on
that partition run, and gave the same checks, figures and verdict
(``SIGNOFF PASS paola_lwr: 31 passed``). ``make check-ir-sum`` on the two
whole runs then printed:

.. code-block:: text

   ir sum: render_part 0.098% + paola_lwr 0.072% = 0.170% (at most 3.0%) PASS

``make signoff`` chains the same steps. A clean checkout of commit
``92e4f05``, with no copy of the locked limits beside it, was later built by
one ``make signoff``. It ended ``SIGNOFF PASS`` at ``render_part`` (28
passed) and at ``paola_lwr`` (30 passed, the lock check not applicable for
want of the locked copy), and gave the figures above to the last digit:
flat setup +0.579 ns, fast-corner hold +0.079 and +0.038 ns, skew 0.650 ns,
insertion 2.386 ns, hold buffers 1.84%, partition utilization 65.67% and an
IR sum of 0.170%. It took 184 minutes, 143 of them in the top's ``drc``
check. Unlike the release run, the whole run ran all 862 rules of the kit's
deck at the top, the extra rules included, and found no violation. Only
metal density was not checked.

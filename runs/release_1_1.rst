Release 1.1
===========

Release 1.1 is the layout that ``make layout`` builds at commit
``025caec``: release 1.0 with spare cell clusters at both levels, and the
clock and antenna fixes that keep every target met with them
(``runs/spare_cells.rst``). The partition's layout is the same byte for byte
as at commit ``2976b22``, the first commit with the spares. Both levels
passed the sign-off command's release run on that layout, with 12 cores
each:

.. code-block:: sh

   signoff run signoff/render_part.toml --release -j 12 --out build/signoff/render_part
   signoff run signoff/paola_lwr.toml --release -j 12 --out build/signoff/paola_lwr

Each level's figures were first written to ``runs/signoff.csv`` by a run of
its own (``--only slack,power,placement,routing,exceptions,constrained
--record``), since a release run compares with the record and may not
write it. The partition's release run came first, because the top's
``levels`` check asks for the partition's whole run on the same GDS and RTL.

render_part
-----------

.. code-block:: text

   signoff 1.6d: render_part (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  slack        42 of 42 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 150 s
   PASS  routing      6 of 6 items passed, 226 s
   PASS  lvs          10 of 10 items passed, 228 s
   PASS  drc          3 of 3 items passed, 248 s
   PASS  power        3 of 3 items passed, 248 s
   PASS  ir           2 of 2 items passed, 302 s
   PASS  gatesim      14 of 14 items passed, 321 s
   PASS  rtl          7 of 7 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS render_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The lines above are a selection; every check of the run passed or had
nothing to judge. The run took 8.5 minutes. Items of note from
``report.json``:

.. code-block:: text

   slack   setup/func/slow_1p08V_125C: 0.84975 ns, g_bank[2].u_bank.u_ram.u_macro/A_DOUT[2] to g_bank[2].u_bank.u_ram.read_data[2]
   slack   output_setup/func/slow_1p08V_125C: 0.80718 ns, u_tables.cfg_rdata[3] to cfg_rdata[3]
   slack   hold/func/fast_1p32V_m40C: 0.10985 ns, g_bank[2].u_bank.write_enable to g_bank[2].u_bank.u_ram.u_macro/B_MEN
   ir      drop/VDD: 0.0585 % (at most 2), 0.702 mV
   power   total: 37.93 mW on the run test=workload, mode func, corner typ_1p20V_25C
   routing opens: 0 of 30483 signal nets open; rules: 0 violations; shorts: 0 shorts
   rtl     3843 of 4048 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles

paola_lwr
---------

.. code-block:: text

   signoff 1.6d: paola_lwr (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  crossings    7 of 7 items passed, 23 s
   PASS  slack        48 of 48 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  clocks       16 of 16 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 152 s
   PASS  power        4 of 4 items passed, 245 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  ir           2 of 2 items passed, 291 s
   PASS  lvs          11 of 11 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  drc          3 of 3 items passed, 500 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_shot=516 synth_cells=6088 die_area_um2=6.957e+06 core_area_um2=6.0386e+06
            cell_area_um2=2.7323e+05 wire_length_um=1.931e+06 power_mw=170.2 period_ns=6.666
            setup_slack_ns=0.56476 hold_slack_ns=0.046876 timed_endpoints=11894 exceptions=12
            excepted_endpoints=208 max_delays_ns=96.666
   SIGNOFF PASS paola_lwr: 31 passed; not applicable: frozen, rebuilt, faults

The run took 8.4 minutes. Items of note:

.. code-block:: text

   slack   setup/func/slow_1p08V_125C: 0.56476 ns, trig_valid to u_playback.dac_shot_ready
   slack   removal/shift/fast_1p32V_m40C: 0.046876 ns, ring_rst_n to u_ring_reset.retimed
   slack   hold/func/fast_1p32V_m40C: 0.065129 ns, u_tile_writer.g_buffer[0].u_ram.read_data[44] to read_data[45]/SCD
   ir      drop/VDD: 0.068167 % (at most 1), 0.818 mV
   power   total: 170.2 mW; each render_part counts with the 37.93 mW of its own run
   antenna nets: 0 nets break an antenna rule
   goals   die_area_um2: 6.957e+06 (6.95e+06 to 6.9603e+06); bench_cycles_per_shot: 516 (at most 544)

The first top release run, on the layout of ``2976b22``, failed the
antenna group on one net (``net7653`` at ``u_part2/tile_data[23]``, ratio
203.13 against 200) and passed every other check; the fix is in
``runs/spare_cells.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - render_part
     - paola_lwr
   * - setup slack, worst mode and corner
     - +0.807 ns
     - +0.565 ns
   * - hold and removal slack, worst mode and corner
     - +0.110 ns
     - +0.047 ns
   * - power on the workload, typical corner
     - 37.93 mW
     - 170.20 mW (the partitions' 151.72 mW included)
   * - static drop, worst rail
     - 0.059%
     - 0.068%
   * - cell area
     - 505,980 um2 (441 spare cells included)
     - 273,230 um2 (483 spare cells included)
   * - die area
     - 1.217 mm2
     - 6.957 mm2
   * - cycles per shot on the workload
     - 516
     - 516

runs/signoff.csv holds these figures, and the ``record`` check of both
release runs found them within 2%. ``make check-ir-sum`` on the two runs:

.. code-block:: text

   ir sum: render_part 0.058% + paola_lwr 0.068% = 0.127% (at most 3.0%) PASS

The project's own checks on the same layout are listed with their figures
in ``runs/spare_cells.rst``; every one passed.

Hand-off
--------

``make handoff`` rebuilt ``build/handoff/`` from this layout and these
runs. It holds 55 files, each listed in its README.txt with the target that
wrote it. The integration notes (PAOLA-LWR integration, section
"Spare cells") name the spares: 107 clusters, the prefix ``spare_``, the mix,
where they stand, and how the chip's own flow must keep them.

What the runs left out
----------------------

- ``the kit's extra rules were not run: this is a release of over 10,000
  cells`` and ``density was not checked`` (top). Metal density is left to
  the chip's fill.
- ``timed by the project's Liberty views as given, not flat: render_part``.
  ``make flat-timing`` times both levels flat with their own parasitics.
- ``not a full proof: 205 of 13523 compare points rest on 20000 random
  cycles`` (partition ``rtl``): the multiplier and reciprocal registers of
  ``u_intensity``. The command's ``equiv`` check proves the final netlist
  equal to the synthesized one, and ``make equiv-final-render_part`` proves
  it equal to the RTL.
- Four mutants survive the benches (runs/mutants.rst), within the command's
  85% and 70% bars.
- ``static, with ideal supplies`` over the TopMetal2 straps
  (runs/ir.rst).

A clean checkout
----------------

A clean clone of commit ``23e9061``, with the locked limits beside it, was
built by one ``make signoff`` in 223 minutes. It rebuilt the DEF, netlist and
GDS files of both levels byte for byte, and every own check passed: both
final netlists proved equal to the RTL, the scan shift and reset
simulations, ``make measure`` (skew 0.603 ns, hold buffers 1.91%), TopMetal2
spacing, current density (worst 0.17 of the limit, top Metal1), the stricter
antenna deck (0 violations) and the spare check of both levels.

.. code-block:: text

   SIGNOFF PASS render_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 10567 s
           deck: ran 862 KLayout rules
           note: density was not checked
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 2.7323e+05, recorded as 2.6693e+05 (within 5.34e+03)
   SIGNOFF FAIL paola_lwr (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The whole run ran all 862 rules of the kit's deck at the top, the extra rules
included, in 176 minutes, and found no violation. The one failure is the
record: ``23e9061`` still held the figures of release 1.0 in
``runs/signoff.csv``, since the figures of release 1.1 were committed after
it (``36431b6``), and the top's cell area grew by the spares and repair
cells 2.4% past the recorded one. The release runs, which read the
committed record, passed the same check on the same layout. ``make
signoff`` stopped there, so ``make check-ir-sum`` did not run in it.

A clean clone of commit ``40f5c45``, which holds release 1.1's record, with
the locked limits beside it and an empty home folder, was then built by one
``make signoff`` in 195 minutes (12 cores for each sign-off run), and it
ended without an error. It rebuilt the DEF, netlist, GDS and SPEF files of
both levels byte for byte (SHA-256 equal to the working copy's), and every
own check passed: both final netlists ``EQUIVALENT`` to the RTL, the scan
shift and reset simulations, flat timing (setup +0.565 ns slow, hold
+0.077 / +0.049 ns fast in func / shift), the clock (skew 0.603 ns,
insertion 2.354 ns, worst SRAM offset -0.509 ns), utilization 66.53% /
26.37%, TopMetal2 spacing, current density, the stricter antenna deck
(0 violations) and the spare check of both levels. Both levels signed off:

.. code-block:: text

   SIGNOFF PASS render_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 9088 s
           deck: ran 862 KLayout rules
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paola_lwr: 31 passed; not applicable: frozen, rebuilt, faults
   ir sum: render_part 0.058% + paola_lwr 0.068% = 0.127% (at most 3.0%) PASS

The top's DRC ran all 862 rules of the kit's deck, the extra rules
included, in 151 minutes and found no violation; metal density was not
checked. The commits after ``40f5c45`` add the metal-only rehearsal
(``runs/metal_trial.rst``), whose stage starts from the finished layout and
changes nothing that ``make layout`` builds.

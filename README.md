# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per sample of the 600 MS/s DAC, 0.25 m each) and plays the waveform
to the DAC interface exactly 10 cycles after the shot's trigger. It is built
in IHP SG13G2 at 150 MHz as a top level, `paola_lwr`, with four copies of one
hardened render partition, `render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

Both levels go from RTL to GDS with scan chains, clock trees and routing,
and both pass the whole sign-off run (`SIGNOFF PASS` for `render_part` and
for `paola_lwr`, runs/first_full_pass.rst). One target of the project's own
measurements is still missed, the clock skew across both levels; it stands
in signoff/pending, and what else is open is listed below.

**RTL freeze** is declared on the RTL of this commit. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets against results

Figures come from the layout that `make layout` builds on the commit that
adds runs/first_full_pass.rst (`1456241`), measured by `make measure` and the
sign-off runs recorded there, unless a row names another source.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | bench run `workload` (`FIGURE cycles_per_shot`) |
| core clock, setup, flat, slow corner, func | slack >= 0 at 6.666 ns | +0.573 ns (+0.706 ns across a partition boundary) | `make flat-timing` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.059 ns / +0.050 ns | `make flat-timing` |
| render_part sign-off, every check | SIGNOFF PASS | PASS, setup +0.566 ns, hold +0.066 ns | `signoff run signoff/render_part.toml` |
| paola_lwr sign-off, every check | SIGNOFF PASS | PASS, setup +0.567 ns, hold +0.043 ns, 172.7 mW | `signoff run signoff/paola_lwr.toml` |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.461 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | **0.868 ns** (open) | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | 1.488 ns at each; pins within 11 ps | `make measure-clock` |
| hold buffers | under 2% of the cell area | 1.65% | `make measure-hold-area` |
| static IR drop, partition and top shares | at most 2.0% and 1.0% | passes at both levels | sign-off group `ir` |
| grid current density | within the LEF's DC limits | worst 0.30 of the limit (render_part, Metal1); top 0.15, without the partitions' current | `make check-current-density-LEVEL` |
| TopMetal2 spacing (TM2.bR) | no violation | none | `make check-tm2-LEVEL` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | `make check-antenna-strict-paola_lwr` |
| partition utilization | 66% | 67.1% routed (cell area over core less macros and halos) | `make measure-utilization` |
| coverage, lines and branches | 90% at both levels | passes | sign-off group `coverage` |
| die | 1.5:1 within 7 mm2 | 3,230.40 x 2,037.42 um, 6.58 mm2, 1.59:1 | doc/floorplan.rst |

## Outline at RTL freeze

The partition keeps its width of 785.28 um, set by the banks and the
corridor. At 66% of the core less macros and halos, the routed cell area of
502,264 um2 needs 761,000 um2, which four more rows give: 785.28 x 1,549.80
um. The top's width is set by four partitions and their 25 um channels,
3,230.40 um. A 1.5:1 die is then 3,230.40 x 2,153.60 um (6.957 mm2). The
partitions and the macro rows take 1,549.80 + 2 x 118 um of that height,
so the two bands grow by about 100 um between them. The outline is stated
here and built in the next pass; the layout of this commit still uses the
placement outline.

## What is closed and what is open

Closed:
- The specification, the interface document and the review table in doc/;
  the bit-accurate reference model and the self-checking testbench, seven
  runs, all passing; mutants and coverage at both levels.
- Full-size RTL, frozen. The synthesized and the final netlists of both
  levels are proved equal to the RTL.
- Scan: four chains in each partition, three core and one ring chain at the
  top, 20 chains at the subsystem ports. The shift simulation of the routed
  netlists loses no bit, and the reset simulation from X leaves no control
  output unknown.
- Clock trees to the clock plan, routing and GDS at both levels, the
  partition's abstract and its timing views (one session a corner), and
  flat timing met across both levels in both modes at both corners.
- Both levels pass every sign-off check, DRC and LVS included (the top's
  DRC takes 76 minutes).

Open:
- Skew is 0.868 ns against 0.7 ns (signoff/pending): the top's registers
  spread 0.49 ns and one top SRAM clock arrives 0.54 ns early.
- The top's tile-read registers do not share a clock branch with their
  partition, as the plan wanted; hold across the boundary is met without it.
- No antenna diodes stand at the partitions' edges at the top. The kit's
  antenna deck, run with the diode credit for drivers taken out
  (`make check-antenna-strict-paola_lwr`), finds no violation in the top's
  GDS, so none were added.
- The top's IR run counts no power inside the partitions.
- Four mutant survivors cannot be reached inside the interface contract
  (runs/mutants.rst); the top's bench took 40.7 s on a loaded machine, over
  the 40 s target.
- The outline above is to be built, and the die is 1.59:1 until then.
- The partition's west corridor ends global route with 45 gcell edges over
  their free tracks; the detailed route closes it with no marker, but the
  corridor stays the partition's tightest place.

## Using the repository

The sign-off command `signoff` (installed on the build machine) judges each
level; its configurations are signoff/paola_lwr.toml and
signoff/render_part.toml, which include the locked limits. The tools that the
make includes call, and their versions, are listed in tools/README.rst.

The test command, which CI runs from `.ci/run`, is

    make ci

It synthesizes both levels and proves each netlist equal to its RTL, places
both levels and runs the floorplan check (with its self-test on a bad
input) and the early sign-off of each level, runs the two-copy ring test and
`signoff run --only lock,design,bench,mutants` at both levels, then takes
both levels through detailed routing to GDS and runs
`signoff run --only constrained,exceptions,macros,grid,routing,slack` on
each (listed misses in signoff/pending leave a check open, any other fails
it), proves each final netlist equal to the RTL, runs the scan shift and
reset simulations of the routed netlists, the project's own measurements and
the TopMetal2 check, and each of their self-tests.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the whole sign-off command at each level, the partition first, with the
project's own checks.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, render_part, the top |
| tb/ | reference model, testbench, netlist benches (tb/netlist) |
| tests/ | the two-copy ring test |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, review, floorplan |
| runs/ | run table and run records |
| tools/ | make includes and scripts that name the tools |

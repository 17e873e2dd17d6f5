# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per sample of the 600 MS/s DAC, 0.25 m each) and plays the waveform
to the DAC interface exactly 10 cycles after the shot's trigger. It is built
in IHP SG13G2 at 150 MHz as a top level, `paola_lwr`, with four copies of one
hardened render partition, `render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

**Release 1.1** is the layout that `make layout` builds at commit
`025caec`. It is release 1.0 with 107 clusters of spare cells for
metal-only fixes (21 in each partition, 23 at the top) and the clock-tree
fixes that keep every target met with them. Both levels pass the sign-off
command's release run (`SIGNOFF PASS` for `render_part` and for
`paola_lwr`, runs/release_1_1.rst), and every check that the project writes
passes on the same layout. One `make signoff` from a clean clone of
`40f5c45` rebuilt that layout byte for byte and ended `SIGNOFF PASS` at both
levels, with every own check and the IR sum passed, in 195 minutes. The RTL has been frozen since commit `498414d`
and has not changed.

## Releases

| release | layout built at | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | `a77790e` | the outline fixed at RTL freeze, skew and IR closed, ECO stage, hand-off views | runs/release_1_0.rst |
| 1.1 | `025caec` | spare cell clusters at both levels (runs/spare_cells.rst); partition front-end clock chain, SRAM clock window and taps, top tree without weak buffers, reset delay cell, antenna check of the routed ECO by the open tool | runs/release_1_1.rst |

A release is rebuilt from its commit: `git checkout COMMIT` followed by
`make layout` (or `make signoff`, which also runs every check) gives the
released DEF and GDS, since the flow repeats exactly at its pinned thread
counts. Release 1.0 therefore stays buildable from `a77790e`, and its
layout carries no spare cells.

## Targets against results

Every figure comes from the layout that `make layout` builds at commit
`025caec` (release 1.1). Later commits change documents, records, make
targets, checks and comments, and rebuild the same layout byte for byte
(clean clones of `23e9061` and `40f5c45` gave DEF, netlist, GDS and SPEF
files of both levels identical to the working copy's). The sign-off rows
are the `--release` runs recorded in runs/release_1_1.rst; the others come from `make measure` and the
project's checks on that layout. runs/spare_cells.rst gives each figure
against release 1.0.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | bench run `workload` (`FIGURE cycles_per_shot`) |
| core clock, setup, flat, slow corner, func | slack >= 0 at 6.666 ns | +0.565 ns (+1.050 ns across a partition boundary) | `make flat-timing` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.077 ns / +0.049 ns (estimates, see below) | `make flat-timing` |
| render_part sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.807 ns, hold +0.110 ns, 37.93 mW | `signoff run signoff/render_part.toml --release` |
| paola_lwr sign-off, every check and goal | SIGNOFF PASS | PASS (release), setup +0.565 ns, hold +0.047 ns, 170.20 mW, die area goal met | `signoff run signoff/paola_lwr.toml --release` |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.354 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | 0.603 ns (fast corner 0.297 ns, an estimate) | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | 1.604 ns at each; pins within 15 ps | `make measure-clock` |
| SRAM clock pins | within -0.55 to -0.30 ns of the register mean (aim -0.40 ns) | -0.509 to -0.382 ns, all 40 | `make measure-clock`, doc/clock_plan.rst |
| hold buffers | under 2% of the cell area | 1.91% | `make measure-hold-area` |
| static IR drop, partition / top / sum | at most 2.0% / 1.0% / 3% | 0.059% / 0.068% / 0.127%, each partition drawing its 37.93 mW | sign-off group `ir`, `make check-ir-sum` |
| grid current density | within the LEF's DC limits | worst 0.17 of the limit (top, Metal1), partitions' current included | `make check-current-density-LEVEL` |
| TopMetal2 spacing (TM2.bR) | no violation | none | `make check-tm2-LEVEL` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | `make check-antenna-strict-paola_lwr` |
| spare clusters | every stretch of rows, every cell within 250 um, inputs tied, outputs open | 21 and 23 clusters; farthest cell 219.4 and 222.2 um | `make check-spares-LEVEL` |
| partition utilization | 66% | 66.5% routed with the spares, 65.8% without (cell area over core less macros and halos) | `make measure-utilization` |
| partition corridor | no global-route overflow before detailed routing | every gcell edge within its free tracks | route stage, runs/spare_cells.rst |
| die | 1.5:1 within 7 mm2 | 3,230.40 x 2,153.60 um, 6.957 mm2, 1.5:1 | doc/floorplan.rst, sign-off goal on `die_area_um2` |

The fast corner reads the SRAMs' Liberty at -55 C against the cells' -40 C,
so every fast-corner figure is an estimate.

## What is closed and what is open

Closed:
- The specification, the interface document, the clock plan, the floorplan,
  the integration notes and the review table in doc/; the bit-accurate
  reference model and the self-checking testbench; mutants and coverage at
  both levels.
- Full-size RTL, frozen. The synthesized and the final netlists of both
  levels are proved equal to the RTL, spare cells included.
- The outline fixed at RTL freeze (runs/outline_freeze.rst), the
  partition's corridor without global-route overflow (runs/corridor.rst),
  the skew across both levels under 0.7 ns (runs/clock_skew.rst,
  runs/spare_cells.rst), the top's IR with the partitions' current
  (runs/ir.rst), the other violations of the new outline
  (runs/other_violations.rst) and a scripted ECO stage on the routed
  database of each level (runs/eco.rst).
- Spare cells for metal-only fixes at both levels, placed by query, fixed,
  tied and checked (runs/spare_cells.rst, specification chapter "Spare
  cells").
- Every SRAM clock inside the window that the SRAMs' timing allows
  (doc/clock_plan.rst).
- Scan: four chains in each partition, three core and one ring chain at the
  top, 20 chains at the subsystem ports. The shift simulation of the routed
  netlists loses no bit, and the reset simulation from X leaves no control
  output unknown.
- The hand-off views (`make handoff`) and the integration notes.
- `make signoff` from a clean clone of `40f5c45` with the locked limits
  beside it: `SIGNOFF PASS` at `render_part` (29 passed) and `paola_lwr`
  (31 passed, DRC with all 862 rules of the kit's deck), every own check
  and the IR sum (0.127%) passed (runs/release_1_1.rst).
- A base-layer comparison of two GDS files (`make check-base-layers`) and a
  rehearsal of a metal-only change at both levels (runs/metal_trial.rst).

Open:
- No functional metal-only change has yet been made with the spare cells.
  The procedure in the specification's section "Metal-only changes" has
  been rehearsed at both levels with a spare buffer and a spare flop and no
  change of function, on the register farthest from its nearest cluster
  (runs/metal_trial.rst): base layers unchanged, netlists equivalent,
  router clean. Most clock leaves already feed the library's limit of 8
  clock pins, so each new flop took a spare buffer as its own leaf driver.
  Hold at the fast corner and the sign-off command's `frozen` check on
  such a change have not been tried.
- The top's tile-read registers do not share a clock branch with their
  partition, as the plan had it; flat timing meets hold on those paths with
  0.286 ns at the fast corner (doc/clock_plan.rst).
- Four mutant survivors cannot be reached inside the interface contract
  (runs/mutants.rst).
- The IR analysis feeds the top at every TopMetal2 strap as an ideal
  supply, so the straps' own drop depends on the chip's feed points
  (runs/ir.rst).
- The release run does not run the kit's extra rules or the metal density
  at the top. The whole run of `make signoff` runs the extra rules and found
  no violation on release 1.0 and on release 1.1. Density is left to the
  chip's fill.

## Using the repository

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of the repository. Its
configurations are signoff/paola_lwr.toml and signoff/render_part.toml,
which include the locked limits, and signoff/pending lists accepted misses
(it is empty). Only `SIGNOFF PASS` counts as signed off. The tools that the
make includes call, their versions and the step that each runs are listed
in tools/README.rst.

The test command, which CI runs from `.ci/run`, is

    make ci

It synthesizes both levels and proves each netlist equal to its RTL, places
both levels and runs the floorplan check (with its self-test on a bad
input) and the early sign-off of each level, runs the two-copy ring test and
`signoff run --only lock,design,bench,mutants` at both levels, then takes
both levels through routing and the ECO stage to GDS and runs
`signoff run --only constrained,exceptions,macros,grid,routing,slack` on
each, proves each final netlist equal to the RTL, runs the scan shift and
reset simulations of the routed netlists, the project's own measurements,
the TopMetal2 check and the spare check, rehearses a metal-only change at
both levels (base layers compared with the released GDS, the changed
netlists proved equal to the RTL), and runs the self-tests of every check
that the project writes.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS, the partition's views between them |
| `make measure` | flat timing of both levels in both modes at both corners, clock, hold-buffer and utilization figures |
| `make signoff` | everything from a clean checkout: layout, equivalence of the final netlists, netlist simulations, measurements, TopMetal2, current density, the stricter antenna deck, the spare check, the whole sign-off command at each level (the partition first, 12 cores each) and the IR sum; about three hours, most of it the top's DRC |
| `make handoff` | the views for chip integration in build/handoff/ (doc/integration.rst) |
| `make clock-plan-tables` | the SRAM arrival tables of the clock plan, from flat timing |
| `make pin-table` | the top's pin table for the integration notes, from the routed DEF |
| `make check-spares-LEVEL`, `make spare-maps` | the spare check of a routed level, and the pictures of its clusters |
| `make check-base-layers OLD=a.gds NEW=b.gds` | compares two GDS files of one level on every layer but Metal1 to TopMetal1 and their vias, as a metal-only change must leave them |
| `make metal-trial-LEVEL`, `make equiv-metal-trial-LEVEL` | the rehearsal of a metal-only change at a level (a spare buffer and a spare flop joined in metal; runs/metal_trial.rst) and the equivalence of its netlist |
| `make -s run-row RUN=name NOTES="text"` | one row of the run table runs/runs.csv for the layouts in build/, read from the outputs of `make measure` (flat timing, clock skew and worst SRAM clock offset, hold buffers, utilization). New rows of the table are made this way. |

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, render_part, the top |
| tb/ | reference model, testbench, netlist benches (tb/netlist) |
| tests/ | the two-copy ring test, and inputs that the project's self-tests read (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, clock plan, floorplan, integration notes, review |
| runs/ | run table, sign-off figures and run records |
| tools/ | make includes and scripts that name the tools |

# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per sample of the 600 MS/s DAC, 0.25 m each) and plays the waveform
to the DAC interface exactly 10 cycles after the shot's trigger. It is built
in IHP SG13G2 at 150 MHz as a top level, `paola_lwr`, with four copies of one
hardened render partition, `render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

**Release 1.2** is release 1.1 with one metal-only change: STATUS bit 3,
CLIPPED, which tells the host that a rendered waveform reached the DAC's
full scale (doc/interface.rst, STATUS.CLIPPED). It is built from 27 of the
top's spare cells and new wiring by a scripted stage on release 1.1's
routed top (`make release-1.2`, runs/clip_status_eco.rst); no cell is
added, removed, resized or moved, the base layers of the two GDS files are
the same, and the partitions are those of release 1.1. The frozen RTL and
layout scripts are unchanged, so `make layout` still builds release 1.1
byte for byte; the RTL, model and testbench change is the patch in eco/,
which make applies to a copy. The changed top is proved equal to the
patched RTL, passes every check that the project writes, and is signed
off: one `make signoff` from a clean clone of `85b2ef8` rebuilt both
releases byte for byte and ended `SIGNOFF PASS` at `render_part`,
`paola_lwr` and `paola_lwr-eco1`, with every own check and both IR sums
passed, in 208 minutes (runs/release_1_2.rst).

**Release 1.1** is the layout that `make layout` builds at commit
`025caec`: release 1.0 with 107 clusters of spare cells (21 in each
partition, 23 at the top) and the clock-tree fixes that keep every target
met with them. Both levels pass the sign-off command's release run
(runs/release_1_1.rst), and one `make signoff` from a clean clone of
`40f5c45` rebuilt it byte for byte and ended `SIGNOFF PASS` at both levels.
The RTL has been frozen since commit `498414d` and has not changed.

## Releases

| release | layout built at | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | `a77790e` | the outline fixed at RTL freeze, skew and IR closed, ECO stage, hand-off views | runs/release_1_0.rst |
| 1.1 | `025caec` | spare cell clusters at both levels (runs/spare_cells.rst); partition front-end clock chain, SRAM clock window and taps, top tree without weak buffers, reset delay cell, antenna check of the routed ECO by the open tool | runs/release_1_1.rst |
| 1.2 | `bd2a966` (`make release-1.2`) | STATUS.CLIPPED in metal only on release 1.1's top, 27 spares (runs/clip_status_eco.rst); partitions unchanged | runs/release_1_2.rst |

A release is rebuilt from its commit: `git checkout COMMIT` followed by
`make layout` (release 1.2: `make release-1.2`), or `make signoff`, which
also runs every check, gives the released DEF and GDS, since the flow
repeats exactly at its pinned thread counts. Releases 1.0 and 1.1 stay
buildable from `a77790e` and `025caec`, and release 1.1 also from every
later commit, since release 1.2 is built beside it.

## Targets against results

The release 1.2 column comes from the layout that `make release-1.2` builds
at commit `bd2a966` (release 1.1's partitions and top, and the change on
the top), from `make measure-eco1`, `make eco1-paths` and the release 1.2
checks (runs/clip_status_eco.rst), and from the sign-off runs of
runs/release_1_2.rst; the clean `make signoff` of `85b2ef8` rebuilt that
layout byte for byte and gave the same figures. The release 1.1 column is that of runs/release_1_1.rst
(layout of `025caec`, rebuilt byte for byte by clean clones of `23e9061`
and `40f5c45`).

| target | limit | release 1.2 | release 1.1 | source |
|---|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | 516 | bench run `workload` (`FIGURE cycles_per_shot`) |
| core clock, setup, flat, slow corner, func | slack >= 0 at 6.666 ns | +0.434 ns, the new flop's clip path (+1.047 ns across a partition boundary) | +0.565 ns (+1.050 ns) | `make flat-timing`, `make measure-eco1` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.077 ns / +0.049 ns (estimates, see below) | the same | same |
| render_part sign-off, every check | SIGNOFF PASS | the partition of release 1.1, unchanged | PASS (release), setup +0.807 ns, hold +0.110 ns, 37.93 mW | `signoff run signoff/render_part.toml --release` |
| top sign-off, every check and goal | SIGNOFF PASS | PASS (release, `paola_lwr-eco1`), setup +0.284 ns, hold +0.047 ns, 170.21 mW, frozen: 0 cells added, removed, resized or moved | PASS (release), setup +0.565 ns, hold +0.047 ns, 170.20 mW | `signoff run signoff/paola_lwr_eco1.toml --release` (1.2), `signoff/paola_lwr.toml` (1.1) |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.354 ns, the new flop at 2.159 ns | 2.354 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | 0.603 ns (fast corner 0.298 ns, an estimate) | 0.603 ns (0.297 ns) | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | 1.604 ns at each; pins within 15 ps | the same | `make measure-clock` |
| SRAM clock pins | within -0.55 to -0.30 ns of the register mean (aim -0.40 ns) | -0.509 to -0.382 ns, all 40 | the same | `make measure-clock`, doc/clock_plan.rst |
| hold buffers | under 2% of the cell area | 1.91% | 1.91% | `make measure-hold-area` |
| static IR drop, partition / top / sum | at most 2.0% / 1.0% / 3% | 0.059% / 0.068% / 0.127% | 0.059% / 0.068% / 0.127% | sign-off group `ir`, `make check-ir-sum` |
| grid current density | within the LEF's DC limits | worst 0.17 of the limit (top, Metal1) | 0.17 | `make check-current-density-eco1` |
| TopMetal2 spacing (TM2.bR) | no violation | none | none | `make check-tm2-eco1` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | none | `make check-antenna-strict-eco1` |
| router DRC | no violation | none on the 69 rerouted nets; sign-off `routing` passes | none | `make check-eco1-route` |
| base layers against release 1.1 | no difference | none on the 14 kept layers with shapes | | `make check-base-layers-eco1` |
| spare clusters | every stretch of rows, every cell within 250 um, inputs tied, outputs open (release 1.1) | 27 spares used, connected; 456 tied and open; 15 of 23 top clusters whole, farthest cell from one 593.1 um | 21 and 23 clusters; farthest cell 219.4 and 222.2 um | `make check-spares-eco1`, `make check-spares-LEVEL` |
| partition utilization | 66% | 66.5% routed with the spares | the same | `make measure-utilization` |
| partition corridor | no global-route overflow before detailed routing | unchanged | every gcell edge within its free tracks | route stage, runs/spare_cells.rst |
| die | 1.5:1 within 7 mm2 | 3,230.40 x 2,153.60 um, 6.957 mm2, 1.5:1 | the same | doc/floorplan.rst, sign-off goal on `die_area_um2` |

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
- Release 1.2, STATUS.CLIPPED in metal only: specified in doc/ and reviewed
  (doc/design_review.rst, C-1 to C-10), the patch in eco/ with its bench
  run `clip`, the ECO stage on release 1.1's top (27 spares, 69 nets
  rerouted), the changed netlist proved equal to the patched RTL, base
  layers unchanged, the frozen check with 0 cells added, removed, resized
  or moved, every target met (runs/clip_status_eco.rst) and the hand-off
  views of release 1.2 (`make handoff`).
- F-11: the fall of the IR figures from release 1.0 to 1.1 is explained;
  both releases' figures are right (runs/spare_cells.rst).
- `make signoff` from a clean clone of `85b2ef8`: `SIGNOFF PASS` at
  `render_part` (29 passed), `paola_lwr` (31) and `paola_lwr-eco1` (32,
  frozen and goals included), the two tops side by side with the kit's
  extra DRC rules, every own check of both releases and both IR sums
  (0.127%) passed (runs/release_1_2.rst).

Open:
- Release 1.2's scan patterns must treat the CLIPPED flop, which is on no
  chain, as unknown and mask `read_data[3]`; no patterns are made here.
  The block has no revision field, so software learns release 1.2 from
  the chip (doc/integration.rst).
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
  no violation on releases 1.0, 1.1 and 1.2. Density is left to the chip's
  fill.

## Using the repository

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of the repository. Its
configurations are signoff/render_part.toml, signoff/paola_lwr.toml
(release 1.1's top) and signoff/paola_lwr_eco1.toml (release 1.2's top,
with its frozen table), which include the locked limits, and signoff/pending lists accepted misses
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
the TopMetal2 check and the spare check. It then builds release 1.2 (the
patched RTL's synthesis, the ECO stage on the top), proves the changed top
equal to the patched RTL, runs `signoff run --only
lock,design,bench,mutants` and the layout groups with `frozen` on
`paola_lwr-eco1`, compares the base layers with release 1.1, checks the
router's markers and the used spares, and runs the netlist simulations of
the changed top, and it runs the self-tests of every check that the project
writes. The rehearsal of runs/metal_trial.rst left CI with release 1.2,
which covers it with a real change; `make metal-trial-LEVEL` still runs it.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS, the partition's views between them |
| `make measure` | flat timing of both levels in both modes at both corners, clock, hold-buffer and utilization figures |
| `make release-1.2` | release 1.1's layout, then release 1.2's top by the ECO stage (build/eco1/final) and the synthesis of the patched RTL |
| `make signoff` | everything from a clean checkout: both releases' layouts, equivalence of the final netlists, netlist simulations, measurements, TopMetal2, current density, the stricter antenna deck, the spare checks, release 1.2's base layers and new paths, the whole sign-off command on render_part (12 cores) and then on both tops side by side (7 cores each), and the IR sums; 208 minutes, most of it the tops' DRC |
| `make handoff` | the views for chip integration in build/handoff/ (doc/integration.rst) |
| `make clock-plan-tables` | the SRAM arrival tables of the clock plan, from flat timing |
| `make pin-table` | the top's pin table for the integration notes, from the routed DEF |
| `make check-spares-LEVEL`, `make spare-maps` | the spare check of a routed level, and the pictures of its clusters |
| `make check-base-layers OLD=a.gds NEW=b.gds` | compares two GDS files of one level on every layer but Metal1 to TopMetal1 and their vias, as a metal-only change must leave them |
| `make measure-eco1`, `make eco1-paths`, `make equiv-eco1`, `make check-base-layers-eco1`, `make check-spares-eco1` | release 1.2's measurements, its new paths against release 1.1, its proof, base layers and spares (runs/clip_status_eco.rst) |
| `make metal-trial-LEVEL`, `make equiv-metal-trial-LEVEL` | the rehearsal of a metal-only change at a level (a spare buffer and a spare flop joined in metal; runs/metal_trial.rst) and the equivalence of its netlist |
| `make -s run-row RUN=name NOTES="text"` | one row of the run table runs/runs.csv for the layouts in build/, read from the outputs of `make measure` (flat timing, clock skew and worst SRAM clock offset, hold buffers, utilization). New rows of the table are made this way. |

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, render_part, the top |
| tb/ | reference model, testbench, netlist benches (tb/netlist) |
| eco/ | the patch of release 1.2 to the RTL, model and testbench, applied to a copy in build/eco1/src |
| tests/ | the two-copy ring test, and inputs that the project's self-tests read (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, clock plan, floorplan, integration notes, review |
| runs/ | run table, sign-off figures and run records |
| tools/ | make includes and scripts that name the tools |

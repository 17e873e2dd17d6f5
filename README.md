# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per DAC sample) and plays the waveform to the DAC interface exactly
10 cycles after the shot's trigger. It is built in IHP SG13G2 as a top
level, `paola_lwr`, with four copies of one hardened render partition,
`render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

**Release 2.1** is the 166.7 MHz speed grade of release 2.0 with clock
gates in the render partitions, for a power budget of 167 mW per copy and
37 mW per partition on the workload (doc/power_plan.rst): 22 new gates a
partition in front of the render pipeline and the banks' stage registers,
the function of release 1.2 bit for bit at the ports, and every other
target of release 2.0 held. `make layout` builds it.
It is signed off: one `make signoff` from a clean clone of `93dbbc1`
rebuilt the layout of `bdd3e1e` byte for byte, passed every own check and
ended `SIGNOFF PASS` at `render_part_167_lp` (30 passed, 29.91 mW against
the goal of 37.0 mW) and `paola_lwr_167_lp` (31 passed, 140.05 mW against
167.0 mW) in 48 minutes, and the kit's extra DRC rules found nothing at
either level.
The figures below come from that run and from `make measure` and
`make grade-paths` on the same layout (runs/release_2_1.rst).

## Releases

| release | grade | layout built at | what changed | sign-off runs |
|---|---|---|---|---|
| 1.0 | 150 MHz | `a77790e` | the outline fixed at RTL freeze, skew and IR closed, ECO stage, hand-off views | runs/release_1_0.rst |
| 1.1 | 150 MHz | `025caec` | spare cell clusters at both levels (runs/spare_cells.rst), SRAM clock window and taps, reset delay cell, antenna check of the routed ECO | runs/release_1_1.rst |
| 1.2 | 150 MHz | `bd2a966` | STATUS.CLIPPED in metal only on release 1.1's top, 27 spares (runs/clip_status_eco.rst) | runs/release_1_2.rst |
| 2.0 | 166.7 MHz | `3966714` | 6.0 ns core clock; STATUS.CLIPPED in the RTL; scene-feed ready logic; SRAM clocks fed from region roots and heads (partition) and from one repeater at each band's head (top); ECO stage routes nets that the repair left without wires (runs/speed_grade.rst) | runs/release_2_0.rst |
| 2.1 | 166.7 MHz | `bdd3e1e` | clock gates on the partition's intensity pipeline, kernel, tile word, subsample and bank stage registers (doc/power_plan.rst); a clock port over the fanout limit gets a buffer; the typ Liberty view carries the block's power | runs/release_2_1.rst |

A release is rebuilt from its commit, since the flow repeats exactly at its
pinned thread counts:

| release | commands |
|---|---|
| 1.0 | `git checkout a77790e && make layout` (or `make signoff`) |
| 1.1 | `git checkout 025caec && make layout` (or `make signoff`) |
| 1.2 | `git checkout bd2a966 && make release-1.2` (or `make signoff`, which also builds release 1.1) |
| 2.0 | `git checkout d66a68d && make layout` (or `make signoff`) |
| 2.1 | `make layout` (or `make signoff`) on this branch |

## Targets against results

The release 2.1 column is that of the layout built at `bdd3e1e`, from
`make measure`, `make grade-paths` and the release runs of the sign-off
command; the release 2.0 column is that of runs/release_2_0.rst.

| target | limit | release 2.1 | release 2.0 | source |
|---|---|---|---|---|
| power of a partition on the workload, typical corner | at most 37.0 mW | 29.91 mW | 41.28 mW | sign-off `power`, goal `power_mw` |
| power of a copy on the workload, partitions included | at most 167.0 mW | 140.05 mW (about 117 mA at 1.2 V) | 185.51 mW | sign-off `power`, goal `power_mw` |
| energy per shot on the workload (516 cycles, 3.096 us) | | 434 nJ | 574 nJ (release 1.2: 585 nJ) | sign-off `power`, bench |
| partition power by group: register clock pins / tree buffers / SRAMs | | 4.57 / 4.15 / 17.29 mW | 13.10 / 6.96 / 17.29 mW | `make power-breakdown` |
| throughput, sustained workload | at most 544 cycles per shot | 516 | 516 | bench run `workload` |
| core clock, setup, flat, slow corner, func | slack >= 0 at 6.0 ns | +0.163 ns (playback buffer read) | +0.079 ns (tile buffer read) | `make flat-timing` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.072 ns / +0.063 ns (estimates) | +0.094 ns / +0.028 ns | same |
| render_part sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.228 ns, hold +0.039 ns | PASS, setup +0.183 ns, hold +0.080 ns | `signoff run signoff/render_part_167_lp.toml --release` |
| top sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.171 ns, hold +0.062 ns | PASS, setup +0.141 ns, hold +0.015 ns | `signoff run signoff/paola_lwr_167_lp.toml --release` |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.175 ns | 2.083 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | 0.624 ns (fast corner 0.297 ns, an estimate) | 0.554 ns | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | pins at 0.684 to 0.693 ns, within 9 ps | within 8 ps | `make measure-clock` |
| SRAM clock pins | within the window of doc/speed_grade.rst (-0.55 to -0.30 ns) | -0.514 to -0.457 ns, all 40 | -0.463 to -0.319 ns | `make measure-clock` |
| hold buffers | under 2% of the cell area | 1.88% | 1.89% | `make measure-hold-area` |
| static IR drop, partition / top / sum | at most 2.0% / 1.0% / 3% | 0.046% / 0.090% / 0.136% | 0.103% / 0.093% / 0.196% | sign-off `ir`, `make check-ir-sum` |
| grid current density | within the LEF's DC limits | worst 0.23 of the limit (top, Metal1) | worst 0.25 of the limit (top, Metal1) | `make check-current-density-LEVEL` |
| TopMetal2 spacing (TM2.bR) | no violation | none | none | `make check-tm2-LEVEL` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | none | `make check-antenna-strict-paola_lwr` |
| the kit's extra DRC rules | no violation | none at either level (862 rules; top 2 h 39 min) | not run | `signoff run ... --only drc` |
| spare clusters | every stretch of rows, every cell within 250 um, inputs tied, outputs open | all tied and open; farthest cell 218.77 and 222.17 um | 219.01 and 222.41 um | `make check-spares-LEVEL` |
| partition utilization | 66% | 67.3% routed with the spares | 66.8% | `make measure-utilization` |
| die | 1.5:1 within 7 mm2 | 3,230.40 x 2,153.60 um, 6.957 mm2 | the same | sign-off goal on `die_area_um2` |
| function at the ports | release 1.2's, bit for bit | locked testbench passes; every output equal to release 2.0's at every edge in all its runs | locked testbench passes | bench, `make lockstep` |

The fast corner reads the SRAMs' Liberty at -55 C against the cells' -40 C,
so every fast-corner figure is an estimate.

## What is closed and what is open

Closed for release 2.1:
- The power breakdown of release 2.0 by level, group and unit, with our own
  total within 0.002% of the sign-off's (doc/power_breakdown_2_0.rst), and
  each unit's busy, draining and idle share of a shot (doc/unit_activity.rst).
- The power plan (doc/power_plan.rst), reviewed (rows P-1 to P-15 of
  doc/design_review.rst); the measures judged at the clock tree stage with
  the workload's gate-level activity (`make power-estimate-LEVEL`).
- 22 clock gates a partition, each behind `paola_clock_gate` with `scan_en`
  on its test enable; port behaviour checked by the lockstep testbench
  against release 2.0's RTL on every run of the locked testbench, by the
  bank-level bench with random bubbles, and by the sign-off RTL,
  equivalence and mutant checks; tb/ equals the locked testbench.
- The full flow with the gates: every target of release 2.0 held (table
  above), the final netlists proved equal to the RTL, scan shift and reset
  simulations of the routed netlists, the kit's extra DRC rules run at both
  levels.
- The hand-off views with the block's power in the typ Liberty view, and
  the integration notes with the power and supply current.
- `make signoff` from a clean clone of `93dbbc1` with the locked limits
  beside it: `SIGNOFF PASS` at `render_part_167_lp` and `paola_lwr_167_lp`
  with `--release`, the power goals included, every own check and the IR
  sum (0.136%) passed; tb/pending is empty (runs/release_2_1.rst).
- The interface document and the integration notes say what release 2.1
  does at its ports where they were silent or wrong: the quiet time of
  `ring_in_valid` after the ring reset, the trigger outcome by
  `dac_shot_ready`, the counting edges, STATUS, table address 0x3FF, the
  shot latency and the worked intensity example. The cycle figures were
  measured on the RTL (runs/interface_timing.rst); RTL and layout are
  unchanged.

Open:
- In a run of shots without pauses the saving is smaller: a copy draws about
  269 mW against 290 mW on release 2.0, by an estimate of the shot window
  (power plan, section Results). The budget is set on the workload run,
  which also configures and loads the scene.
- No sequential proof of the gated RTL against release 2.0's was run; the
  lockstep benches stand in for it.
- Mutant survivors that the locked testbench cannot catch (runs/mutants.rst),
  one of them new in this draw and caught by the bank bench.
- The dynamic drop when the gates of all four partitions wake together was
  not analysed; the requirements ask for the static drop only.
- The metal-only rehearsal was not repeated on release 2.1's layout.
- The top's tile-read registers do not share a clock branch with their
  partition, as the plan of release 2.0 had it (runs/release_2_0.rst).
- The IR analysis feeds the top at every TopMetal2 strap as an ideal
  supply, so the straps' own drop depends on the chip's feed points
  (runs/ir.rst).
- The release runs do not run the metal density at the top; density is
  left to the chip's fill.

## Using the repository

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of the repository. Its
configurations for release 2.1 are signoff/render_part_167_lp.toml and
signoff/paola_lwr_167_lp.toml, which include release 2.1's locked limits
with the power goals; the limit files of release 2.0 and of the 150 MHz
grade stay beside them as locked. tb/pending lists accepted
misses; it is empty. Only `SIGNOFF PASS` counts as signed off. The tools
that the make includes call, their versions and the step that each runs are
listed in tools/README.rst.

The test command, which CI runs from `.ci/run`, is

    make ci

It synthesizes both levels and proves each netlist equal to its RTL, places
both levels and runs the floorplan check (with its self-test on a bad
input) and the early sign-off of each level, runs the two-copy ring test and
`signoff run --only lock,design,bench,mutants` at both levels (the lock
check includes the locked testbench), then takes both levels through
routing and the ECO stage to GDS and runs `signoff run --only
constrained,exceptions,macros,grid,routing,slack` on each, proves each final
netlist equal to the RTL, runs the scan shift and reset simulations of the
routed netlists, the project's own measurements and path classes, the
TopMetal2 check and the spare check, the lockstep testbenches against
release 2.0's RTL, and the self-tests of every check that the project
writes.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS at 6.0 ns, the partition's views between them |
| `make measure` | flat timing of both levels in both modes at both corners, clock, hold-buffer and utilization figures |
| `make grade-paths` | the worst setup and hold path of each path class of the speed-grade plan (build/measure/grade) |
| `make grade-table GRADE_BASELINE=dir GRADE_BASELINE_COMMIT=c` | doc/speed_grade_classes.rst, a baseline's classes beside this layout's |
| `make signoff` | everything from a clean checkout: the layout, equivalence of the final netlists, netlist simulations, measurements, path classes, TopMetal2, current density, the stricter antenna deck, the spare checks, then `signoff run --release` on render_part_167_lp, the top's current density, `signoff run --release` on paola_lwr_167_lp (12 cores each), and the IR sum |
| `make lockstep`, `make bank-lockstep` | the locked testbench's runs on the current RTL and release 2.0's side by side, outputs compared at every edge; the bank against release 2.0's bank under random requests, drains and resets (each with a self-test) |
| `make interface-timing` | the cycle figures of the interface document (ring reset, scene feed, shot latency, triggers, STATUS, counters), measured on the RTL (runs/interface_timing.rst) |
| `make unit-activity` | each unit's busy, draining and idle cycles on the workload (doc/unit_activity.rst) |
| `make power-breakdown` | the power of the sign-off runs by level, group and unit (doc/power_breakdown_tables.rst) |
| `make power-estimate-LEVEL STAGE=cts` | a layout stage's power with the workload's gate-level activity and estimated parasitics (`POWER_FROM_NS` starts the window later) |
| `make record-LEVEL` | writes the level's figures to runs/signoff.csv, with which every release run compares them (the top's run needs the partition's release run first) |
| `make handoff` | the views for chip integration in build/handoff/ (doc/integration.rst) |
| `make clock-plan-tables` | the SRAM arrival table of the speed-grade document, from flat timing |
| `make pin-table` | the top's pin table for the integration notes, from the routed DEF |
| `make check-spares-LEVEL`, `make spare-maps` | the spare check of a routed level, and the pictures of its clusters |
| `make check-base-layers OLD=a.gds NEW=b.gds` | compares two GDS files of one level on every layer but Metal1 to TopMetal1 and their vias, as a metal-only change must leave them |
| `make metal-trial-LEVEL`, `make equiv-metal-trial-LEVEL` | the rehearsal of a metal-only change at a level (runs/metal_trial.rst; on the 2.0 layout both levels passed the base-layer comparison, and the equivalence was not run) and the equivalence of its netlist |
| `make -s run-row RUN=name NOTES="text"` | one row of the run table runs/runs.csv for the layouts in build/, read from the outputs of `make measure`. New rows of the table are made this way. |

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, render_part, the top |
| tb/ | reference model, testbench (locked, release 1.2's), netlist benches (tb/netlist), pending list |
| tests/ | the two-copy ring test, the lockstep testbenches (tests/lockstep, tests/bank_lockstep), the interface timing probe (tests/interface_timing), and inputs that the project's self-tests read (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configurations and locked limits of both grades |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, clock plan, floorplan, integration notes, review |
| runs/ | run table, sign-off figures and run records |
| tools/ | make includes and scripts that name the tools |

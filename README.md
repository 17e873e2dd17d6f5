# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per DAC sample) and plays the waveform to the DAC interface exactly
10 cycles after the shot's trigger. It is built in IHP SG13G2 as a top
level, `paola_lwr`, with four copies of one hardened render partition,
`render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

**Release 2.0** is the 166.7 MHz speed grade, for a chip with a 666.7 MS/s
DAC (0.225 m bins): the same outline, pins and neighbours as the 150 MHz
part, the function of release 1.2 bit for bit at the ports, and
STATUS.CLIPPED in the RTL (doc/speed_grade.rst). `make layout` builds it.
It is signed off: one `make signoff` from a clean clone of `9459f47`
rebuilt the layout of `3966714` byte for byte, passed every own check and
ended `SIGNOFF PASS` at `render_part_167` (29 passed) and `paola_lwr_167`
(31 passed) in 44 minutes. The figures below come from that run and from
`make measure` and `make grade-paths` on the same layout
(runs/release_2_0.rst).

## Releases

| release | grade | layout built at | what changed | sign-off runs |
|---|---|---|---|---|
| 1.0 | 150 MHz | `a77790e` | the outline fixed at RTL freeze, skew and IR closed, ECO stage, hand-off views | runs/release_1_0.rst |
| 1.1 | 150 MHz | `025caec` | spare cell clusters at both levels (runs/spare_cells.rst), SRAM clock window and taps, reset delay cell, antenna check of the routed ECO | runs/release_1_1.rst |
| 1.2 | 150 MHz | `bd2a966` | STATUS.CLIPPED in metal only on release 1.1's top, 27 spares (runs/clip_status_eco.rst) | runs/release_1_2.rst |
| 2.0 | 166.7 MHz | `3966714` | 6.0 ns core clock; STATUS.CLIPPED in the RTL; scene-feed ready logic; SRAM clocks fed from region roots and heads (partition) and from one repeater at each band's head (top); ECO stage routes nets that the repair left without wires (runs/speed_grade.rst) | runs/release_2_0.rst |

A release is rebuilt from its commit, since the flow repeats exactly at its
pinned thread counts:

| release | commands |
|---|---|
| 1.0 | `git checkout a77790e && make layout` (or `make signoff`) |
| 1.1 | `git checkout 025caec && make layout` (or `make signoff`) |
| 1.2 | `git checkout bd2a966 && make release-1.2` (or `make signoff`, which also builds release 1.1) |
| 2.0 | `make layout` (or `make signoff`) on this branch |

## Targets against results

The release 2.0 column is that of the layout built at `3966714`, from
`make measure`, `make grade-paths` and the release runs of the sign-off
command; the release 1.2 column is that of runs/release_1_2.rst, at 150 MHz.

| target | limit | release 2.0 (166.7 MHz) | release 1.2 (150 MHz) | source |
|---|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | 516 | bench run `workload` |
| core clock, setup, flat, slow corner, func | slack >= 0 at the grade's period | +0.079 ns at 6.000 ns (tile buffer read) | +0.434 ns at 6.666 ns | `make flat-timing` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.094 ns / +0.028 ns (estimates) | +0.077 ns / +0.049 ns | same |
| render_part sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.183 ns, hold +0.080 ns, 41.28 mW | PASS, setup +0.807 ns, hold +0.110 ns, 37.93 mW | `signoff run signoff/render_part_167.toml --release` |
| top sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.141 ns, hold +0.015 ns, 185.51 mW | PASS, setup +0.284 ns, hold +0.047 ns, 170.21 mW | `signoff run signoff/paola_lwr_167.toml --release` |
| energy per shot on the workload (516 cycles) | | 574 nJ (185.51 mW x 3.096 us) | 585 nJ (170.21 mW x 3.440 us) | sign-off `power`, bench |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.083 ns | 2.354 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | 0.554 ns (fast corner 0.263 ns, an estimate) | 0.603 ns | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | pins at 0.700 to 0.708 ns, within 8 ps | within 15 ps | `make measure-clock` |
| SRAM clock pins | within the window of doc/speed_grade.rst (-0.55 to -0.30 ns, tile buffers to -0.363 ns) | -0.463 to -0.319 ns, all 40 | -0.509 to -0.382 ns | `make measure-clock` |
| hold buffers | under 2% of the cell area | 1.89% | 1.91% | `make measure-hold-area` |
| static IR drop, partition / top / sum | at most 2.0% / 1.0% / 3% | 0.103% / 0.093% / 0.196% | 0.059% / 0.068% / 0.127% | sign-off `ir`, `make check-ir-sum` |
| grid current density | within the LEF's DC limits | worst 0.25 of the limit (top, Metal1) | 0.17 | `make check-current-density-LEVEL` |
| TopMetal2 spacing (TM2.bR) | no violation | none | none | `make check-tm2-LEVEL` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | none | `make check-antenna-strict-paola_lwr` |
| spare clusters | every stretch of rows, every cell within 250 um, inputs tied, outputs open | all tied and open; farthest cell 219.01 and 222.41 um | 27 used at the top | `make check-spares-LEVEL` |
| partition utilization | 66% | 66.8% routed with the spares | 66.5% | `make measure-utilization` |
| die | 1.5:1 within 7 mm2 | 3,230.40 x 2,153.60 um, 6.957 mm2 | the same | sign-off goal on `die_area_um2` |

The fast corner reads the SRAMs' Liberty at -55 C against the cells' -40 C,
so every fast-corner figure is an estimate.

## What is closed and what is open

Closed for release 2.0:
- The grade's plan, reviewed (doc/speed_grade.rst; rows G-1 to G-9 of
  doc/design_review.rst), with the baseline's path classes beside release
  2.0's.
- STATUS.CLIPPED in the RTL, with the locked testbench of release 1.2
  (tb/ equals the locked copy); the specification and interface give the
  DAC-rate quantities of both grades.
- The full flow at 6.0 ns: every path class met in flat timing, skew,
  insertion, SRAM window and hold buffers within their targets, the final
  netlists proved equal to the RTL, scan shift and reset simulations of the
  routed netlists.
- The hand-off views (`make handoff`) and the integration notes for the
  grade.
- `make signoff` from a clean clone of `9459f47` with the locked limits
  beside it: `SIGNOFF PASS` at `render_part_167` and `paola_lwr_167` with
  `--release`, every own check and the IR sum (0.196%) passed; tb/pending
  is empty (runs/release_2_0.rst).

Open:
- The top's tile-read registers do not share a clock branch with their
  partition, as the plan had it: on that branch they would be clocked
  1.3 ns before the register mean, and the tile buffers' read into them,
  the tightest SRAM read at 6.0 ns (+0.079 ns), would fail. Flat timing
  meets hold on the tile words with 0.290 ns at the fast corner.
- Mutant survivors that the locked testbench cannot catch, four of them
  outside the interface contract and one found equivalent at the ports by
  reasoning only (runs/mutants.rst).
- The IR analysis feeds the top at every TopMetal2 strap as an ideal
  supply, so the straps' own drop depends on the chip's feed points
  (runs/ir.rst).
- The release run does not run the kit's extra DRC rules or the metal
  density at the top; density is left to the chip's fill.

## Using the repository

The sign-off command `signoff` is a tool that the project needs; it is
installed on the build machine and is not part of the repository. Its
configurations for release 2.0 are signoff/render_part_167.toml and
signoff/paola_lwr_167.toml, which include the grade's locked limits; the
150 MHz limit files stay beside them as locked. tb/pending lists accepted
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
TopMetal2 check and the spare check, and the self-tests of every check that
the project writes.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS at 6.0 ns, the partition's views between them |
| `make measure` | flat timing of both levels in both modes at both corners, clock, hold-buffer and utilization figures |
| `make grade-paths` | the worst setup and hold path of each path class of the speed-grade plan (build/measure/grade) |
| `make grade-table GRADE_BASELINE=dir GRADE_BASELINE_COMMIT=c` | doc/speed_grade_classes.rst, a baseline's classes beside this layout's |
| `make signoff` | everything from a clean checkout: the layout, equivalence of the final netlists, netlist simulations, measurements, path classes, TopMetal2, current density, the stricter antenna deck, the spare checks, then `signoff run --release` on render_part_167, the top's current density, `signoff run --release` on paola_lwr_167 (12 cores each), and the IR sum |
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
| tb/ | reference model, testbench (locked for release 2.0), netlist benches (tb/netlist), pending list |
| tests/ | the two-copy ring test, and inputs that the project's self-tests read (tests/cases) |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks and measurements |
| signoff/ | sign-off configurations and locked limits of both grades |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, clock plan, floorplan, integration notes, review |
| runs/ | run table, sign-off figures and run records |
| tools/ | make includes and scripts that name the tools |

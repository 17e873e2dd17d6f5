# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per sample of the 600 MS/s DAC, 0.25 m each) and plays the waveform
to the DAC interface exactly 10 cycles after the shot's trigger. It is built
in IHP SG13G2 at 150 MHz as a top level, `paola_lwr`, with four copies of one
hardened render partition, `render_part`, and 24 SRAMs in all.

![paola_lwr routed, with its four render partitions](doc/paola_lwr_routed.png)

**Release 1.0** is the layout that `make layout` builds at commit `a77790e`,
on the outline fixed at RTL freeze (3,230.40 x 2,153.60 um, 1.5:1). Both
levels pass the sign-off command's release run (`SIGNOFF PASS` for
`render_part` and for `paola_lwr`, runs/release_1_0.rst), and every check
that the project writes passes on the same layout. The RTL has been frozen
since commit `498414d` and has not changed.

## Targets against results

Every figure comes from the layout that `make layout` builds at commit
`a77790e`, on the outline fixed at RTL freeze. Later commits change
documents, records, make targets and comments, and rebuild the same layout
byte for byte. The sign-off rows are
the `--release` runs recorded in runs/release_1_0.rst; the others come from
`make measure` and the project's checks on that layout.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | bench run `workload` (`FIGURE cycles_per_shot`) |
| core clock, setup, flat, slow corner, func | slack >= 0 at 6.666 ns | +0.579 ns (+1.130 ns across a partition boundary) | `make flat-timing` |
| hold, flat, fast corner, func / shift | slack >= 0 | +0.079 ns / +0.038 ns (estimates, see below) | `make flat-timing` |
| render_part sign-off, every check | SIGNOFF PASS | PASS (release), setup +0.827 ns, hold +0.110 ns, 38.54 mW | `signoff run signoff/render_part.toml --release` |
| paola_lwr sign-off, every check and goal | SIGNOFF PASS | PASS (release), setup +0.570 ns, hold +0.026 ns, 172.47 mW, die area goal met | `signoff run signoff/paola_lwr.toml --release` |
| insertion from the subsystem clock pin | at most 5.1 ns | 2.386 ns | `make measure-clock` |
| skew across both levels, flops and SRAM clock pins | at most 0.7 ns | 0.650 ns (fast corner 0.325 ns, an estimate) | `make measure-clock` |
| one latency at the partition clock pin | one value for all four | 1.575 ns at each; pins within 13 ps | `make measure-clock` |
| SRAM clock pins | 0.40 ns before the register mean | 0.421 ns (banks), 0.355 ns (top SRAMs; two playback SRAMs 0.16 and 0.09 ns) | `make measure-clock`, doc/clock_plan.rst |
| hold buffers | under 2% of the cell area | 1.84% | `make measure-hold-area` |
| static IR drop, partition / top / sum | at most 2.0% / 1.0% / 3% | 0.098% / 0.072% / 0.170%, each partition drawing its 38.54 mW | sign-off group `ir`, `make check-ir-sum` |
| grid current density | within the LEF's DC limits | worst 0.31 of the limit (top, Metal1), partitions' current included | `make check-current-density-LEVEL` |
| TopMetal2 spacing (TM2.bR) | no violation | none | `make check-tm2-LEVEL` |
| antenna, top GDS with the partitions, stricter deck | no violation | none | `make check-antenna-strict-paola_lwr` |
| partition utilization | 66% | 65.7% routed (cell area over core less macros and halos) | `make measure-utilization` |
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
  levels are proved equal to the RTL.
- The outline fixed at RTL freeze (runs/outline_freeze.rst), the
  partition's corridor without global-route overflow (runs/corridor.rst),
  the skew across both levels under 0.7 ns (runs/clock_skew.rst), the top's
  IR with the partitions' current (runs/ir.rst), the other violations of the
  new outline (runs/other_violations.rst) and a scripted ECO stage on the
  routed database of each level (runs/eco.rst).
- Scan: four chains in each partition, three core and one ring chain at the
  top, 20 chains at the subsystem ports. The shift simulation of the routed
  netlists loses no bit, and the reset simulation from X leaves no control
  output unknown.
- The hand-off views (`make handoff`) and the integration notes.

Open:
- Two top SRAM clocks, `u_playback.g_buffer[0]` and `g_buffer[3]`, arrive
  0.16 and 0.09 ns before the register mean instead of 0.40 ns. Skew and
  flat timing pass with them (runs/clock_skew.rst).
- The top's tile-read registers do not share a clock branch with their
  partition, as the plan had it; flat timing meets hold on those paths with
  0.284 ns at the fast corner (doc/clock_plan.rst).
- Four mutant survivors cannot be reached inside the interface contract
  (runs/mutants.rst).
- The IR analysis feeds the top at every TopMetal2 strap as an ideal
  supply, so the straps' own drop depends on the chip's feed points
  (runs/ir.rst).
- The sign-off command did not run the kit's extra rules or the metal
  density at the top (its notes in runs/release_1_0.rst); density is left to
  the chip's fill.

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
reset simulations of the routed netlists, the project's own measurements and
the TopMetal2 check, and the self-tests of every check that the project
writes.

| target | what it does |
|---|---|
| `make layout` | both levels from RTL to GDS, the partition's views between them |
| `make measure` | flat timing of both levels in both modes at both corners, clock, hold-buffer and utilization figures |
| `make signoff` | everything from a clean checkout: layout, equivalence of the final netlists, netlist simulations, measurements, TopMetal2, current density, the stricter antenna deck, the whole sign-off command at each level (the partition first) and the IR sum |
| `make handoff` | the views for chip integration in build/handoff/ (doc/integration.rst) |
| `make clock-plan-tables` | the SRAM arrival tables of the clock plan, from flat timing |
| `make pin-table` | the top's pin table for the integration notes, from the routed DEF |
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

# PAOLA-LWR

PAOLA-LWR is the beam-footprint waveform renderer of a lidar
hardware-in-the-loop stimulator ASIC. For every laser shot it takes a 32 x 32
depth tile of the beam footprint, renders it into a 2,048-bin return waveform
(one bin per sample of the 600 MS/s DAC, 0.25 m each) and plays the waveform
to the DAC interface exactly 10 cycles after the shot's trigger. It is built
in IHP SG13G2 at 150 MHz as a top level, `paola_lwr`, with four copies of one
hardened render partition, `render_part`, and 24 SRAMs in all.

![paola_lwr after placement](doc/paola_lwr_placed.png)

The design is **not signed off**. This tree carries the full-size RTL, its
testbench and reference model, constraints by mode, and both levels through
placement. Clock trees, routing, GDS and the full sign-off run come next.

## Targets against results

Figures are from commit `f6e1c9d` of the RTL (placement records in runs/) and
from the bench runs on the commit that carries this README, unless a row
names another.

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 544 cycles per shot | 516 | bench run `workload` (`FIGURE cycles_per_shot`) |
| core clock, placed slow-corner setup, render_part | within 5% (WNS >= -0.33 ns) | -0.197 ns | runs/render_part_placement.rst |
| core clock, placed slow-corner setup, paola_lwr | within 5% (WNS >= -0.33 ns) | -0.316 ns (commit `cf874a8`) | runs/paola_lwr_answer_register.rst |
| cells per partition (estimate 28,000) | 56,000 ceiling | 19,683 at KERNEL_TAPS = 7 | runs/synthesis.rst |
| cells at the top (estimate 20,000) | 40,000 ceiling | 6,181 | runs/synthesis.rst |
| partition utilization | 66% to start | 65.8% of rows | runs/render_part_placement.rst |
| die | 1.5:1 within 7 mm2 | 3,230 x 2,037 um, 6.58 mm2, 1.59:1 | doc/floorplan.rst |
| setup and hold in every mode, skew 0.7 ns, insertion 5.1 ns, hold buffers under 2%, IR drop 3% | | not measured yet | |

## What is closed and what is open

Closed:
- The specification (doc/specification.rst), the interface document with the
  register map and the bit-exact arithmetic (doc/interface.rst), and the
  review table (doc/design_review.rst).
- The bit-accurate reference model and the self-checking top-level testbench,
  seven runs, all passing; the partition is tested where it stands. Mutants
  pass at both levels.
- The full-size RTL of both levels, equivalent to its synthesized netlists.
- Both levels placed on the designed floorplan, the floorplan check and the
  early sign-off passing at both levels.

Open:
- Placement results of the top move by a nanosecond with small netlist
  changes (runs/paola_lwr_answer_register.rst); the clock-tree stage must
  hold the register file in the north band by a region that takes its whole
  cone.
- Mutant survivors (seven at the top, three in the partition) still need
  better tests; they are listed in runs/mutants.rst.
- The die is 1.59:1, not 1.5:1, because the partitions came out 30% smaller
  than planned; the outline is fixed at RTL freeze.
- Metal5 straps exist only over the SRAMs, not in the top's bands.
- Mutants, coverage, scan stitching and the scan shift simulation, clock
  trees, routing, GDS, the full sign-off run, flat timing and the project's
  own measurements.
- No full sign-off run has been made yet, so signoff/pending does not exist
  yet; the first run on a routed layout will list each miss there.

## Using the repository

The sign-off command `signoff` (installed on the build machine) judges each
level; its configurations are signoff/paola_lwr.toml and
signoff/render_part.toml, which include the locked limits. The tools that the
make includes call, and their versions, are listed in tools/README.rst.

The test command, which CI runs from `.ci/run`, is

    make ci

It synthesizes both levels, proves each netlist equal to its RTL, places both
levels, runs the floorplan check (and its self-test on a bad input), the early
sign-off of each level, the two-copy ring test, and
`signoff run --only lock,design,bench,mutants` at both levels.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, render_part, the top |
| tb/ | reference model and testbench |
| tests/ | the two-copy ring test |
| constraints/ | SDC by level and mode |
| flow/ | layout stages, one folder a level |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, review, floorplan |
| runs/ | run table and run records |
| tools/ | make includes and scripts that name the tools |

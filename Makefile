# PAOLA-LWR implementation

.DEFAULT_GOAL := synth
LEVELS := render_part paola_lwr

# RTL of each level, packages first
rtl_files = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_render_part := $(call rtl_files,rtl/common) $(call rtl_files,rtl/render_part)
RTL_paola_lwr := $(RTL_render_part) $(call rtl_files,rtl/top)

# Release 1.2: the top's RTL and testbench with the patch of eco/ applied
ECO1_PATCH := eco/clip_status.patch
ECO1_SOURCE := build/eco1/src
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(RTL_paola_lwr))

# Constraints that synthesis reads, with the files that they source
SDC_render_part := constraints/render_part_func.sdc
SDC_paola_lwr := constraints/paola_lwr_func.sdc
SDC_SOURCED_render_part := constraints/common.sdc constraints/grade.sdc
SDC_SOURCED_paola_lwr := constraints/common.sdc constraints/grade.sdc constraints/paola_lwr_crossing.sdc

# Synthesis of each level, counts and equivalence
.PHONY: synth $(addprefix synth-,$(LEVELS)) counts counts-taps equiv $(addprefix equiv-,$(LEVELS)) clean-synth
synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

include tools/*.mk
include scripts/measure.mk
include scripts/layout_checks.mk
include scripts/integration.mk
include scripts/eco.mk

# Sign-off command: bench, early checks
SIGNOFF_CHECKS ?= lock,design,bench,mutants
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) ci

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS) --out build/signoff/$*.bench

# Release 1.2 reads the patched copy of the RTL and testbench
.PHONY: bench-paola_lwr_eco1
bench-paola_lwr_eco1: $(ECO1_SOURCE)/applied
	signoff run signoff/paola_lwr_eco1.toml --only $(SIGNOFF_CHECKS) --out build/signoff/paola_lwr_eco1.bench

early-render_part: place-render_part
	signoff run signoff/render_part.toml --early build/render_part/layout/place.def --out build/signoff/render_part.early

early-paola_lwr: place-paola_lwr
	signoff run signoff/paola_lwr.toml --early build/paola_lwr/layout/place.def --out build/signoff/paola_lwr.early

# Layout of both levels to GDS, the partition's views between them
# (release 1.1), and release 1.2, the metal-only change on its top
.PHONY: layout release-1.2
layout: finish-render_part views-render_part finish-paola_lwr
release-1.2: layout eco1-layout synth-eco1

# Sign-off of the routed levels: the checks that CI runs on every change, and
# the whole command. The partition goes first, since the top's levels check
# asks for the partition's whole run.
LAYOUT_CHECKS ?= constrained,exceptions,macros,grid,routing,slack
.PHONY: $(addprefix layout-checks-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) signoff
$(addprefix layout-checks-,$(LEVELS)): layout-checks-%: layout
	signoff run signoff/$*.toml --only $(LAYOUT_CHECKS) --out build/signoff/$*.layout

.PHONY: layout-checks-paola_lwr_eco1
layout-checks-paola_lwr_eco1: release-1.2
	signoff run signoff/paola_lwr_eco1.toml --only $(LAYOUT_CHECKS),frozen --out build/signoff/paola_lwr_eco1.layout

# The command's cores are pinned, so that runs repeat.
SIGNOFF_JOBS ?= 12
$(addprefix signoff-,$(LEVELS)): signoff-%: layout
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$*

signoff-paola_lwr: signoff-render_part

# The two top runs, release 1.1's and release 1.2's, side by side on their
# own cores once the partition's run has passed. Each takes about 150
# minutes, most of it in the kit's DRC deck.
SIGNOFF_TOP_CORES_1 ?= 0-6
SIGNOFF_TOP_CORES_2 ?= 7-13
SIGNOFF_TOP_JOBS ?= 7
.PHONY: signoff-tops signoff-paola_lwr_eco1
signoff-paola_lwr_eco1: release-1.2 signoff-render_part
	signoff run signoff/paola_lwr_eco1.toml -j $(SIGNOFF_JOBS) --out build/signoff/paola_lwr_eco1

signoff-tops: layout release-1.2 signoff-render_part
	@mkdir -p build/signoff
	/usr/bin/time -f "paola_lwr: %e s, %M kB" -o build/signoff/paola_lwr.time \
	  taskset -c $(SIGNOFF_TOP_CORES_1) signoff run signoff/paola_lwr.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/paola_lwr \
	  > build/signoff/paola_lwr.out 2>&1 & first=$$!; \
	/usr/bin/time -f "paola_lwr_eco1: %e s, %M kB" -o build/signoff/paola_lwr_eco1.time \
	  taskset -c $(SIGNOFF_TOP_CORES_2) signoff run signoff/paola_lwr_eco1.toml -j $(SIGNOFF_TOP_JOBS) --out build/signoff/paola_lwr_eco1 \
	  > build/signoff/paola_lwr_eco1.out 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	tail -1 build/signoff/paola_lwr.out build/signoff/paola_lwr_eco1.out; cat build/signoff/paola_lwr.time build/signoff/paola_lwr_eco1.time; \
	test $$first -eq 0 -a $$second -eq 0

# Everything from a clean checkout: both levels to GDS, the sign-off command
# at each level, and the project's own checks of the routed netlists.
# The IR sum reads both whole runs, so it is made after them.
signoff: layout release-1.2 $(addprefix equiv-final-,$(LEVELS)) equiv-eco1 netlist-sim netlist-sim-eco1 \
    measure measure-eco1 eco1-paths check-eco1-route check-base-layers-eco1 \
    $(addprefix check-tm2-,$(LEVELS)) check-tm2-eco1 \
    $(addprefix check-current-density-,$(LEVELS)) check-current-density-eco1 \
    check-antenna-strict-paola_lwr check-antenna-strict-eco1 \
    $(addprefix check-spares-,$(LEVELS)) check-spares-eco1 signoff-render_part signoff-tops
	$(MAKE) check-ir-sum check-ir-sum-eco1

# Continuous integration: the README's test command
ci: synth equiv place-render_part place-paola_lwr \
    check-floorplan-render_part check-floorplan-paola_lwr check-floorplan-selftest \
    early-render_part early-paola_lwr ring-pair ring-pair-selftest bench-render_part bench-paola_lwr \
    layout layout-checks-render_part layout-checks-paola_lwr $(addprefix equiv-final-,$(LEVELS)) \
    netlist-sim netlist-sim-selftest measure measure-selftest \
    $(addprefix check-tm2-,$(LEVELS)) check-tm2-selftest check-current-density-selftest check-antenna-strict-selftest \
    lef-antenna-selftest pin-table-selftest check-ir-sum-selftest run-row-selftest \
    $(addprefix check-spares-,$(LEVELS)) check-spares-selftest check-base-layers-selftest \
    release-1.2 equiv-eco1 equiv-eco1-selftest clip-taps-selftest bench-paola_lwr_eco1 layout-checks-paola_lwr_eco1 \
    check-eco1-route check-base-layers-eco1 check-spares-eco1 check-spares-eco1-selftest netlist-sim-eco1

# PAOLA-LWR implementation

.DEFAULT_GOAL := synth
LEVELS := render_part paola_lwr

# RTL of each level, packages first
rtl_files = $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(1)/*.sv)))
RTL_render_part := $(call rtl_files,rtl/common) $(call rtl_files,rtl/render_part)
RTL_paola_lwr := $(RTL_render_part) $(call rtl_files,rtl/top)

# Constraints that synthesis reads, with the files that they source
SDC_render_part := constraints/render_part_func.sdc
SDC_paola_lwr := constraints/paola_lwr_func.sdc
SDC_SOURCED_render_part := constraints/common.sdc constraints/grade.sdc
SDC_SOURCED_paola_lwr := constraints/common.sdc constraints/grade.sdc constraints/paola_lwr_crossing.sdc

# Synthesis of each level, counts and equivalence
.PHONY: synth $(addprefix synth-,$(LEVELS)) counts counts-taps equiv $(addprefix equiv-,$(LEVELS)) clean-synth
synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# Sign-off configurations of release 2.1 (166.7 MHz, power recovery)
CONFIG_render_part := render_part_167_lp
CONFIG_paola_lwr := paola_lwr_167_lp

include tools/*.mk
include scripts/measure.mk
include scripts/layout_checks.mk
include scripts/integration.mk
include scripts/power.mk

# Sign-off command: bench, early checks
SIGNOFF_CHECKS ?= lock,design,bench,mutants
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) ci

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$(CONFIG_$*).toml --only $(SIGNOFF_CHECKS) --out build/signoff/$(CONFIG_$*).bench

$(addprefix early-,$(LEVELS)): early-%: place-%
	signoff run signoff/$(CONFIG_$*).toml --early build/$*/layout/place.def --out build/signoff/$(CONFIG_$*).early

# Layout of both levels to GDS, the partition's views between them
.PHONY: layout
layout: finish-render_part views-render_part finish-paola_lwr

# Sign-off of the routed levels: the checks that CI runs on every change, and
# the release run. The top's levels and IR checks read the partition's whole
# run, so make signoff runs the partition first.
LAYOUT_CHECKS ?= constrained,exceptions,macros,grid,routing,slack
.PHONY: $(addprefix layout-checks-,$(LEVELS)) $(addprefix signoff-,$(LEVELS)) signoff
$(addprefix layout-checks-,$(LEVELS)): layout-checks-%: layout
	signoff run signoff/$(CONFIG_$*).toml --only $(LAYOUT_CHECKS) --out build/signoff/$(CONFIG_$*).layout

# The command's cores are pinned, so that runs repeat.
SIGNOFF_JOBS ?= 12
$(addprefix signoff-,$(LEVELS)): signoff-%: layout
	@mkdir -p build/signoff
	/usr/bin/time -f "$(CONFIG_$*): %e s, %M kB" -o build/signoff/$(CONFIG_$*).time \
	  signoff run signoff/$(CONFIG_$*).toml --release -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG_$*)
	@cat build/signoff/$(CONFIG_$*).time

# The figures of runs/signoff.csv, which every release run compares with,
# are written by a run of their own and committed.
RECORD_CHECKS ?= bench,size,placement,routing,power,slack,exceptions,constrained
.PHONY: $(addprefix record-,$(LEVELS))
$(addprefix record-,$(LEVELS)): record-%: layout
	signoff run signoff/$(CONFIG_$*).toml --only $(RECORD_CHECKS) --record -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG_$*).record


# Everything from a clean checkout: both levels to GDS, the project's own
# checks, then the release run of the sign-off command on the partition and
# the top. The top's IR analysis takes each partition's current from the
# partition's run, so the top's current density comes after that run, and
# the IR sum reads both runs.
signoff: layout $(addprefix equiv-final-,$(LEVELS)) netlist-sim measure grade-paths \
    $(addprefix check-tm2-,$(LEVELS)) check-antenna-strict-paola_lwr $(addprefix check-spares-,$(LEVELS)) \
    check-current-density-render_part
	$(MAKE) signoff-render_part
	$(MAKE) check-current-density-paola_lwr
	$(MAKE) signoff-paola_lwr
	$(MAKE) check-ir-sum

# Continuous integration: the README's test command
ci: synth equiv place-render_part place-paola_lwr \
    check-floorplan-render_part check-floorplan-paola_lwr check-floorplan-selftest \
    early-render_part early-paola_lwr ring-pair ring-pair-selftest bench-render_part bench-paola_lwr \
    layout layout-checks-render_part layout-checks-paola_lwr $(addprefix equiv-final-,$(LEVELS)) \
    netlist-sim netlist-sim-selftest measure measure-selftest grade-paths \
    $(addprefix check-tm2-,$(LEVELS)) check-tm2-selftest check-current-density-selftest check-antenna-strict-selftest \
    lef-antenna-selftest pin-table-selftest check-ir-sum-selftest run-row-selftest \
    $(addprefix check-spares-,$(LEVELS)) check-spares-selftest check-base-layers-selftest \
    lockstep lockstep-selftest bank-lockstep bank-lockstep-selftest power-estimate-selftest

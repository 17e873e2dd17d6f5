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
SDC_SOURCED_render_part := constraints/common.sdc
SDC_SOURCED_paola_lwr := constraints/common.sdc constraints/paola_lwr_crossing.sdc

# Synthesis of each level, counts and equivalence
.PHONY: synth $(addprefix synth-,$(LEVELS)) counts counts-taps equiv $(addprefix equiv-,$(LEVELS)) clean-synth
synth: $(addprefix synth-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

include tools/*.mk

# Sign-off command: bench, early checks
SIGNOFF_CHECKS ?= lock,design,bench,mutants
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS)) ci

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CHECKS) --out build/signoff/$*.bench

early-render_part: place-render_part
	signoff run signoff/render_part.toml --early build/render_part/layout/place.def --out build/signoff/render_part.early

early-paola_lwr: place-paola_lwr
	signoff run signoff/paola_lwr.toml --early build/paola_lwr/layout/place.def --out build/signoff/paola_lwr.early

# Continuous integration: the README's test command
ci: synth equiv place-render_part views-render_part place-paola_lwr \
    check-floorplan-render_part check-floorplan-paola_lwr check-floorplan-selftest \
    early-render_part early-paola_lwr ring-pair ring-pair-selftest bench-render_part bench-paola_lwr

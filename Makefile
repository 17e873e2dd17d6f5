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

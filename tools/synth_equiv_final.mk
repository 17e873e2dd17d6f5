# Equivalence of the layout flow's last netlist with the RTL, by eqcheck
#
# Scan is held off by scan_en = 0, and the scan outputs, which the RTL ties
# low and the flow connects to the chains, are taken off both sides.

define equiv_final_level
build/$(1)/equiv_final/ref.v: build/$(1)/synth/inputs.sha256
	mkdir -p build/$(1)/equiv_final
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS_$(1))) $(addprefix --blackbox ,$(SYNTH_BOXES_$(1))) \
	  --remove-port scan_out --findings build/$(1)/equiv_final/ref.findings -o $$@ $(RTL_$(1)) \
	  > build/$(1)/equiv_final/ref.log 2>&1 || { tail -20 build/$(1)/equiv_final/ref.log; exit 1; }
endef

# $(1) level, $(2) folder under build/LEVEL, $(3) layout netlist, $(4) its database
define equiv_netlist
build/$(1)/$(2)/net/$(1).v: $(4) scripts/netlist_without_ports.py
	mkdir -p $$(@D)
	python3 scripts/netlist_without_ports.py --top $(1) --port scan_out $(3) $$@

build/$(1)/$(2)/job.yaml: build/$(1)/equiv_final/ref.v build/$(1)/$(2)/net/$(1).v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv_final/ref.v', 'equiv_final/ref.v.boxes']" \
	  "  - ['$(2)/net/$(1).v', 'equiv_final/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$$$(if grep -qE '^(x|undriven|full_case|parallel_case)\b' build/$(1)/equiv_final/ref.findings; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(SYNTH_CLOCKS_$(1)))]" \
	  $(if $(word 2,$(SYNTH_CLOCKS_$(1))),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: '$(2)/report.json'" \
	  "log_file: '$(2)/equiv.log'" > $$@

.PHONY: $(5)
$(5): build/$(1)/$(2)/job.yaml
	cd $$$$(realpath build/$(1)) && eqcheck --config $(2)/job.yaml > $(2)/result.txt 2>&1; \
	  status=$$$$?; tail -5 $(2)/result.txt; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_final_level,$(level))))
$(foreach level,$(LEVELS),$(eval $(call equiv_netlist,$(level),equiv_final,build/$(level)/final/$(level).v,build/$(level)/layout/finish.odb,equiv-final-$(level))))

# The rehearsal of a metal-only change must keep the function.
$(foreach level,$(LEVELS),$(eval $(call equiv_netlist,$(level),equiv_metal_trial,build/$(level)/layout/metal_trial.v,build/$(level)/layout/metal_trial.odb,equiv-metal-trial-$(level))))

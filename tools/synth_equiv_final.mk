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

build/$(1)/equiv_final/net/$(1).v: build/$(1)/layout/finish.odb scripts/netlist_without_ports.py
	mkdir -p $$(@D)
	python3 scripts/netlist_without_ports.py --top $(1) --port scan_out build/$(1)/final/$(1).v $$@

build/$(1)/equiv_final/job.yaml: build/$(1)/equiv_final/ref.v build/$(1)/equiv_final/net/$(1).v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv_final/ref.v', 'equiv_final/ref.v.boxes']" \
	  "  - ['equiv_final/net/$(1).v', 'equiv_final/ref.v.boxes']" \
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
	  "report_json: 'equiv_final/report.json'" \
	  "log_file: 'equiv_final/equiv.log'" > $$@

.PHONY: equiv-final-$(1)
equiv-final-$(1): build/$(1)/equiv_final/job.yaml
	cd $$$$(realpath build/$(1)) && eqcheck --config equiv_final/job.yaml > equiv_final/result.txt 2>&1; \
	  status=$$$$?; tail -5 equiv_final/result.txt; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_final_level,$(level))))

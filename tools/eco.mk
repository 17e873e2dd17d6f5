# Release 1.2: gatesyn on the patched RTL, eqcheck on the changed top
#
# The patched copy's netlist is the reference of the sign-off command's
# equivalence check, and its reference model is that of the project's proof.

ECO1_SYNTH := build/eco1/synth

$(ECO1_SYNTH)/paola_lwr.v: $(ECO1_SOURCE)/applied tools/synth.tcl /opt/signoff/sdc.tcl $(SDC_paola_lwr) $(SDC_SOURCED_paola_lwr)
	mkdir -p $(ECO1_SYNTH)
	gatesyn tools/synth.tcl paola_lwr $(ECO1_SYNTH) $(SYNTH_THREADS) $(SDC_paola_lwr) $(ECO1_RTL) \
	  > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-04[0-6]\|PROOF-001" $(ECO1_SYNTH)/synth.log || true

build/eco1/equiv_ref/ref.v: $(ECO1_SOURCE)/applied
	mkdir -p $(@D)
	gatesyn ref --top paola_lwr $(addprefix --lib ,$(SYNTH_LIBS_paola_lwr)) $(addprefix --blackbox ,$(SYNTH_BOXES_paola_lwr)) \
	  --remove-port scan_out --findings $(@D)/ref.findings -o $@ $(ECO1_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

build/eco1/equiv/net/paola_lwr.v: build/eco1/layout/clip_eco.odb scripts/netlist_without_ports.py
	mkdir -p $(@D)
	python3 scripts/netlist_without_ports.py --top paola_lwr --port scan_out build/eco1/final/paola_lwr.v $@

build/eco1/equiv/job.yaml: build/eco1/equiv_ref/ref.v build/eco1/equiv/net/paola_lwr.v $(ECO1_SYNTH)/paola_lwr.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv_ref/ref.v', 'equiv_ref/ref.v.boxes']" \
	  "  - ['equiv/net/paola_lwr.v', 'equiv_ref/ref.v.boxes']" \
	  "verilog_design1_top: 'paola_lwr'" \
	  "verilog_design2_top: 'paola_lwr'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS_paola_lwr),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(if grep -qE '^(x|undriven|full_case|parallel_case)\b' build/eco1/equiv_ref/ref.findings; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(SYNTH_CLOCKS_paola_lwr))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['synth/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'equiv/report.json'" \
	  "log_file: 'equiv/equiv.log'" > $@

# The checker refuses paths through a link, and build/ may be one.
.PHONY: synth-eco1 equiv-eco1
synth-eco1: $(ECO1_SYNTH)/paola_lwr.v
equiv-eco1: build/eco1/equiv/job.yaml
	cd $$(realpath build/eco1) && eqcheck --config equiv/job.yaml > equiv/result.txt 2>&1; \
	  status=$$?; tail -5 equiv/result.txt; exit $$status

# Scan shift and reset from X on release 1.2's netlist, with the partition's
# routed netlist and release 1.1's chains, which the change leaves alone
NETSIM_PARTS_eco1 := $(NETSIM_PARTS_paola_lwr)
NETSIM_DEFINES_eco1 := $(NETSIM_DEFINES_paola_lwr)

$(NETSIM_DIR)/eco1/scan_chains.svh: scripts/scan_chains_to_sv.py $(call NETSIM_CHAINS,paola_lwr) build/eco1/layout/clip_eco.odb \
    $(call NETSIM_CHAINS,render_part) $(NETSIM_PARTS_paola_lwr)
	@mkdir -p $(NETSIM_DIR)/eco1
	python3 scripts/scan_chains_to_sv.py $(call NETSIM_CHAINS,paola_lwr) --netlist build/eco1/final/paola_lwr.v \
	  $(NETSIM_CHAIN_ARGS_paola_lwr) -o $@

.PHONY: scan-shift-eco1 reset-x-eco1 netlist-sim-eco1
scan-shift-eco1: $(NETSIM_DIR)/eco1/scan_chains.svh tb/netlist/scan_shift_tb.sv
	@$(call netsim_pass,scan_shift_tb,eco1,build/eco1/final/paola_lwr.v,$(NETSIM_DIR)/eco1/scan_shift,SCAN)

reset-x-eco1: tb/netlist/reset_x_tb.sv build/eco1/layout/clip_eco.odb $(NETSIM_PARTS_paola_lwr)
	@$(call netsim_pass,reset_x_tb,eco1,build/eco1/final/paola_lwr.v,$(NETSIM_DIR)/eco1/reset_x,RESET X)

netlist-sim-eco1: scan-shift-eco1 reset-x-eco1

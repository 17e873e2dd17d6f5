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

# The proof must fail on the changed netlist with the flop's data inverted
build/eco1/equiv_selftest/job.yaml: build/eco1/equiv/job.yaml build/eco1/equiv/net/paola_lwr.v
	mkdir -p build/eco1/equiv_selftest/net
	sed 's/\.D(clip_eco_clipped_next)/.D(clip_eco_clipped_next_n)/' build/eco1/equiv/net/paola_lwr.v \
	  > build/eco1/equiv_selftest/net/paola_lwr.v
	! cmp -s build/eco1/equiv/net/paola_lwr.v build/eco1/equiv_selftest/net/paola_lwr.v
	sed -e 's#equiv/net/#equiv_selftest/net/#' -e 's#equiv/report.json#equiv_selftest/report.json#' \
	  -e 's#equiv/equiv.log#equiv_selftest/equiv.log#' build/eco1/equiv/job.yaml > $@

.PHONY: equiv-eco1-selftest
equiv-eco1-selftest: build/eco1/equiv_selftest/job.yaml
	cd $$(realpath build/eco1) && eqcheck --config equiv_selftest/job.yaml > equiv_selftest/result.txt 2>&1; \
	  status=$$?; tail -2 equiv_selftest/result.txt; test $$status -eq 1 || { echo "equiv-eco1-selftest: exit $$status, expected 1 (not equivalent)"; exit 1; }
	@echo "equiv-eco1-selftest: the flop with its data inverted is not equivalent"

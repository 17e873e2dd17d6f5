# Synthesis with gatesyn, equivalence with eqcheck

SYNTH_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 3600
SYNTH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS_render_part := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LIBS_paola_lwr := $(SYNTH_LIBS_render_part) \
  $(SYNTH_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_BOXES_paola_lwr := render_part
SYNTH_CLOCKS_render_part := core_clk
SYNTH_CLOCKS_paola_lwr := core_clk ring_clk

# Input stamps
# Each stamp holds the tool version and the hash of every input, and is
# rewritten only when that text changes. A stage then reruns on a change of
# content, not on a touched file.
synth_inputs = tools/synth.tcl /opt/signoff/sdc.tcl $(SDC_$(1)) $(SDC_SOURCED_$(1)) $(RTL_$(1))
define synth_stamp
$(shell mkdir -p build/$(1)/synth && \
  { gatesyn --version; echo "$(SYNTH_KIT)"; sha256sum $(call synth_inputs,$(1)); } > build/$(1)/synth/inputs.new && \
  { cmp -s build/$(1)/synth/inputs.new build/$(1)/synth/inputs.sha256 || mv build/$(1)/synth/inputs.new build/$(1)/synth/inputs.sha256; } ; \
  rm -f build/$(1)/synth/inputs.new)
endef

define synth_level
$(call synth_stamp,$(1))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	gatesyn tools/synth.tcl $(1) build/$(1)/synth $(SYNTH_THREADS) $(SDC_$(1)) $(RTL_$(1)) \
	  > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-04[0-6]\|PROOF-001" build/$(1)/synth/synth.log || true

synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/equiv/ref.v: build/$(1)/synth/inputs.sha256
	mkdir -p build/$(1)/equiv
	gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS_$(1))) $(addprefix --blackbox ,$(SYNTH_BOXES_$(1))) \
	  --findings build/$(1)/equiv/ref.findings -o $$@ $(RTL_$(1)) > build/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 build/$(1)/equiv/ref.log; exit 1; }

build/$(1)/equiv/job.yaml: build/$(1)/synth/$(1).v build/$(1)/equiv/ref.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	  "  - ['synth/$(1).v', 'equiv/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$$$(if grep -qE '^(x|undriven|full_case|parallel_case)\b' build/$(1)/equiv/ref.findings; then echo dont_care; else echo free; fi)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(SYNTH_CLOCKS_$(1)))]" \
	  $(if $(word 2,$(SYNTH_CLOCKS_$(1))),"control_rule: off") \
	  "hints: ['synth/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: 'equiv/report.json'" \
	  "log_file: 'equiv/equiv.log'" > $$@

# The checker refuses paths through a link, and build/ may be one.
equiv-$(1): build/$(1)/equiv/job.yaml
	cd $$$$(realpath build/$(1)) && eqcheck --config equiv/job.yaml > equiv/result.txt 2>&1; \
	  status=$$$$?; tail -5 equiv/result.txt; exit $$$$status
endef

comma := ,
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# Cell counts of the synthesized levels
# The slack is that of FLOW-040, the estimate of the layout that synthesis
# builds for. report_results times ideal clocks and fan-out wires, which reads
# lower, and stands in summary.txt as report_slack_ns.
synth_count = awk -v name=$(1) ' \
  FNR == NR { value[$$1] = $$2; next } \
  /\[FLOW-040\]/ { slack = "?"; \
    if (match($$0, /met with [0-9.]+ ns/)) slack = substr($$0, RSTART + 9, RLENGTH - 12); \
    if (match($$0, /missed by [0-9.]+ ns/)) slack = "-" substr($$0, RSTART + 10, RLENGTH - 13) } \
  END { printf "%-18s %8s %8s %14s %7s %10s\n", name, value["cells"], value["flops"], \
    value["cell_area_um2"], value["macros"], slack }' $(2)/summary.txt $(2)/synth.log
counts_head = printf '%-18s %8s %8s %14s %7s %10s\n' run cells flops "cell area um2" macros "slack ns"

counts:
	@$(counts_head)
	@$(foreach level,$(LEVELS),$(if $(wildcard build/$(level)/synth/summary.txt),$(call synth_count,$(level),build/$(level)/synth),echo "$(level): not synthesized");)

# Partition counts at each kernel size, from a copy of its package
TAPS ?= 3 5 7
counts-taps: $(foreach taps,$(TAPS),build/synth_work/taps$(taps)/summary.txt)
	@$(counts_head)
	@$(foreach taps,$(TAPS),$(call synth_count,KERNEL_TAPS=$(taps),build/synth_work/taps$(taps));)

build/synth_work/taps%/summary.txt: build/render_part/synth/inputs.sha256
	@echo "synthesis of render_part at KERNEL_TAPS=$*"
	@mkdir -p $(@D)
	@sed -E 's/(KERNEL_TAPS *= *)[0-9]+/\1$*/' rtl/render_part/render_pkg.sv > $(@D)/render_pkg.sv
	@grep -Eq 'KERNEL_TAPS *= *$*\b' $(@D)/render_pkg.sv || { echo "KERNEL_TAPS not found in render_pkg.sv"; exit 1; }
	@gatesyn tools/synth.tcl render_part $(@D) $(SYNTH_THREADS) $(SDC_render_part) \
	  $(patsubst rtl/render_part/render_pkg.sv,$(@D)/render_pkg.sv,$(RTL_render_part)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

clean-synth:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/synth build/$(level)/equiv) build/synth_work/taps*

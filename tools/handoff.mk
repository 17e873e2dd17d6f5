# Hand-off views of both levels for the chip, from the routed databases

# Release 2.1, the 166.7 MHz grade with power recovery, as make layout builds it
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := build/handoff_logs
HANDOFF_TOP_DATABASE := build/paola_lwr/layout/finish.odb
HANDOFF_TOP_FINAL := build/paola_lwr/final/paola_lwr
HANDOFF_FLAT_TIMING := flat-timing
HANDOFF_MEASURE_OUT = $(MEASURE_OUT)
HANDOFF_LEVELS := render_part paola_lwr
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= python3
HANDOFF_IR_LEVELS := render_part paola_lwr
HANDOFF_SDC_FILES := $(wildcard constraints/*.sdc)

# This file is read before tools/layout.mk, which sets the same folder, and
# the rules below need it as they are read.
PARTITION_VIEWS ?= build/render_part/views

handoff_database = $(if $(filter paola_lwr,$(1)),$(HANDOFF_TOP_DATABASE),build/$(1)/layout/finish.odb)
handoff_final = $(if $(filter paola_lwr,$(1)),$(HANDOFF_TOP_FINAL),build/$(1)/final/$(1))
handoff_signoff = build/signoff/$(CONFIG_$(1))

# One layout-tool session of flow/handoff.tcl
# $(1) level, $(2) view, $(3) output file, $(4) further environment
handoff_session = @echo "handoff $(1) $(2): $(3)" && mkdir -p $(HANDOFF_LOGS) $(dir $(3)) && \
  LEVEL=$(1) VIEW=$(2) OUT_FILE=$(3) DATABASE=$(call handoff_database,$(1)) FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) $(4) \
  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_LOGS)/$(notdir $(3)).log flow/handoff.tcl \
  > $(HANDOFF_LOGS)/$(notdir $(3)).out 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(notdir $(3)).out; rm -f $(3); exit 1; }

# GDS
HANDOFF_GDS := $(HANDOFF_DIR)/gds/paola_lwr.gds $(HANDOFF_DIR)/gds/render_part.gds $(HANDOFF_DIR)/gds/paola_lwr_no_partitions.gds

$(HANDOFF_DIR)/gds/%.gds: $(call handoff_database,%)
	@mkdir -p $(@D)
	cp $(call handoff_final,$*).gds $@

$(HANDOFF_DIR)/gds/paola_lwr_no_partitions.gds: $(call handoff_database,paola_lwr) flow/handoff.tcl
	$(call handoff_session,paola_lwr,gds,$@)

# Netlists
HANDOFF_NETLISTS := $(HANDOFF_DIR)/netlist/paola_lwr.v $(HANDOFF_DIR)/netlist/render_part.v $(HANDOFF_DIR)/netlist/paola_lwr_flat.v

$(HANDOFF_DIR)/netlist/%.v: $(call handoff_database,%)
	@mkdir -p $(@D)
	cp $(call handoff_final,$*).v $@

$(HANDOFF_DIR)/netlist/paola_lwr_flat.v: $(call handoff_database,paola_lwr) $(call handoff_database,render_part) flow/handoff.tcl
	$(call handoff_session,paola_lwr,flat,$@,NETLIST=$(call handoff_final,paola_lwr).v PARTITION_NETLIST=$(call handoff_final,render_part).v)

# Abstracts with antenna data
# test_mode reaches nothing inside the partition (an unread input in
# the partition's sign-off configuration), so it is the one pin left without antenna data.
ANTENNA_UNREAD_render_part := test_mode
ANTENNA_UNREAD_paola_lwr :=
ANTENNA_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PARTITION_ANTENNA_LEF := $(PARTITION_VIEWS)/render_part_antenna.lef
ANTENNA_LEFS_render_part := $(ANTENNA_KIT_LEF)/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ANTENNA_LEFS_paola_lwr := $(ANTENNA_KIT_LEF)/sg13g2_stdcell.lef $(ANTENNA_KIT_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
ANTENNA_PARTITIONS_paola_lwr := $(PARTITION_ANTENNA_LEF)

# $(1) abstract, $(2) DEF, $(3) cell and macro LEFs, $(4) partition LEFs, $(5) unread pins, $(6) output, $(7) report
lef_antenna = $(HANDOFF_PYTHON) scripts/lef_antenna.py --abstract $(1) --def $(2) $(addprefix --lef ,$(3)) \
  $(addprefix --partition ,$(4)) $(addprefix --unread ,$(5)) --out $(6) $(if $(7),--report $(7))

$(PARTITION_ANTENNA_LEF) $(HANDOFF_LOGS)/render_part_antenna.txt &: $(PARTITION_VIEWS)/render_part.lef \
    $(call handoff_database,render_part) scripts/lef_antenna.py
	@mkdir -p $(HANDOFF_LOGS)
	$(call lef_antenna,$<,$(call handoff_final,render_part).def,$(ANTENNA_LEFS_render_part),,$(ANTENNA_UNREAD_render_part),\
	  $(PARTITION_ANTENNA_LEF),$(HANDOFF_LOGS)/render_part_antenna.txt)

$(HANDOFF_DIR)/lef/render_part.lef: $(PARTITION_ANTENNA_LEF)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LOGS)/paola_lwr_abstract.lef: $(call handoff_database,paola_lwr) flow/handoff.tcl
	$(call handoff_session,paola_lwr,lef,$@)

$(HANDOFF_DIR)/lef/paola_lwr.lef $(HANDOFF_LOGS)/paola_lwr_antenna.txt &: $(HANDOFF_LOGS)/paola_lwr_abstract.lef \
    $(PARTITION_ANTENNA_LEF) scripts/lef_antenna.py
	@mkdir -p $(HANDOFF_DIR)/lef
	$(call lef_antenna,$<,$(call handoff_final,paola_lwr).def,$(ANTENNA_LEFS_paola_lwr),$(ANTENNA_PARTITIONS_paola_lwr),\
	  $(ANTENNA_UNREAD_paola_lwr),$(HANDOFF_DIR)/lef/paola_lwr.lef,$(HANDOFF_LOGS)/paola_lwr_antenna.txt)

# Timing views of the top, one session a corner, timed without port drivers
# The sessions write to the logs folder, and the hand-off folder takes a copy,
# which for the typical view also carries power.
HANDOFF_TIMING_LIBS := $(HANDOFF_LOGS)/lib
HANDOFF_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING_LIBS)/paola_lwr_$(corner).lib)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/paola_lwr_$(corner).lib)
.SECONDARY: $(HANDOFF_TIMING_VIEWS)

$(HANDOFF_TIMING_LIBS)/paola_lwr_%.lib $(HANDOFF_LOGS)/paola_lwr_%.lib.log &: $(call handoff_database,paola_lwr) \
    $(HANDOFF_DIR)/spef/paola_lwr.spef $(PARTITION_VIEWS)/render_part_%.lib flow/handoff.tcl $(HANDOFF_SDC_FILES)
	$(call handoff_session,paola_lwr,lib,$(HANDOFF_TIMING_LIBS)/paola_lwr_$*.lib,CORNER=$* SDC=$(SDC_paola_lwr) PORT_DRIVERS=0 \
	  SPEF=$(HANDOFF_DIR)/spef/paola_lwr.spef)

$(HANDOFF_DIR)/lib/paola_lwr_%.lib: $(HANDOFF_TIMING_LIBS)/paola_lwr_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Power in the typical view
# The top's sign-off run gives the workload's power at the typical corner
# only, so the slow and fast views stay timing-only.
HANDOFF_POWER_REPORT ?= $(call handoff_signoff,paola_lwr)/report.json
HANDOFF_POWER_CLOCK := core_clk
HANDOFF_POWER_PERIOD := $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3}' constraints/grade.sdc)

# $(1) timing view, $(2) sign-off report, $(3) output
liberty_power = $(HANDOFF_PYTHON) scripts/liberty_power.py --liberty $(1) --report $(2) \
  --clock $(HANDOFF_POWER_CLOCK) --period $(HANDOFF_POWER_PERIOD) --out $(3)

$(HANDOFF_DIR)/lib/paola_lwr_typ.lib: $(HANDOFF_TIMING_LIBS)/paola_lwr_typ.lib $(HANDOFF_POWER_REPORT) \
    scripts/liberty_power.py constraints/grade.sdc
	@mkdir -p $(@D)
	$(call liberty_power,$<,$(HANDOFF_POWER_REPORT),$@) || { rm -f $@; exit 1; }

# Parasitics of both levels
HANDOFF_SPEFS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/spef/$(level).spef)

$(HANDOFF_DIR)/spef/%.spef: $(call handoff_database,%) flow/handoff.tcl
	$(call handoff_session,$*,spef,$@)

# Constraints of both levels and modes, resolved on the built tree
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(level)_$(mode).sdc))

define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc: $(call handoff_database,$(1)) $(HANDOFF_DIR)/spef/$(1).spef flow/handoff.tcl \
    $(HANDOFF_SDC_FILES) /opt/signoff/sdc.tcl
	$$(call handoff_session,$(1),sdc,$$@,SDC=constraints/$(1)_$(2).sdc SPEF=$(HANDOFF_DIR)/spef/$(1).spef)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Flat timing and IR reports
# Flat timing must have passed. The IR reports are taken where a sign-off run
# has left them, and the README lists those that are missing.
.PHONY: handoff-reports
handoff-reports: $(HANDOFF_FLAT_TIMING)
	@rm -rf $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/ir
	@mkdir -p $(HANDOFF_DIR)/timing
	cp $(HANDOFF_MEASURE_OUT)/flat_timing.txt $(foreach run,$(MEASURE_RUNS),$(addprefix $(HANDOFF_MEASURE_OUT)/timing/$(run),.txt .rpt .paths .log)) \
	  $(HANDOFF_DIR)/timing/
	@$(foreach level,$(HANDOFF_IR_LEVELS),\
	  if [ -d $(call handoff_signoff,$(level))/ir ]; then mkdir -p $(HANDOFF_DIR)/ir && cp -r $(call handoff_signoff,$(level))/ir $(HANDOFF_DIR)/ir/$(level); \
	  else echo "no IR reports of $(level) in $(call handoff_signoff,$(level))/ir"; fi;)

# Caveats that only the view sessions' logs show: a partition view timed
# without the extracted wires, and a top view without the exceptions that end
# at internal pins
PARTITION_VIEWS_WITHOUT_WIRES = $(foreach corner,$(PARTITION_CORNERS),$(if $(shell grep -l 'LPN-0014' $(PARTITION_VIEWS)/$(corner).log 2>/dev/null),$(corner)))
HANDOFF_EXCEPTIONS_LEFT_OUT = $(foreach corner,$(HANDOFF_CORNERS),$(if $(shell grep -l 'LPN-0006' $(HANDOFF_LOGS)/paola_lwr_$(corner).lib.log 2>/dev/null),$(corner)))

# The kit's Liberty files of a corner, as both levels' settings give them
handoff_corner_libs = $(filter-out $(PARTITION_VIEWS)/%,$(sort $(foreach level,$(HANDOFF_LEVELS),$(shell \
  printf 'source flow/%s/settings.tcl\nputs [dict get $$corner_libs %s]\n' $(level) $(1) | PARTITION_VIEWS=$(PARTITION_VIEWS) tclsh))))

HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/lef/paola_lwr.lef $(HANDOFF_DIR)/lef/render_part.lef \
  $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-gds handoff-netlists handoff-lef handoff-lib handoff-spef handoff-sdc
handoff-gds: $(HANDOFF_GDS)
handoff-netlists: $(HANDOFF_NETLISTS)
handoff-lef: $(HANDOFF_DIR)/lef/paola_lwr.lef $(HANDOFF_DIR)/lef/render_part.lef
handoff-lib: $(HANDOFF_LIBS)
handoff-spef: $(HANDOFF_SPEFS)
handoff-sdc: $(HANDOFF_SDCS)

# The README reads the antenna reports and the view sessions' logs
HANDOFF_README_INPUTS = $(HANDOFF_LOGS)/render_part_antenna.txt $(HANDOFF_LOGS)/paola_lwr_antenna.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/paola_lwr_$(corner).lib.log) \
  $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS)/$(corner).log)

handoff: $(HANDOFF_FILES) $(HANDOFF_README_INPUTS) $(HANDOFF_POWER_REPORT) handoff-reports scripts/handoff_readme.py
	$(HANDOFF_PYTHON) scripts/handoff_readme.py --dir $(HANDOFF_DIR) --power-report $(HANDOFF_POWER_REPORT) \
	  --target gds=handoff-gds --target netlist=handoff-netlists --target lef=handoff-lef --target lib=handoff-lib \
	  --target spef=handoff-spef --target sdc=handoff-sdc --target timing=$(HANDOFF_FLAT_TIMING) --target ir=handoff-reports \
	  --ir-levels "$(HANDOFF_IR_LEVELS)" --rules $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner-libs $(corner) "$(call handoff_corner_libs,$(corner))") \
	  --antenna $(HANDOFF_LOGS)/render_part_antenna.txt --antenna $(HANDOFF_LOGS)/paola_lwr_antenna.txt \
	  --views-without-wires "$(PARTITION_VIEWS_WITHOUT_WIRES)" --exceptions-left-out "$(HANDOFF_EXCEPTIONS_LEFT_OUT)"
	@ls -l $(HANDOFF_DIR)

# Self-test of the antenna completion
# A block with known sums must come out as expected, the partition's own
# abstract must pass, and a DEF without one pin's net, an abstract with a pin
# that the DEF lacks and an unread pin left undeclared must each fail.
ANTENNA_SELFTEST := build/handoff_selftest
ANTENNA_CASES := tests/cases/handoff
ANTENNA_CASE_LEFS := $(ANTENNA_KIT_LEF)/sg13g2_stdcell.lef

.PHONY: lef-antenna-selftest
lef-antenna-selftest: $(PARTITION_VIEWS)/render_part.lef $(call handoff_database,render_part) scripts/lef_antenna.py
	@mkdir -p $(ANTENNA_SELFTEST)
	@echo "antenna data of the test block, which must match the expected abstract"
	@$(call lef_antenna,$(ANTENNA_CASES)/antenna_block.lef,$(ANTENNA_CASES)/antenna_block.def,$(ANTENNA_CASE_LEFS),\
	  $(ANTENNA_CASES)/antenna_part.lef,test_in,$(ANTENNA_SELFTEST)/antenna_block.lef)
	@diff $(ANTENNA_CASES)/antenna_block_expected.lef $(ANTENNA_SELFTEST)/antenna_block.lef
	@echo "antenna data of the partition's abstract, which must pass"
	@$(call lef_antenna,$<,$(call handoff_final,render_part).def,$(ANTENNA_LEFS_render_part),,$(ANTENNA_UNREAD_render_part),$(ANTENNA_SELFTEST)/render_part.lef)
	@echo "a DEF without the net of busy, which must fail"
	@awk '/^NETS /{nets = 1} nets && /^    - busy /{skip = 1} !skip; skip && / ;$$/{skip = 0}' $(call handoff_final,render_part).def > $(ANTENNA_SELFTEST)/no_busy_net.def
	@! $(call lef_antenna,$<,$(ANTENNA_SELFTEST)/no_busy_net.def,$(ANTENNA_LEFS_render_part),,$(ANTENNA_UNREAD_render_part),$(ANTENNA_SELFTEST)/bad.lef) \
	  > $(ANTENNA_SELFTEST)/no_busy_net.log 2>&1
	@grep -q "pin busy is on no net of the DEF" $(ANTENNA_SELFTEST)/no_busy_net.log
	@echo "an abstract with a pin that the DEF lacks, which must fail"
	@awk '/^  PIN busy$$/{copy = 1} copy{block = block $$0 "\n"} 1; /^  END busy$$/{copy = 0; gsub(/busy/, "busy_spare", block); printf "%s", block}' \
	  $< > $(ANTENNA_SELFTEST)/extra_pin.lef
	@! $(call lef_antenna,$(ANTENNA_SELFTEST)/extra_pin.lef,$(call handoff_final,render_part).def,$(ANTENNA_LEFS_render_part),,$(ANTENNA_UNREAD_render_part),$(ANTENNA_SELFTEST)/bad.lef) \
	  > $(ANTENNA_SELFTEST)/extra_pin.log 2>&1
	@grep -q "pin busy_spare of the abstract is not a pin of the DEF" $(ANTENNA_SELFTEST)/extra_pin.log
	@echo "the partition's abstract with test_mode not declared unread, which must fail"
	@! $(call lef_antenna,$<,$(call handoff_final,render_part).def,$(ANTENNA_LEFS_render_part),,,$(ANTENNA_SELFTEST)/bad.lef) \
	  > $(ANTENNA_SELFTEST)/undeclared.log 2>&1
	@grep -q "pin test_mode has no gate and no diffusion" $(ANTENNA_SELFTEST)/undeclared.log
	@echo "lef-antenna self-test: the test block and the partition passed, every bad input failed"

# Self-test of the power in the typical view
# A report without power_mw and a view with internal power on core_clk must
# each fail, and the typical view must come out with the report's leakage in
# its pW and the dynamic energy a cycle in its pJ (pF x V^2).
LIBERTY_POWER_SELFTEST := build/handoff_selftest/liberty_power

.PHONY: handoff-liberty-power-selftest
handoff-liberty-power-selftest: $(HANDOFF_TIMING_LIBS)/paola_lwr_typ.lib $(HANDOFF_POWER_REPORT) scripts/liberty_power.py
	@mkdir -p $(LIBERTY_POWER_SELFTEST)
	@echo "a report without power_mw, which must fail"
	@$(HANDOFF_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(HANDOFF_POWER_REPORT) $(LIBERTY_POWER_SELFTEST)/no_power.json
	@! $(call liberty_power,$<,$(LIBERTY_POWER_SELFTEST)/no_power.json,$(LIBERTY_POWER_SELFTEST)/bad.lib) \
	  > $(LIBERTY_POWER_SELFTEST)/no_power.log 2>&1
	@grep -q "gives no figure power_mw" $(LIBERTY_POWER_SELFTEST)/no_power.log
	@echo "a view with internal power on core_clk already, which must fail"
	@awk '{print} /^    pin\("core_clk"\) \{$$/ {print "      internal_power() {"; print "        rise_power(scalar) {"; \
	  print "          values(\"1\");"; print "        }"; print "        fall_power(scalar) {"; print "          values(\"0\");"; \
	  print "        }"; print "      }"}' $< > $(LIBERTY_POWER_SELFTEST)/clock_power.lib
	@! $(call liberty_power,$(LIBERTY_POWER_SELFTEST)/clock_power.lib,$(HANDOFF_POWER_REPORT),$(LIBERTY_POWER_SELFTEST)/bad.lib) \
	  > $(LIBERTY_POWER_SELFTEST)/clock_power.log 2>&1
	@grep -q "already carries power: internal_power in pin core_clk" $(LIBERTY_POWER_SELFTEST)/clock_power.log
	@echo "the typical view, whose leakage and energy a cycle must match the report"
	@$(call liberty_power,$<,$(HANDOFF_POWER_REPORT),$(LIBERTY_POWER_SELFTEST)/typ.lib) > $(LIBERTY_POWER_SELFTEST)/typ.log 2>&1 \
	  || { cat $(LIBERTY_POWER_SELFTEST)/typ.log; exit 1; }
	@grep -q '^  leakage_power_unit : 1pW;$$' $(LIBERTY_POWER_SELFTEST)/typ.lib
	@grep -q '^  capacitive_load_unit (1,pF);$$' $(LIBERTY_POWER_SELFTEST)/typ.lib
	@grep -q '^  voltage_unit : "1V";$$' $(LIBERTY_POWER_SELFTEST)/typ.lib
	@leakage=$$(sed -n 's/^    cell_leakage_power : \([0-9.]*\);$$/\1/p' $(LIBERTY_POWER_SELFTEST)/typ.lib); \
	  energy=$$(awk '/^    pin\("/ {clock = /"core_clk"/} clock && /rise_power/ {rise = 1} \
	    clock && rise && /values/ {gsub(/[^0-9.]/, ""); print; exit}' $(LIBERTY_POWER_SELFTEST)/typ.lib); \
	  figures=$$($(HANDOFF_PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print(figures["power_mw"], figures["leakage_power_mw"])' $(HANDOFF_POWER_REPORT)); \
	  echo "cell_leakage_power $$leakage pW, core_clk rise_power $$energy pJ, report power and leakage $$figures mW"; \
	  echo "$$leakage $$energy $$figures" | awk -v period=$(HANDOFF_POWER_PERIOD) \
	    'function near(value, expected) {return expected > 0 && (value - expected) ^ 2 <= (1e-5 * expected) ^ 2} \
	    NF == 4 && near($$1, $$4 * 1e9) && near($$2, ($$3 - $$4) * period) {good = 1} END {exit !good}'
	@echo "liberty-power self-test: both bad inputs failed, the typical view carries the report's power"

# Power of the sign-off runs by level, group and unit

POWER_RUN_render_part ?= build/signoff/$(CONFIG_render_part)
POWER_RUN_paola_lwr ?= build/signoff/$(CONFIG_paola_lwr)
BREAKDOWN_NETLIST_render_part ?= $(POWER_RUN_render_part)/layout/final.v
BREAKDOWN_NETLIST_paola_lwr ?= $(POWER_RUN_paola_lwr)/layout/final.v
BREAKDOWN_VIEW ?= build/render_part/views/render_part_typ.lib
BREAKDOWN_COMMIT ?= $(shell git rev-parse --short HEAD)
BREAKDOWN_TOLERANCE ?= 0.1
BREAKDOWN_OUT ?= build/power
BREAKDOWN_DOC ?= doc/power_breakdown_tables.rst
BREAKDOWN_STA ?= sta
BREAKDOWN_PYTHON ?= python3
BREAKDOWN_TIMEOUT ?= 1800
BREAKDOWN_SELFTEST = $(BREAKDOWN_OUT)/selftest
BREAKDOWN_LEVELS := render_part paola_lwr

# Typical libraries
BREAKDOWN_STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
breakdown_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib
BREAKDOWN_MACRO_LIBS_render_part = $(call breakdown_sram,RM_IHPSG13_2P_256x32_c2_bm_bist)
BREAKDOWN_MACRO_LIBS_paola_lwr = $(call breakdown_sram,RM_IHPSG13_1P_256x64_c2_bm_bist) $(BREAKDOWN_VIEW)

# Instance power of one level
# $(1) level, $(2) output folder, $(3) activity file
breakdown_level = { rm -rf $(2) && mkdir -p $(2) && \
  DESIGN=$(1) OUT=$(2)/breakdown.txt NETLIST=$(BREAKDOWN_NETLIST_$(1)) STDCELL_LIB=$(BREAKDOWN_STDCELL_LIB) \
  MACRO_LIBS="$(BREAKDOWN_MACRO_LIBS_$(1))" SPEF=$(POWER_RUN_$(1))/parasitics/typ_1p20V_25C.spef \
  SDC=constraints/$(1)_func.sdc ACTIVITY=$(3) \
  timeout $(BREAKDOWN_TIMEOUT) $(BREAKDOWN_STA) -no_splash -exit scripts/power_breakdown.tcl > $(2)/sta.log 2>&1 \
  || { tail -5 $(2)/sta.log; exit 1; }; }

# Tables of both levels
# $(1) partition breakdown, $(2) top breakdown, $(3) output
BREAKDOWN_PARTITION_FILE = $(BREAKDOWN_OUT)/render_part/breakdown.txt
BREAKDOWN_TOP_FILE = $(BREAKDOWN_OUT)/paola_lwr/breakdown.txt
BREAKDOWN_COMMAND = make power-breakdown POWER_RUN_render_part=$(POWER_RUN_render_part) \
  POWER_RUN_paola_lwr=$(POWER_RUN_paola_lwr) BREAKDOWN_VIEW=$(BREAKDOWN_VIEW) BREAKDOWN_COMMIT=$(BREAKDOWN_COMMIT)
breakdown_tables = $(BREAKDOWN_PYTHON) scripts/power_breakdown.py \
  --commit $(BREAKDOWN_COMMIT) --tolerance $(BREAKDOWN_TOLERANCE) \
  --level $(1) $(POWER_RUN_render_part) --level $(2) $(POWER_RUN_paola_lwr) \
  --command "$(strip $(BREAKDOWN_COMMAND))" --output $(3)

.PHONY: power-breakdown power-breakdown-levels power-breakdown-selftest

power-breakdown-levels:
	@test -n "$(BREAKDOWN_COMMIT)" || { echo "BREAKDOWN_COMMIT names no commit"; exit 1; }
	@$(foreach level,$(BREAKDOWN_LEVELS),echo "power breakdown of $(level) from $(POWER_RUN_$(level))" && \
	  $(call breakdown_level,$(level),$(BREAKDOWN_OUT)/$(level),$(POWER_RUN_$(level))/activity/activity.tcl) && ) true

power-breakdown: power-breakdown-levels
	@rm -f $(BREAKDOWN_OUT)/power_breakdown_tables.rst
	@$(call breakdown_tables,$(BREAKDOWN_PARTITION_FILE),$(BREAKDOWN_TOP_FILE),$(BREAKDOWN_OUT)/power_breakdown_tables.rst)
	cp $(BREAKDOWN_OUT)/power_breakdown_tables.rst $(BREAKDOWN_DOC)

# $(1) name of the case, $(2) command that must fail, $(3) text its log must hold
define breakdown_expect_failure
	@if ( $(2) ) > $(BREAKDOWN_SELFTEST)/$(1).log 2>&1; then \
	  echo "power-breakdown self-test: $(1) passed, but must fail"; exit 1; fi
	@grep -q '$(3)' $(BREAKDOWN_SELFTEST)/$(1).log || { \
	  echo "power-breakdown self-test: '$(3)' missing from $(BREAKDOWN_SELFTEST)/$(1).log"; exit 1; }
	@test ! -e $(BREAKDOWN_SELFTEST)/$(1).rst || { echo "power-breakdown self-test: $(1) left tables"; exit 1; }
endef

# Bad copies: the partition's instance list without its largest instance, the
# top's activity cut in the middle of a line, and cut after half its lines
BREAKDOWN_TOP_ACTIVITY = $(POWER_RUN_paola_lwr)/activity/activity.tcl

power-breakdown-selftest: power-breakdown-levels
	@rm -rf $(BREAKDOWN_SELFTEST) && mkdir -p $(BREAKDOWN_SELFTEST)
	@echo "power breakdown of the runs as they are, which must pass"
	@$(call breakdown_tables,$(BREAKDOWN_PARTITION_FILE),$(BREAKDOWN_TOP_FILE),$(BREAKDOWN_SELFTEST)/good.rst) \
	  > $(BREAKDOWN_SELFTEST)/good.log 2>&1 \
	  || { cat $(BREAKDOWN_SELFTEST)/good.log; exit 1; }
	@echo "power breakdown without the partition's largest instance, which must fail"
	@largest=$$(awk -F'\t' '$$1 == "instance" && $$8 + 0 > most {most = $$8 + 0; name = $$2} END {print name}' \
	  $(BREAKDOWN_PARTITION_FILE)) && echo "  dropped $$largest" && \
	  awk -F'\t' -v name="$$largest" 'BEGIN {OFS = "\t"} $$1 == "instance" && $$2 == name {next} \
	    $$1 == "end" {$$2 -= 1} 1' $(BREAKDOWN_PARTITION_FILE) > $(BREAKDOWN_SELFTEST)/dropped.txt
	$(call breakdown_expect_failure,dropped,$(call breakdown_tables,$(BREAKDOWN_SELFTEST)/dropped.txt,$(BREAKDOWN_TOP_FILE),$(BREAKDOWN_SELFTEST)/dropped.rst),render_part: own total .* over the $(BREAKDOWN_TOLERANCE) % tolerance)
	@echo "power breakdown of the top with its activity cut in the middle of a line, which must fail"
	@head -c $$(( $$(wc -c < $(BREAKDOWN_TOP_ACTIVITY)) - 2000 )) $(BREAKDOWN_TOP_ACTIVITY) > $(BREAKDOWN_SELFTEST)/cut_line.tcl
	$(call breakdown_expect_failure,cut_line,$(call breakdown_level,paola_lwr,$(BREAKDOWN_SELFTEST)/cut_line,$(BREAKDOWN_SELFTEST)/cut_line.tcl),could not be read)
	@echo "power breakdown of the top with the second half of its activity cut, which must fail"
	@head -n $$(( $$(wc -l < $(BREAKDOWN_TOP_ACTIVITY)) / 2 )) $(BREAKDOWN_TOP_ACTIVITY) > $(BREAKDOWN_SELFTEST)/cut_half.tcl
	@$(call breakdown_level,paola_lwr,$(BREAKDOWN_SELFTEST)/cut_half,$(BREAKDOWN_SELFTEST)/cut_half.tcl)
	$(call breakdown_expect_failure,cut_half,$(call breakdown_tables,$(BREAKDOWN_PARTITION_FILE),$(BREAKDOWN_SELFTEST)/cut_half/breakdown.txt,$(BREAKDOWN_SELFTEST)/cut_half.rst),paola_lwr: [0-9]* pins not applied)
	@echo "power-breakdown self-test: every bad input failed"

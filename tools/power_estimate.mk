# Power of a layout stage, with activity from a poppy run of the workload on the stage's netlist

POWER_DIR := build/power_estimate
POWER_LEVELS := render_part paola_lwr
STAGE ?= cts
POWER_SUFFIX ?=
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 3600
POWER_TOOL ?= openroad
POWER_MIN_SHARE ?= 0.95
POWER_TEST ?= workload
POWER_PERIOD_NS ?= 6.0
# Start of the activity window (ns). The sign-off counts the whole run.
POWER_FROM_NS ?= 0
power_run = $(POWER_DIR)/$(1)_$(STAGE)$(POWER_SUFFIX)
# $(1) step, $(2) run folder
power_time = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(2)/times.txt timeout $(POWER_TIMEOUT)

# Stage to estimate
# A DEF with its netlist (POWER_DEF_LEVEL, POWER_NETLIST_LEVEL) stands in for
# the database, such as a release's final views. POWER_SPEF_LEVEL reads
# extracted parasitics in place of the estimate.
POWER_DB_render_part ?= build/render_part/layout/$(STAGE).odb
POWER_DB_paola_lwr ?= build/paola_lwr/layout/$(STAGE).odb
POWER_DEF_render_part ?=
POWER_DEF_paola_lwr ?=
POWER_NETLIST_render_part ?=
POWER_NETLIST_paola_lwr ?=
POWER_SPEF_render_part ?=
POWER_SPEF_paola_lwr ?=

# Bench and scope of each level
# The partition runs inside the top's RTL, all four instances as netlists,
# and the top's netlist runs with the partition's.
POWER_TB := tb/paola_model_pkg.sv tb/paola_model_check_pkg.sv tb/paola_tb.sv
POWER_BENCH_render_part := $(filter %_pkg.sv,$(RTL_paola_lwr)) \
  $(filter-out %_pkg.sv $(call rtl_files,rtl/render_part),$(RTL_paola_lwr)) $(POWER_TB)
POWER_BENCH_paola_lwr := $(filter %_pkg.sv,$(RTL_paola_lwr)) $(POWER_TB)
POWER_SCOPE_render_part := paola_tb.dut.u_part0
POWER_SCOPE_paola_lwr := paola_tb.dut
POWER_PART_NETLIST ?= $(firstword $(wildcard build/render_part/final/render_part.v) $(call power_run,render_part)/stage.v)
POWER_NETLISTS_render_part = $(call power_run,render_part)/stage.v
POWER_NETLISTS_paola_lwr = $(call power_run,paola_lwr)/stage.v $(call power_run,paola_lwr)/partition.v

# Partitions of the top
# The top adds four times the partition's estimate at the same stage, or with
# POWER_PARTITION_FIGURE=signoff the figure of the partition's sign-off report.
POWER_PARTITION_FIGURE ?= estimate
POWER_SIGNOFF_REPORT ?= build/signoff/$(CONFIG_render_part)/report.json
POWER_VIEWS ?= $(PARTITION_VIEWS)
POWER_VIEW_FILES = $(POWER_VIEWS)/render_part.lef $(POWER_VIEWS)/render_part_typ.lib
POWER_PARTITION_POWER = $(if $(filter signoff,$(POWER_PARTITION_FIGURE)),$(POWER_SIGNOFF_REPORT),$(call power_run,render_part)/summary.txt)
POWER_PARTITIONS_render_part :=
POWER_PARTITIONS_paola_lwr := u_part0 u_part1 u_part2 u_part3

# Date of each source file
# $(1) files, $(2) note
power_source = for file in $(1); do echo "$$file $$(date -r $$file '+%F %T')"; done > $(2)

# Zero-delay run of the workload with the cells' functional models
# $(1) bench files, $(2) netlists, $(3) scope, $(4) activity file, $(5) log without .log, $(6) run folder
power_sim = $(call power_time,workload run,$(6)) poppy sim $(1) $(2) $(SIM_MODELS) -DFUNCTIONAL -nospecify \
  --top paola_tb --seed 1 --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
  +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) --activity $(4) --activity-scope $(3) \
  --activity-from $$(awk 'BEGIN { printf "%d", $(POWER_FROM_NS) * 1000 }') > $(5).log 2>&1 \
  || { rm -f $(4); tail -20 $(5).log; exit 1; }; \
  grep -qx "BENCH PASS" $(5).log || { rm -f $(4); grep -m 5 "BENCH FAIL" $(5).log; echo "$(5).log: no BENCH PASS line"; exit 1; }

# Power step of the estimate
# $(1) level, $(2) run folder, $(3) DEF, $(4) activity table, $(5) SDC, $(6) log
power_step = $(call power_time,power,$(2)) env STEP=power LEVEL=$(1) STAGE=$(STAGE) OUT_DIR=$(2) DEF=$(3) ACTIVITY=$(4) \
  SDC=$(5) SOURCE=$(2)/source.txt SPEF=$(POWER_SPEF_$(1)) PARTITIONS="$(POWER_PARTITIONS_$(1))" \
  $(if $(POWER_PARTITIONS_$(1)),PARTITION_POWER=$(POWER_PARTITION_POWER)) MIN_SHARE=$(POWER_MIN_SHARE) \
  FLOW_DIR=flow PARTITION_VIEWS=$(POWER_VIEWS) \
  $(POWER_TOOL) -threads $(POWER_THREADS) -no_splash -exit scripts/power_estimate.tcl > $(6) 2>&1

# Netlist and DEF of the stage
# The export step lives in the power script, but a change to that script
# does not redo the export, which would redo the workload run.
define power_database
$(call power_run,$(1))/stage.def $(call power_run,$(1))/stage.v $(call power_run,$(1))/source.txt &: \
    $(POWER_DB_$(1))
	@mkdir -p $(call power_run,$(1))
	@rm -f $(call power_run,$(1))/times.txt
	cp $(POWER_DB_$(1)) $(call power_run,$(1))/stage.odb
	@$$(call power_source,$(POWER_DB_$(1)),$(call power_run,$(1))/source.txt)
	@$$(call power_time,export,$(call power_run,$(1))) env STEP=export OUT_DIR=$(call power_run,$(1)) \
	  DATABASE=$(call power_run,$(1))/stage.odb $(LAYOUT_TOOL) -threads $(POWER_THREADS) -no_splash -exit \
	  scripts/power_estimate.tcl > $(call power_run,$(1))/export.log 2>&1 \
	  || { rm -f $(call power_run,$(1))/stage.def $(call power_run,$(1))/stage.v; tail -20 $(call power_run,$(1))/export.log; exit 1; }
	@cat $(call power_run,$(1))/source.txt
endef

define power_views
$(call power_run,$(1))/stage.def $(call power_run,$(1))/stage.v $(call power_run,$(1))/source.txt &: \
    $(POWER_DEF_$(1)) $(POWER_NETLIST_$(1))
	@test -n "$(POWER_NETLIST_$(1))" || { echo "POWER_DEF_$(1) needs POWER_NETLIST_$(1)"; exit 1; }
	@mkdir -p $(call power_run,$(1))
	@rm -f $(call power_run,$(1))/times.txt
	cp $(POWER_DEF_$(1)) $(call power_run,$(1))/stage.def
	cp $(POWER_NETLIST_$(1)) $(call power_run,$(1))/stage.v
	@$$(call power_source,$(POWER_DEF_$(1)) $(POWER_NETLIST_$(1)),$(call power_run,$(1))/source.txt)
	@cat $(call power_run,$(1))/source.txt
endef

define power_level
$(call power_run,$(1))/activity.saif: $(POWER_BENCH_$(1)) $(POWER_NETLISTS_$(1))
	@echo "power estimate $(1) $(STAGE): workload run"
	@$$(call power_sim,$(POWER_BENCH_$(1)),$(POWER_NETLISTS_$(1)),$(POWER_SCOPE_$(1)),$$@,$(call power_run,$(1))/sim,$(call power_run,$(1)))
	@tail -1 $(call power_run,$(1))/times.txt

$(call power_run,$(1))/activity.txt: $(call power_run,$(1))/activity.saif scripts/power_estimate_saif.py
	python3 scripts/power_estimate_saif.py $$< --scope $(POWER_SCOPE_$(1)) --timescale 1ps --from-ns $(POWER_FROM_NS) -o $$@

$(call power_run,$(1))/summary.txt: $(call power_run,$(1))/stage.def $(call power_run,$(1))/activity.txt \
    scripts/power_estimate.tcl $(SDC_$(1)) $(SDC_SOURCED_$(1)) $(POWER_SPEF_$(1)) \
    $(if $(POWER_PARTITIONS_$(1)),$(POWER_PARTITION_POWER) $(call power_run,$(1))/partition_power.txt $(POWER_VIEW_FILES))
	@echo "power estimate $(1) $(STAGE): power"
	@$$(call power_step,$(1),$(call power_run,$(1)),$(call power_run,$(1))/stage.def,$(call power_run,$(1))/activity.txt,$(SDC_$(1)),$(call power_run,$(1))/power.log) \
	  || { grep -v "^\[\(INFO\|WARNING\) ODB" $(call power_run,$(1))/power.log | tail -20; exit 1; }
	@tail -1 $(call power_run,$(1))/times.txt

.PHONY: power-estimate-$(1)
power-estimate-$(1): $(call power_run,$(1))/summary.txt
	@cat $(call power_run,$(1))/summary.txt $(call power_run,$(1))/times.txt
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call $(if $(POWER_DEF_$(level)),power_views,power_database),$(level))))
$(foreach level,$(POWER_LEVELS),$(eval $(call power_level,$(level))))

# The choice of the partition's figure is kept in a file, which changes only
# with the choice, so that another choice redoes the top's sum.
.PHONY: power-partition-choice
$(call power_run,paola_lwr)/partition_power.txt: power-partition-choice
	@mkdir -p $(dir $@)
	@echo "$(POWER_PARTITION_POWER)" | cmp -s - $@ || echo "$(POWER_PARTITION_POWER)" > $@

$(call power_run,paola_lwr)/partition.v: $(POWER_PART_NETLIST)
	@mkdir -p $(dir $@)
	cp $< $@
	@$(call power_source,$<,$@.source)

# Self-test
# The partition's estimate is given activity written for the top's scope and
# then no SDC. Each must fail, and for its own reason.
POWER_SELFTEST := $(POWER_DIR)/selftest

.PHONY: power-estimate-selftest
power-estimate-selftest: $(call power_run,render_part)/stage.def $(call power_run,render_part)/stage.v \
    $(call power_run,render_part)/activity.txt $(POWER_BENCH_render_part) scripts/power_estimate.tcl scripts/power_estimate_saif.py
	@mkdir -p $(POWER_SELFTEST)
	@rm -f $(POWER_SELFTEST)/times.txt
	@cp $(call power_run,render_part)/source.txt $(POWER_SELFTEST)/source.txt
	@echo "power estimate of render_part with the activity of paola_tb.dut, which must fail"
	@$(call power_sim,$(POWER_BENCH_render_part),$(call power_run,render_part)/stage.v,paola_tb.dut,$(POWER_SELFTEST)/wrong_scope.saif,$(POWER_SELFTEST)/wrong_scope_sim,$(POWER_SELFTEST))
	python3 scripts/power_estimate_saif.py $(POWER_SELFTEST)/wrong_scope.saif --scope paola_tb.dut --timescale 1ps \
	  --from-ns $(POWER_FROM_NS) -o $(POWER_SELFTEST)/wrong_scope.txt
	@if $(call power_step,render_part,$(POWER_SELFTEST),$(call power_run,render_part)/stage.def,$(POWER_SELFTEST)/wrong_scope.txt,$(SDC_render_part),$(POWER_SELFTEST)/wrong_scope.log); then \
	  echo "$(POWER_SELFTEST)/wrong_scope.log: the estimate passed activity of the wrong scope"; exit 1; fi
	@grep "^annotated pins" $(POWER_SELFTEST)/wrong_scope.log
	@grep "^POWER ESTIMATE FAIL: only .* of the pins have a simulated activity" $(POWER_SELFTEST)/wrong_scope.log
	@echo "power estimate of render_part without its SDC, which must fail"
	@if $(call power_step,render_part,$(POWER_SELFTEST),$(call power_run,render_part)/stage.def,$(call power_run,render_part)/activity.txt,$(POWER_SELFTEST)/missing.sdc,$(POWER_SELFTEST)/missing_sdc.log); then \
	  echo "$(POWER_SELFTEST)/missing_sdc.log: the estimate ran without its SDC"; exit 1; fi
	@grep "^POWER ESTIMATE FAIL: SDC .* is missing" $(POWER_SELFTEST)/missing_sdc.log
	@cat $(POWER_SELFTEST)/times.txt
	@echo "power estimate self-test: both bad inputs failed"

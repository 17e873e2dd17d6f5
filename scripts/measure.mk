# Timing, clock, hold-buffer and utilization measurements on the final layouts of both levels

MEASURE_IN ?= build
MEASURE_OUT ?= build/measure
MEASURE_STA ?= sta
MEASURE_OPENROAD ?= openroad
MEASURE_PYTHON ?= python3
MEASURE_TCLSH ?= tclsh
MEASURE_PENDING ?= tb/pending
MEASURE_PARTITIONS := u_part0 u_part1 u_part2 u_part3
MEASURE_MODES := func shift
MEASURE_CORNERS := slow fast
MEASURE_RUNS := $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(mode)_$(corner)))
MEASURE_SELFTEST = $(MEASURE_OUT)/selftest
MEASURE_TIMEOUT ?= 1800
MEASURE_TIME = /usr/bin/time -f "$@: %e s, %M kB" -a -o $(MEASURE_OUT)/times.txt timeout $(MEASURE_TIMEOUT)

# Final views of a level
measure_final = $(MEASURE_IN)/$(1)/final/$(1)
measure_placed = $(MEASURE_IN)/$(1)/layout/place.def
MEASURE_VIEWS = $(MEASURE_IN)/render_part/views

# SPEF of a level at a corner
# A single LEVEL.spef stands for both corners when no corner has its own.
measure_spef = $(firstword $(wildcard $(call measure_final,$(1))_$(2).spef) $(wildcard $(call measure_final,$(1)).spef))
measure_spef_note = $(if $(wildcard $(call measure_final,$(1))_$(2).spef),,$(if $(wildcard $(call measure_final,$(1)).spef),$(1).spef stands in for $(1)_$(2).spef.))

# Flat timing session
# $(1) mode, $(2) corner, $(3) output folder, $(4) top netlist, $(5) top SPEF
measure_flat = { mkdir -p $(3) && \
  { test -n "$(5)" || { echo "no SPEF of paola_lwr for the $(2) corner in $(MEASURE_IN)/paola_lwr/final"; exit 1; }; } && \
  { test -n "$(call measure_spef,render_part,$(2))" || { echo "no SPEF of render_part for the $(2) corner in $(MEASURE_IN)/render_part/final"; exit 1; }; } && \
  MODE=$(1) CORNER=$(2) OUT_DIR=$(3) PARTITIONS="$(MEASURE_PARTITIONS)" \
  TOP_NETLIST=$(4) PART_NETLIST=$(call measure_final,render_part).v \
  TOP_SPEF=$(5) PART_SPEF=$(call measure_spef,render_part,$(2)) \
  SPEF_NOTE="$(strip $(call measure_spef_note,paola_lwr,$(2)) $(call measure_spef_note,render_part,$(2)))" \
  SDC=constraints/paola_lwr_$(1).sdc \
  $(MEASURE_TIME) $(MEASURE_STA) -no_splash -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
  || { tail -20 $(3)/$(1)_$(2).log; exit 1; }; }

# Verdict over run summaries, each of which must be whole and pass
# Accepted misses are to be listed in tb/pending. That list is not read
# yet, so every miss fails, and the message says so once the file exists.
# $(1) summary files, $(2) number of runs, $(3) collected summary
measure_judge = { cat $(1) > $(3) && cat $(3) && \
  test $$(awk 'NF == 15 && $$NF == "PASS"' $(3) | wc -l) -eq $(2) || { \
    echo "flat timing: $$(awk 'NF == 15 && $$NF == "PASS"' $(3) | wc -l) of $(2) runs pass, reports beside $(3)"; \
    if [ -e $(MEASURE_PENDING) ]; then echo "$(MEASURE_PENDING) exists, but accepted misses are not read by this check yet"; fi; \
    exit 1; }; }

$(MEASURE_OUT)/timing/%.txt: $(call measure_final,paola_lwr).v $(call measure_final,render_part).v \
    $(wildcard $(MEASURE_IN)/*/final/*.spef) scripts/flat_timing.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
	@echo "flat timing $*"
	@$(call measure_flat,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(MEASURE_OUT)/timing,$(call measure_final,paola_lwr).v,$(call measure_spef,paola_lwr,$(lastword $(subst _, ,$*))))

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(foreach run,$(MEASURE_RUNS),$(MEASURE_OUT)/timing/$(run).txt)
	@$(call measure_judge,$^,$(words $^),$(MEASURE_OUT)/flat_timing.txt)

# Self-test: a top netlist without u_part3, the partition's SPEF passed off as the top's, and a top
# netlist whose partitions take no tile words
flat-timing-selftest: $(call measure_final,paola_lwr).v
	@mkdir -p $(MEASURE_SELFTEST)
	@echo "flat timing on a top netlist without u_part3, which must fail"
	@awk '/^ *render_part +u_part3 /{skip = 1} !skip; skip && /\);/{skip = 0}' $< > $(MEASURE_SELFTEST)/paola_lwr_no_part3.v
	@! ( $(call measure_flat,func,slow,$(MEASURE_SELFTEST)/no_part3,$(MEASURE_SELFTEST)/paola_lwr_no_part3.v,$(call measure_spef,paola_lwr,slow)) )
	@grep -q "no render_part instance u_part3" $(MEASURE_SELFTEST)/no_part3/func_slow.log
	@echo "flat timing with the partition's SPEF as the top's, which must fail"
	@sed 's/^\*DESIGN "render_part"/*DESIGN "paola_lwr"/' $(call measure_spef,render_part,slow) > $(MEASURE_SELFTEST)/paola_lwr_stray.spef
	@$(call measure_flat,func,slow,$(MEASURE_SELFTEST)/stray_spef,$(call measure_final,paola_lwr).v,$(MEASURE_SELFTEST)/paola_lwr_stray.spef)
	@! ( $(call measure_judge,$(MEASURE_SELFTEST)/stray_spef/func_slow.txt,1,$(MEASURE_SELFTEST)/stray_spef/judged.txt) )
	@grep -q "paola_lwr_stray.spef line [0-9]*, .* not found" $(MEASURE_SELFTEST)/stray_spef/func_slow.spef.log
	@grep -q "^status FAIL.* SPEF warnings" $(MEASURE_SELFTEST)/stray_spef/func_slow.rpt
	@echo "flat timing on a top netlist whose partitions take no tile words, which must fail"
	@awk '/\.tile_data\(\{/{skip = 1; print "    .tile_data(),"; next} skip{if (/\}\),?$$/) skip = 0; next} 1' $< \
	  > $(MEASURE_SELFTEST)/paola_lwr_no_tile_words.v
	@! ( $(call measure_flat,func,slow,$(MEASURE_SELFTEST)/no_tile_words,$(MEASURE_SELFTEST)/paola_lwr_no_tile_words.v,$(call measure_spef,paola_lwr,slow)) \
	  && $(call measure_judge,$(MEASURE_SELFTEST)/no_tile_words/func_slow.txt,1,$(MEASURE_SELFTEST)/no_tile_words/judged.txt) )
	@grep -q "no setup path carries a tile word into a partition" $(MEASURE_SELFTEST)/no_tile_words/func_slow.rpt
	@echo "flat-timing self-test: all three bad inputs failed"

# Clock insertion, skew and SRAM clock window from the functional runs, judged at the slow corner
# SRAM offsets are arrivals less the register mean of both levels. The flow
# aims at the target, and the check accepts the window around it.
CLOCK_INSERTION_LIMIT ?= 5.1
CLOCK_SKEW_LIMIT ?= 0.7
CLOCK_SRAM_TARGET ?= -0.40
CLOCK_SRAM_EARLY ?= -0.55
CLOCK_SRAM_LATE ?= -0.30
CLOCK_SRAMS ?= 24
CLOCK_SRAM_PINS ?= 40
# $(1) judged sinks, $(2) reported sinks, $(3) output folder, $(4) insertion and $(5) skew limit,
# $(6) pending list if not the project's
measure_clock = PENDING=$(or $(6),$(MEASURE_PENDING)) JUDGED=$(1) REPORTED="$(2)" OUT_DIR=$(3) INSERTION_LIMIT=$(4) SKEW_LIMIT=$(5) \
  SRAM_TARGET=$(CLOCK_SRAM_TARGET) SRAM_EARLY=$(CLOCK_SRAM_EARLY) SRAM_LATE=$(CLOCK_SRAM_LATE) \
  EXPECTED_SRAMS=$(CLOCK_SRAMS) EXPECTED_SRAM_PINS=$(CLOCK_SRAM_PINS) PARTITIONS="$(MEASURE_PARTITIONS)" \
  $(MEASURE_TCLSH) scripts/clock_measure.tcl

.PHONY: measure-clock measure-clock-selftest
measure-clock: $(MEASURE_OUT)/timing/func_slow.txt $(MEASURE_OUT)/timing/func_fast.txt scripts/clock_measure.tcl
	$(call measure_clock,$(MEASURE_OUT)/timing/func_slow.sinks,$(MEASURE_OUT)/timing/func_fast.sinks,$(MEASURE_OUT),$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT))

# Self-test: limits below the measured tree, a sink that the clock does not reach, a stale
# pending row, and one SRAM clock pin moved past the late edge of its window
measure-clock-selftest: $(MEASURE_OUT)/timing/func_slow.txt scripts/clock_measure.tcl
	@mkdir -p $(MEASURE_SELFTEST)/clock
	@echo "clock measurement with limits of 1.0 and 0.05 ns, which must fail"
	@! $(call measure_clock,$(MEASURE_OUT)/timing/func_slow.sinks,,$(MEASURE_SELFTEST)/clock,1.0,0.05) > $(MEASURE_SELFTEST)/clock/limits.log 2>&1
	@grep -q "insertion .* over 1.0 ns" $(MEASURE_SELFTEST)/clock/limits.log
	@echo "clock measurement with one register unreached, which must fail"
	@awk '!done && $$2 == "flop" {$$5 = "INF"; done = 1} 1' $(MEASURE_OUT)/timing/func_slow.sinks > $(MEASURE_SELFTEST)/clock/unreached.sinks
	@! $(call measure_clock,$(MEASURE_SELFTEST)/clock/unreached.sinks,,$(MEASURE_SELFTEST)/clock,$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT)) > $(MEASURE_SELFTEST)/clock/unreached.log 2>&1
	@grep -q "has no clock arrival" $(MEASURE_SELFTEST)/clock/unreached.log
	@echo "clock measurement with a pending row under which nothing fails, which must fail"
	@printf 'measure:clock_insertion   stale row\n' > $(MEASURE_SELFTEST)/clock/stale_pending
	@! $(call measure_clock,$(MEASURE_OUT)/timing/func_slow.sinks,,$(MEASURE_SELFTEST)/clock,$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT),$(MEASURE_SELFTEST)/clock/stale_pending) \
	  > $(MEASURE_SELFTEST)/clock/stale.log 2>&1
	@grep -q "listed as pending but does not fail" $(MEASURE_SELFTEST)/clock/stale.log
	@echo "clock measurement with one SRAM clock pin moved past the late edge, which must fail"
	@awk -v early=$(CLOCK_SRAM_EARLY) -v late=$(CLOCK_SRAM_LATE) -v pin_file=$(MEASURE_SELFTEST)/clock/moved_pin \
	  '!moved && $$2 == "sram" {$$5 += late - early + 0.05; moved = 1; pin = $$6; gsub(/[{}]/, "", pin); print pin > pin_file} 1' \
	  $(MEASURE_OUT)/timing/func_slow.sinks > $(MEASURE_SELFTEST)/clock/moved.sinks
	@! $(call measure_clock,$(MEASURE_SELFTEST)/clock/moved.sinks,,$(MEASURE_SELFTEST)/clock,$(CLOCK_INSERTION_LIMIT),$(CLOCK_SKEW_LIMIT)) \
	  > $(MEASURE_SELFTEST)/clock/moved.log 2>&1
	@grep -F "SRAM clock pin $$(cat $(MEASURE_SELFTEST)/clock/moved_pin) at" $(MEASURE_SELFTEST)/clock/moved.log | grep -q "after the late edge"
	@echo "measure-clock self-test: every bad input failed"

# Hold-buffer area against a share of the cell area, the partition counted four times
# The layout tool names the buffers of its hold repair holdN, as
# scripts/hold_area.py explains.
HOLD_BUFFER_PATTERN ?= hold[0-9]+
HOLD_AREA_LIMIT ?= 0.02
MEASURE_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
MEASURE_LEFS = $(MEASURE_PLATFORM_LEF)/sg13g2_tech.lef $(MEASURE_PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(MEASURE_PLATFORM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(MEASURE_VIEWS)/render_part.lef
# $(1) final and $(2) placed DEF of render_part, $(3) limit, $(4) output name
measure_hold = $(MEASURE_PYTHON) scripts/hold_area.py $(foreach lef,$(MEASURE_LEFS),--lef $(lef)) \
  --level render_part 4 $(1) $(2) \
  --level paola_lwr 1 $(call measure_final,paola_lwr).def $(call measure_placed,paola_lwr) \
  --pattern '$(HOLD_BUFFER_PATTERN)' --limit $(3) --report $(4).rpt --summary $(4).txt

.PHONY: measure-hold-area measure-hold-area-selftest
# A miss listed as measure:hold_area in the pending list leaves the check
# open; a listed row under which nothing fails fails it.
measure-hold-area: $(call measure_final,render_part).def $(call measure_final,paola_lwr).def scripts/hold_area.py
	@mkdir -p $(MEASURE_OUT)
	@listed=$$(grep -c '^measure:hold_area[[:space:]]' $(MEASURE_PENDING) 2>/dev/null); \
	if $(call measure_hold,$(call measure_final,render_part).def,$(call measure_placed,render_part),$(HOLD_AREA_LIMIT),$(MEASURE_OUT)/hold_area); then \
	  if [ "$$listed" != 0 ] && [ -n "$$listed" ]; then echo "measure:hold_area is listed as pending but does not fail"; exit 1; fi; \
	else \
	  if [ "$$listed" = 0 ] || [ -z "$$listed" ]; then exit 1; fi; \
	  echo "hold-buffer area: OPEN (listed in $(MEASURE_PENDING))"; \
	fi

# Self-test: a limit below the measured area, and a placed view that already
# holds the hold buffers, so the name no longer singles them out
measure-hold-area-selftest: $(call measure_final,render_part).def $(call measure_final,paola_lwr).def scripts/hold_area.py
	@mkdir -p $(MEASURE_SELFTEST)/hold
	@echo "hold-buffer area against a limit of 0.1%, which must fail"
	@! $(call measure_hold,$<,$(call measure_placed,render_part),0.001,$(MEASURE_SELFTEST)/hold/limit) > $(MEASURE_SELFTEST)/hold/limit.log 2>&1
	@grep -q "of the cell area, over" $(MEASURE_SELFTEST)/hold/limit.log
	@echo "hold-buffer area with the final DEF as the placed one, which must fail"
	@! $(call measure_hold,$<,$<,$(HOLD_AREA_LIMIT),$(MEASURE_SELFTEST)/hold/placed) > $(MEASURE_SELFTEST)/hold/placed.log 2>&1
	@grep -q "matches the hold-buffer name but exists in" $(MEASURE_SELFTEST)/hold/placed.log
	@echo "hold-buffer area with a pending row under which nothing fails, which must fail"
	@printf 'measure:hold_area   stale row\n' > $(MEASURE_SELFTEST)/hold/stale_pending
	@! $(MAKE) -s measure-hold-area MEASURE_PENDING=$(MEASURE_SELFTEST)/hold/stale_pending HOLD_AREA_LIMIT=0.5 \
	  MEASURE_OUT=$(MEASURE_SELFTEST)/hold/stale > $(MEASURE_SELFTEST)/hold/stale.log 2>&1
	@grep -q "listed as pending but does not fail" $(MEASURE_SELFTEST)/hold/stale.log
	@echo "measure-hold-area self-test: the three bad inputs failed"

# Utilization of each level
measure_utilization = LEVEL=$(1) DEF=$(2) FLOW_DIR=flow PARTITION_VIEWS=$(MEASURE_VIEWS) OUT_DIR=$(3) \
  UTILIZATION_LIMITS="$(4)" $(MEASURE_TIME) $(MEASURE_OPENROAD) -no_splash -exit scripts/utilization.tcl \
  > $(3)/utilization_$(1).log 2>&1 || { tail -5 $(3)/utilization_$(1).log; exit 1; }

.PHONY: measure-utilization measure-utilization-selftest
measure-utilization: $(foreach level,render_part paola_lwr,$(call measure_final,$(level)).def) scripts/utilization.tcl
	@mkdir -p $(MEASURE_OUT)
	@$(call measure_utilization,render_part,$(call measure_final,render_part).def,$(MEASURE_OUT))
	@$(call measure_utilization,paola_lwr,$(call measure_final,paola_lwr).def,$(MEASURE_OUT))
	@cat $(MEASURE_OUT)/utilization_render_part.txt $(MEASURE_OUT)/utilization_paola_lwr.txt

# Self-test: an upper limit below the measured figure, and a DEF cut short
measure-utilization-selftest: $(call measure_final,render_part).def scripts/utilization.tcl
	@mkdir -p $(MEASURE_SELFTEST)/utilization
	@echo "utilization against an upper limit of 0.10, which must fail"
	@! ( $(call measure_utilization,render_part,$<,$(MEASURE_SELFTEST)/utilization,0.0 0.10) )
	@grep -q " FAIL$$" $(MEASURE_SELFTEST)/utilization/utilization_render_part.txt
	@echo "utilization of a DEF cut short, which must fail"
	@head -n 200 $< > $(MEASURE_SELFTEST)/utilization/cut.def
	@rm -f $(MEASURE_SELFTEST)/utilization/utilization_render_part.txt
	@! ( $(call measure_utilization,render_part,$(MEASURE_SELFTEST)/utilization/cut.def,$(MEASURE_SELFTEST)/utilization,) )
	@test ! -e $(MEASURE_SELFTEST)/utilization/utilization_render_part.txt
	@echo "measure-utilization self-test: both bad inputs failed"

# Worst path of each path class of the speed-grade plan, functional mode
GRADE_PATH_RUNS := func_slow func_fast
.PHONY: grade-paths
grade-paths: $(foreach run,$(GRADE_PATH_RUNS),$(MEASURE_OUT)/grade/$(run)_classes.txt)
	@for file in $^; do echo "$$file"; cat $$file; done

$(MEASURE_OUT)/grade/%_classes.txt: $(call measure_final,paola_lwr).v $(call measure_final,render_part).v \
    $(wildcard $(MEASURE_IN)/*/final/*.spef) scripts/flat_timing.tcl scripts/grade_paths.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
	@echo "grade paths $*"
	@export EXTRA_REPORT=scripts/grade_paths.tcl; \
	  $(call measure_flat,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(MEASURE_OUT)/grade,$(call measure_final,paola_lwr).v,$(call measure_spef,paola_lwr,$(lastword $(subst _, ,$*))))
	@test -s $@

# Table of the path classes, baseline beside this layout, for the speed-grade
# plan: make grade-table GRADE_BASELINE=folder GRADE_BASELINE_COMMIT=commit
GRADE_TABLE ?= doc/speed_grade_classes.rst
GRADE_RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: grade-table
grade-table: $(foreach run,$(GRADE_PATH_RUNS),$(MEASURE_OUT)/grade/$(run)_classes.txt) scripts/grade_table.py
	$(MEASURE_PYTHON) scripts/grade_table.py --baseline $(GRADE_BASELINE) --release $(MEASURE_OUT)/grade \
	  --baseline-commit $(GRADE_BASELINE_COMMIT) --release-commit $(GRADE_RELEASE_COMMIT) --output $(GRADE_TABLE) \
	  $(if $(GRADE_BASELINE_NAME),--baseline-name "$(GRADE_BASELINE_NAME)") $(if $(GRADE_RELEASE_NAME),--release-name "$(GRADE_RELEASE_NAME)")

.PHONY: measure measure-selftest
measure: flat-timing measure-clock measure-hold-area measure-utilization
measure-selftest: flat-timing-selftest measure-clock-selftest measure-hold-area-selftest measure-utilization-selftest

# SRAM clock arrivals for the clock plan, from the functional flat timing
CLOCK_PLAN_TABLES ?= doc/clock_plan_srams.rst
CLOCK_PLAN_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: clock-plan-tables
clock-plan-tables: $(MEASURE_OUT)/timing/func_slow.txt $(MEASURE_OUT)/timing/func_fast.txt scripts/clock_plan_tables.py
	$(MEASURE_PYTHON) scripts/clock_plan_tables.py --slow $(MEASURE_OUT)/timing/func_slow.sinks --fast $(MEASURE_OUT)/timing/func_fast.sinks \
	  --commit $(CLOCK_PLAN_COMMIT) --srams $(CLOCK_SRAM_PINS) --output $(CLOCK_PLAN_TABLES)

# Row of the run table for the final layouts, from the outputs of make measure
# The row goes to standard output, so that it can be appended to the table:
#   make -s run-row RUN=name NOTES="what changed" >> runs/runs.csv
RUN_ROW_TABLE ?= runs/runs.csv
RUN_ROW_FINAL = $(foreach level,render_part paola_lwr,$(call measure_final,$(level)).v $(call measure_final,$(level)).def) \
  $(wildcard $(MEASURE_IN)/*/final/*.spef)
# $(1) run, $(2) notes, $(3) folder of the measurements, $(4) final views that they must postdate
run_row = $(MEASURE_PYTHON) scripts/run_row.py --run "$(1)" --notes "$(2)" --table $(RUN_ROW_TABLE) \
  --flat $(3)/flat_timing.txt --clock $(3)/clock.txt --hold $(3)/hold_area.txt \
  --utilization $(3)/utilization_paola_lwr.txt --partition-utilization $(3)/utilization_render_part.txt \
  --die $(call measure_final,paola_lwr).def --final $(4)

.PHONY: run-row run-row-selftest
run-row: scripts/run_row.py
	@$(call run_row,$(RUN),$(NOTES),$(MEASURE_OUT),$(RUN_ROW_FINAL))

# Self-test on copies of the measurements: a clock summary missing, cut short or holding one
# line, and a final view newer than the measurements
RUN_ROW_SELFTEST = $(MEASURE_SELFTEST)/run_row
run-row-selftest: scripts/run_row.py
	@rm -rf $(RUN_ROW_SELFTEST) && mkdir -p $(RUN_ROW_SELFTEST)
	@cp $(addprefix $(MEASURE_OUT)/,flat_timing.txt clock.txt hold_area.txt utilization_paola_lwr.txt utilization_render_part.txt) \
	  $(RUN_ROW_SELFTEST)/
	@cp $(RUN_ROW_SELFTEST)/clock.txt $(RUN_ROW_SELFTEST)/clock_whole.txt
	@echo "run row from copies of the measurements, which must pass"
	@$(call run_row,selftest,copies,$(RUN_ROW_SELFTEST),$(RUN_ROW_FINAL)) > $(RUN_ROW_SELFTEST)/row.csv
	@echo "run row without the clock summary, which must fail"
	@rm $(RUN_ROW_SELFTEST)/clock.txt
	@! $(call run_row,selftest,missing,$(RUN_ROW_SELFTEST),$(RUN_ROW_FINAL)) > $(RUN_ROW_SELFTEST)/missing.log 2>&1
	@grep -q "clock.txt is missing" $(RUN_ROW_SELFTEST)/missing.log
	@echo "run row with the clock summary cut in its first line, which must fail"
	@head -c 60 $(RUN_ROW_SELFTEST)/clock_whole.txt > $(RUN_ROW_SELFTEST)/clock.txt
	@! $(call run_row,selftest,cut,$(RUN_ROW_SELFTEST),$(RUN_ROW_FINAL)) > $(RUN_ROW_SELFTEST)/cut.log 2>&1
	@grep -q "clock.txt ends in the middle of a line" $(RUN_ROW_SELFTEST)/cut.log
	@echo "run row with the first line of the clock summary only, which must fail"
	@head -n 1 $(RUN_ROW_SELFTEST)/clock_whole.txt > $(RUN_ROW_SELFTEST)/clock.txt
	@! $(call run_row,selftest,first_line,$(RUN_ROW_SELFTEST),$(RUN_ROW_FINAL)) > $(RUN_ROW_SELFTEST)/first_line.log 2>&1
	@grep -q "clock.txt has no line of func_fast core_clk" $(RUN_ROW_SELFTEST)/first_line.log
	@echo "run row with a final view newer than the measurements, which must fail"
	@cp $(RUN_ROW_SELFTEST)/clock_whole.txt $(RUN_ROW_SELFTEST)/clock.txt
	@touch $(RUN_ROW_SELFTEST)/newer_view
	@! $(call run_row,selftest,stale,$(RUN_ROW_SELFTEST),$(RUN_ROW_FINAL) $(RUN_ROW_SELFTEST)/newer_view) > $(RUN_ROW_SELFTEST)/stale.log 2>&1
	@grep -q "is older than .*newer_view" $(RUN_ROW_SELFTEST)/stale.log
	@echo "run-row self-test: every bad input failed"

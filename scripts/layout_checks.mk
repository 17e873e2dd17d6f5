# TopMetal2 wide-line spacing and supply grid current density

PG_CHECK_DIR ?= build/measure_em
PG_WAIT_MINUTES ?= 240
PG_CHECK_LEVELS := render_part paola_lwr
PG_CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
PG_SUPPLY_NETS := VDD VSS

PG_KIT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PG_SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PG_TECH_LEF := $(PG_KIT_LEF_DIR)/sg13g2_tech.lef
PG_CELL_LEFS_render_part := $(PG_KIT_LEF_DIR)/sg13g2_stdcell.lef $(PG_SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
PG_CELL_LEFS_paola_lwr := $(PG_KIT_LEF_DIR)/sg13g2_stdcell.lef $(PG_KIT_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  build/render_part/views/render_part.lef

# The kit keeps TopMetal2 for the chip supply, so only the top must have some
TM2_OPTIONS_render_part :=
TM2_OPTIONS_paola_lwr := --require-shapes

.PHONY: $(addprefix check-tm2-,$(PG_CHECK_LEVELS)) check-tm2-selftest
.PHONY: $(addprefix check-current-density-,$(PG_CHECK_LEVELS)) check-current-density-selftest

# TopMetal2 spacing on the final GDS
$(addprefix check-tm2-,$(PG_CHECK_LEVELS)): check-tm2-%:
	@mkdir -p $(PG_CHECK_DIR)
	$(PG_CHECK_PYTHON) scripts/tm2_spacing.py build/$*/final/$*.gds --top $* $(TM2_OPTIONS_$*) \
	  --markers $(PG_CHECK_DIR)/$*_tm2.lyrdb

# IR-drop run of the sign-off command, for its per-segment currents
# Only one sign-off run may be active on the machine, so this one waits for
# any other to end, at most PG_WAIT_MINUTES, and fails after that. A failed
# drop check still writes the
# current files, and the command empties its folder first, so a run counts
# as done when they exist. The DEF is copied first and must match the run's
# recorded input, because the layout flow can rewrite it during the run.
define pg_ir_run
$(PG_CHECK_DIR)/$(1)_ir/ir/VDD.current.csv: build/$(1)/final/$(1).def
	@mkdir -p $(PG_CHECK_DIR)
	@waited=0; while pgrep -f "[s]ignoff run" > /dev/null; do \
	  test $$$$waited -lt $(PG_WAIT_MINUTES) || { echo "another sign-off run is still active after $(PG_WAIT_MINUTES) minutes"; exit 1; }; \
	  test $$$$waited -gt 0 || echo "another sign-off run is active: waiting"; \
	  sleep 60; waited=$$$$((waited + 1)); done
	cp build/$(1)/final/$(1).def $(PG_CHECK_DIR)/$(1)_ir.def
	signoff run signoff/$(CONFIG_$(1)).toml --only ir --out $(PG_CHECK_DIR)/$(1)_ir > $(PG_CHECK_DIR)/$(1)_ir.log 2>&1 \
	  || { tail -5 $(PG_CHECK_DIR)/$(1)_ir.log; test -f $$@; }
	@tail -3 $(PG_CHECK_DIR)/$(1)_ir.log
	@grep -q "$$$$(sha256sum < $(PG_CHECK_DIR)/$(1)_ir.def | cut -d' ' -f1)" $(PG_CHECK_DIR)/$(1)_ir/report.json \
	  || { echo "build/$(1)/final/$(1).def changed during the IR run"; rm -f $$@; exit 1; }
endef
$(foreach level,$(PG_CHECK_LEVELS),$(eval $(call pg_ir_run,$(level))))

# Current density of each supply net against the technology LEF
$(addprefix check-current-density-,$(PG_CHECK_LEVELS)): check-current-density-%: $(PG_CHECK_DIR)/%_ir/ir/VDD.current.csv
	$(PG_CHECK_PYTHON) scripts/current_density.py --lef $(PG_TECH_LEF) \
	  $(addprefix --cell-lef ,$(PG_CELL_LEFS_$*)) --def $(PG_CHECK_DIR)/$*_ir.def \
	  --report $(PG_CHECK_DIR)/$*_density_over.tsv \
	  $(foreach net,$(PG_SUPPLY_NETS),$(PG_CHECK_DIR)/$*_ir/ir/$(net).current.csv)

# Self-tests: each bad input must end with its own exit status and message
PG_SELFTEST_DIR := $(PG_CHECK_DIR)/selftest

# $(1) expected status, $(2) command, $(3) log, $(4) text the log must hold
define pg_expect_status
	@$(2) > $(3) 2>&1; status=$$?; tail -2 $(3); \
	  test $$status -eq $(1) || { echo "self-test: $(3) ended with $$status, expected $(1)"; exit 1; }
	$(if $(4),@grep -q '$(4)' $(3) || { echo "self-test: '$(4)' missing from $(3)"; exit 1; })
endef

TM2_CHECK := $(PG_CHECK_PYTHON) scripts/tm2_spacing.py

check-tm2-selftest:
	@mkdir -p $(PG_SELFTEST_DIR)
	$(TM2_CHECK) --write-example bad $(PG_SELFTEST_DIR)/tm2_bad.gds
	$(TM2_CHECK) --write-example good $(PG_SELFTEST_DIR)/tm2_good.gds
	printf 'not a layout\n' > $(PG_SELFTEST_DIR)/tm2_unreadable.gds
	$(call pg_expect_status,1,$(TM2_CHECK) $(PG_SELFTEST_DIR)/tm2_bad.gds --require-shapes,$(PG_SELFTEST_DIR)/tm2_bad.log,TM2.bR at .* space 3.000 um)
	$(call pg_expect_status,0,$(TM2_CHECK) $(PG_SELFTEST_DIR)/tm2_good.gds --require-shapes,$(PG_SELFTEST_DIR)/tm2_good.log,PASS)
	$(call pg_expect_status,1,$(TM2_CHECK) $(PG_SELFTEST_DIR)/tm2_good.gds --layer 135/0 --require-shapes,$(PG_SELFTEST_DIR)/tm2_empty.log,holds no shapes)
	$(call pg_expect_status,2,$(TM2_CHECK) $(PG_SELFTEST_DIR)/tm2_unreadable.gds,$(PG_SELFTEST_DIR)/tm2_unreadable.log,cannot read)
	@echo "check-tm2-selftest: passed"

DENSITY_CHECK := $(PG_CHECK_PYTHON) scripts/current_density.py --lef $(PG_TECH_LEF) --def $(PG_SELFTEST_DIR)/density/example.def

check-current-density-selftest:
	@mkdir -p $(PG_SELFTEST_DIR)
	$(PG_CHECK_PYTHON) scripts/current_density.py --write-examples $(PG_SELFTEST_DIR)/density
	$(call pg_expect_status,0,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/good/VDD.current.csv,$(PG_SELFTEST_DIR)/density_good.log,PASS)
	$(call pg_expect_status,1,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/over/VDD.current.csv,$(PG_SELFTEST_DIR)/density_over.log,OVER VDD Metal1 ratio 1.1364)
	$(call pg_expect_status,2,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/column/VDD.current.csv,$(PG_SELFTEST_DIR)/density_column.log,missing columns: Current)
	$(call pg_expect_status,2,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/layer/VDD.current.csv,$(PG_SELFTEST_DIR)/density_layer.log,unknown layer Metal9)
	$(call pg_expect_status,2,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/empty/VDD.current.csv,$(PG_SELFTEST_DIR)/density_empty.log,no segments)
	$(call pg_expect_status,2,$(DENSITY_CHECK) $(PG_SELFTEST_DIR)/density/none/VDD.current.csv,$(PG_SELFTEST_DIR)/density_missing.log,No such file)
	@echo "check-current-density-selftest: passed"

# Antenna check of the top's GDS with the stricter deck, and its self-test
# on a partition GDS cut to one metal stub on a gate, which must fail.
.PHONY: check-antenna-strict-paola_lwr check-antenna-strict-selftest
check-antenna-strict-paola_lwr: build/paola_lwr/final/paola_lwr.gds scripts/antenna_strict.sh
	scripts/antenna_strict.sh paola_lwr $< build/measure/antenna

check-antenna-strict-selftest: scripts/antenna_strict.sh scripts/antenna_bad_gds.py
	@mkdir -p build/measure/antenna_selftest
	$(PG_CHECK_PYTHON) scripts/antenna_bad_gds.py build/measure/antenna_selftest/bad.gds antenna_bad
	! scripts/antenna_strict.sh antenna_bad build/measure/antenna_selftest/bad.gds build/measure/antenna_selftest \
	  > build/measure/antenna_selftest/result.log 2>&1
	grep -q "antenna antenna_bad: [1-9][0-9]* violations" build/measure/antenna_selftest/result.log
	@echo "check-antenna-strict-selftest: the bad gate failed"

# Static IR drop of both levels added up, from their whole sign-off runs, and
# its self-test on a sum over 3% and on a run whose ir check failed
IR_SUM_SELFTEST := build/measure_em/ir_sum_selftest
.PHONY: check-ir-sum check-ir-sum-selftest
# The runs are made by the sign-off targets; a missing report fails the check.
build/signoff/$(CONFIG_render_part)/report.json build/signoff/$(CONFIG_paola_lwr)/report.json: ;
check-ir-sum: build/signoff/$(CONFIG_render_part)/report.json build/signoff/$(CONFIG_paola_lwr)/report.json scripts/ir_sum.py
	$(PG_CHECK_PYTHON) scripts/ir_sum.py --partition build/signoff/$(CONFIG_render_part)/report.json --top build/signoff/$(CONFIG_paola_lwr)/report.json

check-ir-sum-selftest: scripts/ir_sum.py
	@mkdir -p $(IR_SUM_SELFTEST)
	printf '{"figures": {"ir_drop_pct": 1.9}, "checks": {"ir": {"status": "pass"}}}' > $(IR_SUM_SELFTEST)/part.json
	printf '{"figures": {"ir_drop_pct": 0.9}, "checks": {"ir": {"status": "pass"}}}' > $(IR_SUM_SELFTEST)/top.json
	printf '{"figures": {"ir_drop_pct": 1.2}, "checks": {"ir": {"status": "pass"}}}' > $(IR_SUM_SELFTEST)/top_high.json
	printf '{"figures": {"ir_drop_pct": 0.5}, "checks": {"ir": {"status": "fail"}}}' > $(IR_SUM_SELFTEST)/top_failed.json
	$(PG_CHECK_PYTHON) scripts/ir_sum.py --partition $(IR_SUM_SELFTEST)/part.json --top $(IR_SUM_SELFTEST)/top.json
	! $(PG_CHECK_PYTHON) scripts/ir_sum.py --partition $(IR_SUM_SELFTEST)/part.json --top $(IR_SUM_SELFTEST)/top_high.json
	! $(PG_CHECK_PYTHON) scripts/ir_sum.py --partition $(IR_SUM_SELFTEST)/part.json --top $(IR_SUM_SELFTEST)/top_failed.json
	@echo "check-ir-sum-selftest: the sum over 3% and the failed run were refused"

# Spare clusters of each routed level: reach, ties, open outputs, counts
SPARE_CHECK_DIR := build/measure/spares
SPARE_CHECK_TOOL ?= openroad
spare_check = LEVEL=$(1) DEF=$(2) REPORT=$(3) FLOW_DIR=flow PARTITION_VIEWS=build/render_part/views \
  $(SPARE_CHECK_TOOL) -no_splash -exit scripts/check_spares.tcl

.PHONY: $(addprefix check-spares-,$(PG_CHECK_LEVELS)) check-spares-selftest
define spare_check_rule
check-spares-$(1): build/$(1)/final/$(1).def scripts/check_spares.tcl
	@mkdir -p $(SPARE_CHECK_DIR)
	$$(call spare_check,$(1),$$<,$(SPARE_CHECK_DIR)/$(1).rpt) > $(SPARE_CHECK_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(SPARE_CHECK_DIR)/$(1).log; exit 1; }
	@cat $(SPARE_CHECK_DIR)/$(1).rpt
endef
$(foreach level,$(PG_CHECK_LEVELS),$(eval $(call spare_check_rule,$(level))))

# The check must fail on a partition whose drain band spares are renamed out
# of the spare set, and on one spare input taken off its tie net.
check-spares-selftest: build/render_part/final/render_part.def scripts/check_spares.tcl
	@mkdir -p $(SPARE_CHECK_DIR)/selftest
	awk 'NR == FNR { if ($$1 == "-" && $$2 ~ /^spare_/ && $$0 ~ /FIXED \( [0-9]+ [0-9]+ \)/) { \
	    match($$0, /FIXED \( [0-9]+ [0-9]+ \)/); split(substr($$0, RSTART, RLENGTH), place, " "); \
	    if (place[4] < 110000) { split($$2, part, "_"); drain["spare_" part[2] "_"] = 1 } } next } \
	  { for (cluster in drain) gsub(cluster, "extra" substr(cluster, 6)); print }' $< $< \
	  > $(SPARE_CHECK_DIR)/selftest/no_drain_spares.def
	! $(call spare_check,render_part,$(SPARE_CHECK_DIR)/selftest/no_drain_spares.def,$(SPARE_CHECK_DIR)/selftest/no_drain_spares.rpt) \
	  > $(SPARE_CHECK_DIR)/selftest/no_drain_spares.log 2>&1
	grep -q "^FAIL rows 3.78 to .* hold no whole spare cluster" $(SPARE_CHECK_DIR)/selftest/no_drain_spares.rpt
	sed 's/ ( spare_05_nand2_1_0 A )//' $< > $(SPARE_CHECK_DIR)/selftest/floating_input.def
	! $(call spare_check,render_part,$(SPARE_CHECK_DIR)/selftest/floating_input.def,$(SPARE_CHECK_DIR)/selftest/floating_input.rpt) \
	  > $(SPARE_CHECK_DIR)/selftest/floating_input.log 2>&1
	grep -q "^FAIL spare_05_nand2_1_0/A is not connected" $(SPARE_CHECK_DIR)/selftest/floating_input.rpt
	@echo "check-spares-selftest: the band without spares and the floating input failed"

# Pictures of the spare clusters over each routed level
SPARE_MAP_LEFS_render_part := $(PG_KIT_LEF_DIR)/sg13g2_stdcell.lef $(PG_SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SPARE_MAP_LEFS_paola_lwr := $(PG_KIT_LEF_DIR)/sg13g2_stdcell.lef $(PG_KIT_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  build/render_part/views/render_part.lef
SPARE_MAP_STEP_render_part := 2.0
SPARE_MAP_STEP_paola_lwr := 4.0
.PHONY: spare-maps
spare-maps: $(foreach level,$(PG_CHECK_LEVELS),build/measure/spares/$(level)_spares.png)
define spare_map_rule
build/measure/spares/$(1)_spares.png: build/$(1)/final/$(1).def scripts/spare_map.py
	@mkdir -p build/measure/spares
	$(PG_CHECK_PYTHON) scripts/spare_map.py --def $$< $(addprefix --lef ,$(SPARE_MAP_LEFS_$(1))) \
	  --um-per-pixel $(SPARE_MAP_STEP_$(1)) --png $$@
endef
$(foreach level,$(PG_CHECK_LEVELS),$(eval $(call spare_map_rule,$(level))))

# Base layers of two GDS files of one level: every layer but Metal1 to
# TopMetal1 and Via1 to TopVia1 must be the same (a metal-only change)
BASE_LAYERS_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
BASE_LAYERS := $(PG_CHECK_PYTHON) scripts/base_layers.py --map $(BASE_LAYERS_MAP)
BASE_LAYERS_THREADS ?= 4
.PHONY: check-base-layers check-base-layers-selftest
check-base-layers: scripts/base_layers.py
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "usage: make check-base-layers OLD=released.gds NEW=changed.gds [TOP=cell]"; exit 1; }
	$(BASE_LAYERS) --threads $(BASE_LAYERS_THREADS) $(if $(TOP),--top $(TOP)) $(OLD) $(NEW)

# The rehearsal of a metal-only change at each level: the router must end
# with no marker, and the base layers must be those of the released GDS.
METAL_TRIAL_LEVELS := render_part paola_lwr
.PHONY: $(addprefix metal-trial-,$(METAL_TRIAL_LEVELS))
define metal_trial_rule
metal-trial-$(1): build/$(1)/layout/metal_trial.odb build/$(1)/final/$(1).gds scripts/base_layers.py
	@grep "^metal_trial:" build/$(1)/layout/metal_trial.out
	@test ! -s build/$(1)/layout/metal_trial_drc.rpt || { echo "the router left markers in build/$(1)/layout/metal_trial_drc.rpt"; exit 1; }
	$$(BASE_LAYERS) --threads $$(BASE_LAYERS_THREADS) --top $(1) --markers build/$(1)/layout/metal_trial_base.lyrdb \
	  build/$(1)/final/$(1).gds build/$(1)/layout/metal_trial.gds > build/$(1)/layout/metal_trial_base.txt \
	  || { cat build/$(1)/layout/metal_trial_base.txt; exit 1; }
	@cat build/$(1)/layout/metal_trial_base.txt
endef
$(foreach level,$(METAL_TRIAL_LEVELS),$(eval $(call metal_trial_rule,$(level))))

# Self-test on small examples: a metal change passes; a moved cell, a new
# TopMetal2 shape, a new contact, a file with no kept layer, an unreadable
# file and an unreadable layer map fail.
BASE_SELFTEST := build/measure/base_layers_selftest
check-base-layers-selftest: scripts/base_layers.py
	@mkdir -p $(BASE_SELFTEST)
	for kind in base metal moved tm2 contact metal_only; do \
	  $(PG_CHECK_PYTHON) scripts/base_layers.py --write-example $$kind $(BASE_SELFTEST)/$$kind.gds || exit 1; done
	printf 'not a layout\n' > $(BASE_SELFTEST)/unreadable.gds
	$(call pg_expect_status,0,$(BASE_LAYERS) $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/metal.gds,$(BASE_SELFTEST)/metal.log,PASS the 5 kept layers)
	@grep -q '^ *30/0  *changeable  *0  *1$$' $(BASE_SELFTEST)/metal.log || { echo "self-test: the new Metal3 shape is not counted"; exit 1; }
	$(call pg_expect_status,1,$(BASE_LAYERS) $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/moved.gds,$(BASE_SELFTEST)/moved.log,FAIL 4 kept layers differ)
	$(call pg_expect_status,1,$(BASE_LAYERS) $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/tm2.gds,$(BASE_SELFTEST)/tm2.log,layer 134/0: 1 differences)
	$(call pg_expect_status,1,$(BASE_LAYERS) $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/contact.gds,$(BASE_SELFTEST)/contact.log,layer 6/0: 1 differences)
	$(call pg_expect_status,1,$(BASE_LAYERS) $(BASE_SELFTEST)/metal_only.gds $(BASE_SELFTEST)/metal_only.gds,$(BASE_SELFTEST)/metal_only.log,holds no shapes on any kept layer)
	$(call pg_expect_status,1,$(BASE_LAYERS) $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/unreadable.gds,$(BASE_SELFTEST)/unreadable.log,cannot read)
	$(call pg_expect_status,1,$(PG_CHECK_PYTHON) scripts/base_layers.py --map $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/base.gds $(BASE_SELFTEST)/base.gds,$(BASE_SELFTEST)/bad_map.log,cannot read the layer map)
	@echo "check-base-layers-selftest: the metal change passed; the moved cell, TopMetal2, contact, empty, unreadable file and map failed"

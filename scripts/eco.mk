# Release 1.2: STATUS.CLIPPED, a metal-only change on release 1.1
#
# The frozen RTL and testbench stay as they are; the patch in eco/ is
# applied to a copy, which the equivalence proof and the sign-off
# configuration signoff/paola_lwr_eco1.toml read.

CLIP_TAPS_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Patched copy of the RTL and testbench
$(ECO1_SOURCE)/applied: $(ECO1_PATCH) $(RTL_paola_lwr) $(wildcard tb/*.sv)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	touch $@

$(ECO1_RTL): $(ECO1_SOURCE)/applied

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/applied

# The clip condition of each bin in release 1.1's netlist
build/eco1/clip_taps.tcl: build/paola_lwr/final/paola_lwr.v scripts/clip_taps.py
	@mkdir -p $(@D)
	python3 scripts/clip_taps.py --netlist $< --liberty $(CLIP_TAPS_LIB) --out $@

# The finder must fail on a netlist without the drain-and-sum stage
.PHONY: clip-taps-selftest
clip-taps-selftest: build/render_part/final/render_part.v
	! python3 scripts/clip_taps.py --netlist $< --liberty $(CLIP_TAPS_LIB) --out build/eco1/clip_taps_bad.tcl

# Release 1.2's views beside the unchanged partition's, so that the
# measurements of release 1.1 run on them unchanged
ECO1_MEASURE_IN := build/eco1/release
ECO1_MEASURE_OUT := build/eco1/measure

$(ECO1_MEASURE_IN)/paola_lwr/final/paola_lwr.def: build/eco1/layout/clip_eco.odb
	mkdir -p $(ECO1_MEASURE_IN)/paola_lwr/layout
	ln -sfn ../../render_part $(ECO1_MEASURE_IN)/render_part
	ln -sfn ../../final $(ECO1_MEASURE_IN)/paola_lwr/final
	ln -sfn ../../../../paola_lwr/layout/place.def $(ECO1_MEASURE_IN)/paola_lwr/layout/place.def
	touch -h $(ECO1_MEASURE_IN)/paola_lwr/final

.PHONY: measure-eco1
measure-eco1: $(ECO1_MEASURE_IN)/paola_lwr/final/paola_lwr.def
	$(MAKE) measure MEASURE_IN=$(ECO1_MEASURE_IN) MEASURE_OUT=$(ECO1_MEASURE_OUT)

# The router's markers, the base layers against release 1.1, and the
# partition's views, which release 1.2 takes from release 1.1 as built
.PHONY: check-eco1-route check-base-layers-eco1
check-eco1-route: build/eco1/layout/clip_eco.odb
	@test -f build/eco1/layout/clip_eco_drc.rpt || { echo "no router report build/eco1/layout/clip_eco_drc.rpt"; exit 1; }
	@test ! -s build/eco1/layout/clip_eco_drc.rpt || { echo "the router left markers in build/eco1/layout/clip_eco_drc.rpt"; exit 1; }
	@echo "check-eco1-route: no router marker on the changed nets"

check-base-layers-eco1: build/eco1/layout/clip_eco.odb build/paola_lwr/final/paola_lwr.gds scripts/base_layers.py
	$(BASE_LAYERS) --threads $(BASE_LAYERS_THREADS) --top paola_lwr --markers build/eco1/base_layers.lyrdb \
	  build/paola_lwr/final/paola_lwr.gds build/eco1/final/paola_lwr.gds > build/eco1/base_layers.txt \
	  || { cat build/eco1/base_layers.txt; exit 1; }
	@cat build/eco1/base_layers.txt

# TopMetal2 spacing, the IR run and current density, and the stricter
# antenna deck, on release 1.2's top
.PHONY: check-tm2-eco1 check-current-density-eco1 check-antenna-strict-eco1 check-ir-sum-eco1
check-tm2-eco1: build/eco1/layout/clip_eco.odb
	@mkdir -p $(PG_CHECK_DIR)
	$(PG_CHECK_PYTHON) scripts/tm2_spacing.py build/eco1/final/paola_lwr.gds --top paola_lwr $(TM2_OPTIONS_paola_lwr) \
	  --markers $(PG_CHECK_DIR)/eco1_tm2.lyrdb

$(PG_CHECK_DIR)/eco1_ir/ir/VDD.current.csv: build/eco1/layout/clip_eco.odb
	@mkdir -p $(PG_CHECK_DIR)
	@! pgrep -f "[s]ignoff run" > /dev/null || { echo "another sign-off run is active"; exit 1; }
	cp build/eco1/final/paola_lwr.def $(PG_CHECK_DIR)/eco1_ir.def
	signoff run signoff/paola_lwr_eco1.toml --only ir --out $(PG_CHECK_DIR)/eco1_ir > $(PG_CHECK_DIR)/eco1_ir.log 2>&1 \
	  || { tail -5 $(PG_CHECK_DIR)/eco1_ir.log; test -f $@; }
	@tail -3 $(PG_CHECK_DIR)/eco1_ir.log
	@grep -q "$$(sha256sum < $(PG_CHECK_DIR)/eco1_ir.def | cut -d' ' -f1)" $(PG_CHECK_DIR)/eco1_ir/report.json \
	  || { echo "build/eco1/final/paola_lwr.def changed during the IR run"; rm -f $@; exit 1; }

check-current-density-eco1: $(PG_CHECK_DIR)/eco1_ir/ir/VDD.current.csv
	$(PG_CHECK_PYTHON) scripts/current_density.py --lef $(PG_TECH_LEF) \
	  $(addprefix --cell-lef ,$(PG_CELL_LEFS_paola_lwr)) --def $(PG_CHECK_DIR)/eco1_ir.def \
	  --report $(PG_CHECK_DIR)/eco1_density_over.tsv \
	  $(foreach net,$(PG_SUPPLY_NETS),$(PG_CHECK_DIR)/eco1_ir/ir/$(net).current.csv)

check-antenna-strict-eco1: build/eco1/layout/clip_eco.odb scripts/antenna_strict.sh
	scripts/antenna_strict.sh paola_lwr build/eco1/final/paola_lwr.gds build/measure/antenna_eco1

check-ir-sum-eco1: build/signoff/render_part/report.json build/signoff/paola_lwr_eco1/report.json scripts/ir_sum.py
	$(PG_CHECK_PYTHON) scripts/ir_sum.py --partition build/signoff/render_part/report.json --top build/signoff/paola_lwr_eco1/report.json

# New paths of release 1.2, and the bins' clip nets into their code
# registers at both releases, by flat timing at both corners in func
ECO1_PATH_RUNS := func_slow func_fast
.PHONY: eco1-paths
eco1-paths: $(ECO1_MEASURE_IN)/paola_lwr/final/paola_lwr.def build/eco1/clip_taps.tcl scripts/eco1_paths.tcl
	@$(foreach run,$(ECO1_PATH_RUNS),export EXTRA_REPORT=scripts/eco1_paths.tcl CLIP_TAPS=build/eco1/clip_taps.tcl USED=; \
	  $(call measure_flat,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))),build/eco1/paths/release_1_1,$(call measure_final,paola_lwr).v,$(call measure_spef,paola_lwr,$(lastword $(subst _, ,$(run))))); \
	  export USED=build/eco1/final/spares_used.txt; \
	  $(call measure_flat,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))),build/eco1/paths/release_1_2,build/eco1/final/paola_lwr.v,build/eco1/final/paola_lwr.spef);)
	@for run in $(ECO1_PATH_RUNS); do for release in release_1_1 release_1_2; do \
	  echo "$$release $$run"; cat build/eco1/paths/$$release/$${run}_eco1.txt; done; done

.PHONY: flat-timing-eco1
flat-timing-eco1: $(ECO1_MEASURE_IN)/paola_lwr/final/paola_lwr.def
	$(MAKE) flat-timing MEASURE_IN=$(ECO1_MEASURE_IN) MEASURE_OUT=$(ECO1_MEASURE_OUT)

# Picture of release 1.2's top: unused spares red, the change's spares blue
.PHONY: spare-map-eco1
spare-map-eco1: build/eco1/layout/clip_eco.odb scripts/spare_map.py
	@mkdir -p build/measure/spares
	$(PG_CHECK_PYTHON) scripts/spare_map.py --def build/eco1/final/paola_lwr.def $(addprefix --lef ,$(SPARE_MAP_LEFS_paola_lwr)) \
	  --um-per-pixel $(SPARE_MAP_STEP_paola_lwr) --used build/eco1/final/spares_used.txt --png build/measure/spares/paola_lwr_eco1_spares.png

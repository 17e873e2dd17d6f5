# Layout stages after synthesis, run by laypnr on the scripts in flow/.
#
# Each stage opens the database of the one before, so make restarts from
# the first stage whose script, settings or input changed. Every stage saves
# the tool's database and a DEF beside it in build/LEVEL/layout/.

LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8
PICTURE_TOOL ?= openroad
# The open tool's antenna check stands in for the router's in the ECO stage,
# which passed a violation that the sign-off command found.
ANTENNA_CHECKER ?= openroad
LAYOUT_STAGES := floorplan macros pins scan grid place stitch cts route eco finish
LAYOUT_LEVELS := render_part paola_lwr

NETLIST_render_part ?= build/render_part/synth/render_part.v
NETLIST_paola_lwr ?= build/paola_lwr/synth/paola_lwr.v
SDC_render_part ?= constraints/render_part_func.sdc
SDC_paola_lwr ?= constraints/paola_lwr_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# The top places the partition from its abstract and timing views.
PARTITION_VIEWS := build/render_part/views
PARTITION_CORNERS := slow typ fast
VIEW_FILES := $(PARTITION_VIEWS)/render_part.lef \
  $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS)/render_part_$(corner).lib)
LAYOUT_INPUTS_render_part :=
LAYOUT_INPUTS_paola_lwr := $(VIEW_FILES)
PARTITION_GDS := build/render_part/final/render_part.gds

layout_run = LEVEL=$(1) STAGE=$(2) OUT_DIR=build/$(1)/layout FINAL_DIR=build/$(1)/final PREVIOUS=$(3) \
  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) ANTENNA_CHECKER=$(ANTENNA_CHECKER) \
  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log build/$(1)/layout/$(2).log flow/stage.tcl \
  > build/$(1)/layout/$(2).out 2>&1 || { tail -20 build/$(1)/layout/$(2).out; exit 1; }

# The router's own totals from the trial global route, beside the flow's
route_figures = sed -n -e 's/.*GRT-9010\] \([0-9]*\) gcell edges exceed the adjusted capacity by \([0-9]*\) tracks; \(.*\)\./router_congested_edges \1\nrouter_overflow \2\nrouter_free_tracks \3/p' \
  -e 's/.*GRT-9013\].*/router_off_track_wires yes/p' -e 's/.*GRT-0115\].*/router_congestion yes/p' \
  $(1)/place_route.txt | sed 's/ /_/2g' >> $(1)/place_summary.txt

# $(1) level, $(2) stage, $(3) stage before, $(4) inputs of the first stage
define layout_stage
build/$(1)/layout/$(2).odb: flow/stage.tcl flow/$(1)/settings.tcl flow/$(1)/$(2).tcl $(4) \
    $(if $(3),build/$(1)/layout/$(3).odb) $(if $(filter place,$(2)),flow/place_report.tcl flow/spares.tcl $(wildcard flow/$(1)/bands.tcl flow/$(1)/trunks.tcl flow/bands_common.tcl) $(SDC_FILES))
	@mkdir -p build/$(1)/layout
	@echo "layout $(1) $(2)"
	@/usr/bin/time -f "layout $(1) $(2): %e s, %M kB" -a -o build/$(1)/layout/times.txt \
	  sh -c '$(call layout_run,$(1),$(2),$(if $(3),build/$(1)/layout/$(3).odb))'
	@tail -1 build/$(1)/layout/times.txt
	$(if $(filter place,$(2)),@$(call route_figures,build/$(1)/layout/reports))

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/layout/$(2).odb
endef

$(eval $(call layout_stage,render_part,floorplan,,$(NETLIST_render_part) $(LAYOUT_INPUTS_render_part)))
$(eval $(call layout_stage,render_part,macros,floorplan))
$(eval $(call layout_stage,render_part,pins,macros))
$(eval $(call layout_stage,render_part,scan,pins,flow/scan_swap.tcl))
$(eval $(call layout_stage,render_part,grid,scan))
$(eval $(call layout_stage,render_part,place,grid))
$(eval $(call layout_stage,render_part,stitch,place,flow/stitch.tcl flow/clock_procs.tcl))
$(eval $(call layout_stage,render_part,cts,stitch,flow/cts.tcl flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl))
$(eval $(call layout_stage,render_part,route,cts,flow/route.tcl flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl))
$(eval $(call layout_stage,render_part,eco,route,flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/eco.tcl flow/antenna_check.tcl flow/render_part/clock_eco.tcl))
$(eval $(call layout_stage,render_part,finish,eco,flow/finish.tcl flow/clocked.tcl))
# Rehearsal of a metal-only change on the finished partition (not part of the release)
$(eval $(call layout_stage,render_part,metal_trial,finish,flow/metal_trial.tcl flow/clocked.tcl))
$(eval $(call layout_stage,paola_lwr,floorplan,,$(NETLIST_paola_lwr) $(LAYOUT_INPUTS_paola_lwr)))
$(eval $(call layout_stage,paola_lwr,macros,floorplan))
$(eval $(call layout_stage,paola_lwr,pins,macros))
$(eval $(call layout_stage,paola_lwr,scan,pins,flow/scan_swap.tcl))
$(eval $(call layout_stage,paola_lwr,grid,scan))
$(eval $(call layout_stage,paola_lwr,place,grid))
$(eval $(call layout_stage,paola_lwr,stitch,place,flow/stitch.tcl flow/clock_procs.tcl))
$(eval $(call layout_stage,paola_lwr,cts,stitch,flow/cts.tcl flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/paola_lwr/partition_clock.tcl))
$(eval $(call layout_stage,paola_lwr,route,cts,flow/route.tcl flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl))
$(eval $(call layout_stage,paola_lwr,eco,route,flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl flow/eco.tcl flow/antenna_check.tcl flow/paola_lwr/clock_eco.tcl))
$(eval $(call layout_stage,paola_lwr,finish,eco,flow/finish.tcl flow/clocked.tcl flow/clock_procs.tcl flow/stage_report.tcl $(PARTITION_GDS)))
# Rehearsal of a metal-only change on the finished top (not part of the release)
$(eval $(call layout_stage,paola_lwr,metal_trial,finish,flow/metal_trial.tcl flow/clocked.tcl))

.PHONY: place-render_part place-paola_lwr
place-render_part: build/render_part/layout/place.odb
place-paola_lwr: build/paola_lwr/layout/place.odb

# Partition views, one session a corner
# The views are timed from an SDC without port drivers: the view writer would
# count the clock port's driver into every arc.
.PHONY: views-render_part
views-render_part: $(VIEW_FILES)

$(PARTITION_VIEWS)/render_part.lef: build/render_part/layout/finish.odb flow/render_part/abstract.tcl
	@mkdir -p $(PARTITION_VIEWS)
	LEVEL=render_part OUT_DIR=$(PARTITION_VIEWS) DATABASE=$< SDC=$(SDC_render_part) FLOW_DIR=flow VIEW=lef \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(PARTITION_VIEWS)/lef.log flow/render_part/abstract.tcl \
	  > $(PARTITION_VIEWS)/lef.out 2>&1 || { tail -20 $(PARTITION_VIEWS)/lef.out; exit 1; }

$(PARTITION_VIEWS)/render_part_%.lib: build/render_part/layout/finish.odb flow/render_part/abstract.tcl $(SDC_FILES)
	@mkdir -p $(PARTITION_VIEWS)
	LEVEL=render_part OUT_DIR=$(PARTITION_VIEWS) DATABASE=$< SDC=$(SDC_render_part) FLOW_DIR=flow VIEW=$* PORT_DRIVERS=0 \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(PARTITION_VIEWS)/$*.log flow/render_part/abstract.tcl \
	  > $(PARTITION_VIEWS)/$*.out 2>&1 || { tail -20 $(PARTITION_VIEWS)/$*.out; exit 1; }

# Pictures of the placed levels
# The layout tool draws none, so the DEF goes to the open tool's viewer.
.PHONY: pictures
pictures: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/place.png build/$(level)/layout/finish.png)

$(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/place.png): build/%/layout/place.png: build/%/layout/place.odb flow/picture.tcl
	LEVEL=$* DEF=build/$*/layout/place.def IMAGE=$@ FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > build/$*/layout/picture.out 2>&1 \
	  || { tail -20 build/$*/layout/picture.out; exit 1; }

$(foreach level,$(LAYOUT_LEVELS),build/$(level)/layout/finish.png): build/%/layout/finish.png: build/%/layout/finish.odb flow/picture.tcl
	LEVEL=$* DEF=build/$*/layout/finish.def IMAGE=$@ FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_splash -exit flow/picture.tcl > build/$*/layout/picture_finish.out 2>&1 \
	  || { tail -20 build/$*/layout/picture_finish.out; exit 1; }

# Floorplan and scan check of a placed level
.PHONY: check-floorplan-render_part check-floorplan-paola_lwr
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%: build/%/layout/place.odb
	LEVEL=$* DEF=build/$*/layout/place.def FLOW_DIR=flow PARTITION_VIEWS=$(PARTITION_VIEWS) \
	  $(PICTURE_TOOL) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a bank turned by 90 degrees and a supply pin left open
.PHONY: check-floorplan-selftest
check-floorplan-selftest: build/render_part/layout/place.odb
	sed -e '/u_macro RM_IHPSG13_2P/{s/ ) N ;/ ) W ;/;t;}' -e 's/ ( \* VDDARRAY! )//' \
	  build/render_part/layout/place.def > build/render_part/layout/bad_input.def
	! LEVEL=render_part DEF=build/render_part/layout/bad_input.def FLOW_DIR=flow \
	  $(PICTURE_TOOL) -no_splash -exit scripts/check_floorplan.tcl

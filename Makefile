# Build of the Quamash-HT levels: synthesis, floorplan and placement of the tile

PROJECT := $(abspath .)
BUILD := $(PROJECT)/build/flow
include tools/tools.mk
include tools/equivalence.mk

.PHONY: all ci signoff power-sources model synth-tile floorplan-tile place-tile early-tile check-tile picture-tile \
        cts-tile grt-tile route-tile spares-tile final-tile picture-tile-routed picture-top-routed \
        FORCE
all: place-tile

ci:
	bash scripts/ci.sh

# Both levels from RTL to GDS, sign-off and the project's own checks; outside CI.
signoff:
	bash scripts/signoff.sh

model:
	$(MAKE) -C model

# Each stage keeps the sums of all it reads in STAGE.inputs, rewritten only when
# they change, so a stage runs again when the content of an input changes, and
# never for a new date alone.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# qht_tile
TILE_DIR := $(BUILD)/qht_tile
TILE_CONFIG := $(PROJECT)/flow/qht_tile/config.mk
TILE_RESULTS := $(TILE_DIR)/results
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qht_tile.json"))["files"]))')
TILE_SDC := $(wildcard constraints/common/*.sdc constraints/qht_tile/*.sdc)
TILE_HOOKS := $(wildcard flow/common/*.tcl flow/qht_tile/*.tcl)
TILE_PARAMS ?=
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG) \
    WORK_HOME=$(TILE_DIR) RESULTS_DIR=$(TILE_RESULTS) LOG_DIR=$(TILE_DIR)/logs \
    REPORTS_DIR=$(TILE_DIR)/reports OBJECTS_DIR=$(TILE_DIR)/objects $(LAYOUT_TOOL_VARS)

$(TILE_DIR)/synth.inputs: FORCE
	$(call record_inputs,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk $(TILE_CONFIG),$(TILE_PARAMS))

$(TILE_DIR)/synth/qht_tile.v: $(TILE_DIR)/synth.inputs
	@mkdir -p $(@D)
	$(TILE_FLOW) -s print-LIB_FILES print-DONT_USE_CELLS > $(@D)/flow_vars.txt
	SYNTH_TOP=qht_tile SYNTH_OUT=$(@D) SYNTH_FILES="$(TILE_RTL)" SYNTH_PARAMS="$(TILE_PARAMS)" \
	SYNTH_LIBS="$$(sed -n 's/^LIB_FILES: //p' $(@D)/flow_vars.txt)" \
	SYNTH_DONT_USE="$$(sed -n 's/^DONT_USE_CELLS: //p' $(@D)/flow_vars.txt) SDF*" \
	SYNTH_SDC=$(PROJECT)/constraints/qht_tile/layout.sdc SYNTH_SDC_DIR=$(PROJECT)/constraints \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true

synth-tile: $(TILE_DIR)/synth/qht_tile.v

$(TILE_DIR)/floorplan.inputs: $(TILE_DIR)/synth/qht_tile.v FORCE
	$(call record_inputs,$< $(TILE_SDC) $(TILE_HOOKS) $(TILE_CONFIG) tools/tools.mk tools/write_def.tcl,)

$(TILE_DIR)/floorplan.def: $(TILE_DIR)/floorplan.inputs
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_DIR)/synth/qht_tile.v $(TILE_RESULTS)/1_2_yosys.v
	echo "source $(PROJECT)/constraints/qht_tile/layout.sdc" > $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_FLOW) do-1_synth do-floorplan
	DEF_DB=$(TILE_RESULTS)/2_floorplan.odb DEF_OUT=$@ $(LAYOUT_DEF)

floorplan-tile: $(TILE_DIR)/floorplan.def

$(TILE_DIR)/place.inputs: $(TILE_DIR)/floorplan.def FORCE
	$(call record_inputs,$< $(TILE_SDC) flow/qht_tile/place.mk flow/common/scan_stitch.tcl flow/common/report_timing.tcl,)

$(TILE_DIR)/placed.def: $(TILE_DIR)/place.inputs
	$(TILE_FLOW) do-place
	DEF_DB=$(TILE_RESULTS)/3_place.odb DEF_OUT=$@ $(LAYOUT_DEF)
	TIMING_LIBS="$$(sed -n 's/^LIB_FILES: //p' $(TILE_DIR)/synth/flow_vars.txt)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	TIMING_DB=$(TILE_RESULTS)/3_place.odb TIMING_SDC=$(PROJECT)/constraints/qht_tile/layout.sdc \
	TIMING_OUT=$(TILE_DIR)/placed_timing.txt $(LAYOUT_RUN) flow/common/report_timing.tcl
	@grep -E '^(wns|tns|worst hold)' $(TILE_DIR)/placed_timing.txt

place-tile: $(TILE_DIR)/placed.def

early-tile: $(TILE_DIR)/placed.def
	signoff run signoff/qht_tile.toml --early $< --out $(BUILD)/signoff_early_tile

# The tile's spares come into its fill after routing, so its placed layout has none.
check-tile: $(TILE_DIR)/placed.def
	LEVEL=qht_tile DEF=$< MAX_LAYER=M6 PENDING=signoff/pending SPARE_CLUSTERS=0 SPARE_FLOPS=$(SPARE_TILE_FLOPS) \
	LEFS="$$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	openroad -no_splash -exit scripts/check_floorplan.tcl

picture-tile-routed: $(TILE_DIR)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_RESULTS)/6_final.def PICTURE_OUT=$(PROJECT)/doc/figures/qht_tile_routed.png \
	PICTURE_LEFS="$$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	openroad -no_splash -exit flow/common/picture.tcl

picture-tile: $(TILE_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$(PROJECT)/doc/figures/qht_tile_placed.png \
	PICTURE_LEFS="$$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')" \
	openroad -no_splash -exit flow/common/picture.tcl

# Clock tree, routing and GDS of the tile. Each stage starts from the last one's
# database, and its timing is reported at both corners.
TILE_STAGE_TIMING = TIMING_LIBS="$$(sed -n 's/^LIB_FILES: //p' $(TILE_DIR)/synth/flow_vars.txt)" \
    TIMING_FAST_LIBS="$$($(TILE_FLOW) -s print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_SDC=$(PROJECT)/constraints/qht_tile/layout.sdc \
    TIMING_PROPAGATED=1 $(LAYOUT_RUN) flow/common/report_timing.tcl

$(TILE_DIR)/cts.inputs: $(TILE_DIR)/placed.def FORCE
	$(call record_inputs,$< $(TILE_SDC) flow/qht_tile/route.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl tools/tools.mk,)

$(TILE_DIR)/cts.def: $(TILE_DIR)/cts.inputs
	$(TILE_FLOW) do-cts
	DEF_DB=$(TILE_RESULTS)/4_cts.odb DEF_OUT=$@ $(LAYOUT_DEF)
	TIMING_DB=$(TILE_RESULTS)/4_cts.odb TIMING_OUT=$(TILE_DIR)/cts_timing.txt $(TILE_STAGE_TIMING)
	@grep -E '^(wns|tns|worst hold)' $(TILE_DIR)/cts_timing.txt

cts-tile: $(TILE_DIR)/cts.def

$(TILE_DIR)/grt.inputs: $(TILE_DIR)/cts.def FORCE
	$(call record_inputs,$< $(TILE_SDC) flow/qht_tile/route.mk,)

$(TILE_DIR)/grt.done: $(TILE_DIR)/grt.inputs
	$(TILE_FLOW) do-grt
	grep -A12 'Final congestion report' $(TILE_DIR)/logs/5_1_grt.log | tail -13
	touch $@

grt-tile: $(TILE_DIR)/grt.done

$(TILE_DIR)/route.inputs: $(TILE_DIR)/grt.done FORCE
	$(call record_inputs,$(TILE_RESULTS)/5_1_grt.odb $(TILE_SDC) flow/qht_tile/route.mk,)

# Routed layouts are extracted by the same open extractor as sign-off's, from DEF.
EXTRACT_TOOL ?= openroad
EXTRACT_RUN = RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    EXTRACT_TOOL=$(EXTRACT_TOOL) $(EXTRACT_TOOL) -no_splash -threads $(TOOL_THREADS) -exit $(PROJECT)/flow/common/extract.tcl
TILE_LEFS = $$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')

# The last hold misses are repaired on the routed database, before fill, as an ECO
# that routes only the nets it touches.
TILE_ECO = EXTRACT_TOOL=$(EXTRACT_TOOL) EXTRACT_THREADS=$(TOOL_THREADS) EXTRACT_LEFS="$(TILE_LEFS)" ECO_SLOW_LIBS="$$(sed -n 's/^LIB_FILES: //p' $(TILE_DIR)/synth/flow_vars.txt)" \
    ECO_FAST_LIBS="$$($(TILE_FLOW) -s print-BC_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')" \
    DONT_USE_CELLS="$$(sed -n 's/^DONT_USE_CELLS: //p' $(TILE_DIR)/synth/flow_vars.txt)" \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    ECO_SDC=$(PROJECT)/constraints/qht_tile/layout.sdc ECO_HOLD_MARGIN=0 ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R \
    ECO_DB=$(TILE_RESULTS)/5_2_route_before_eco.odb ECO_OUT=$(TILE_RESULTS)/5_2_route.odb \
    ECO_ROUTE_DRC=$(TILE_DIR)/reports/5_route_drc.rpt \
    $(LAYOUT_RUN) flow/common/eco_hold.tcl

$(TILE_DIR)/route.done: $(TILE_DIR)/route.inputs flow/common/eco_hold.tcl flow/common/extract.tcl
	$(TILE_FLOW) do-5_2_route
	mv $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_2_route_before_eco.odb
	$(TILE_ECO) > $(TILE_DIR)/logs/5_2_eco_hold.log 2>&1 || { tail -20 $(TILE_DIR)/logs/5_2_eco_hold.log; exit 1; }
	grep -E 'FLW-006|violations' $(TILE_DIR)/logs/5_2_eco_hold.log | tail -6
	$(TILE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route-tile: $(TILE_DIR)/route.done

# Spare cells go into the fill of the routed tile as an ECO, so that the tile keeps
# release 1.2's places, wires and margins (runs/release_2_0.rst). The filled
# layout before it is the start that sign-off's frozen check compares with.
include flow/qht_tile/spares.mk
TILE_SPARE_SCRIPTS := flow/qht_tile/spares.mk flow/common/spare_cells.tcl flow/common/spare_eco.tcl flow/common/eco_place.tcl

$(TILE_DIR)/spares.inputs: $(TILE_DIR)/route.done FORCE
	$(call record_inputs,$(TILE_RESULTS)/5_3_fillcell.odb $(TILE_SPARE_SCRIPTS),$(TILE_SPARE_VARS))

$(TILE_DIR)/spares.done: $(TILE_DIR)/spares.inputs
	DEF_DB=$(TILE_RESULTS)/5_3_fillcell.odb DEF_OUT=$(TILE_DIR)/base.def $(LAYOUT_DEF)
	$(TILE_SPARE_VARS) ECO_DB=$(TILE_RESULTS)/5_3_fillcell.odb ECO_OUT=$(TILE_RESULTS)/5_route.odb \
	ECO_FILL_CELLS="$$($(TILE_FLOW) -s print-FILL_CELLS | sed 's/^[A-Z_]*: //')" ECO_REPORT=$(TILE_DIR)/reports/spare_eco.txt \
	$(LAYOUT_RUN) flow/common/spare_eco.tcl > $(TILE_DIR)/logs/5_4_spares.log 2>&1 || { tail -20 $(TILE_DIR)/logs/5_4_spares.log; exit 1; }
	grep -v '^fill:' $(TILE_DIR)/reports/spare_eco.txt
	touch $@

spares-tile: $(TILE_DIR)/spares.done

# final database, netlist, DEF, parasitics and GDS
$(TILE_DIR)/final.done: $(TILE_DIR)/spares.done flow/qht_tile/gds_names.py flow/common/extract.tcl
	$(TILE_FLOW) do-finish do-gds
	python3 flow/qht_tile/gds_names.py $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.gds
	EXTRACT_LEFS="$(TILE_LEFS)" EXTRACT_DEF=$(TILE_RESULTS)/6_final.def EXTRACT_SPEF=$(TILE_RESULTS)/6_final.spef \
	$(EXTRACT_RUN) > $(TILE_DIR)/logs/6_extract.log 2>&1 || { tail -20 $(TILE_DIR)/logs/6_extract.log; exit 1; }
	TIMING_DB=$(TILE_RESULTS)/6_final.odb TIMING_SPEF=$(TILE_RESULTS)/6_final.spef \
	TIMING_OUT=$(TILE_DIR)/final_timing.txt $(TILE_STAGE_TIMING)
	@grep -E '^(wns|tns|worst hold)' $(TILE_DIR)/final_timing.txt
	touch $@

final-tile: $(TILE_DIR)/final.done

# qht_top
include flow/qht_top/rules.mk

# The power sources of the top's sign-off, one a bump, from its routed grid.
power-sources: $(TOP_DIR)/final.done
	python3 scripts/power_sources.py $(TOP_RESULTS)/6_final.def M9 signoff/qht_top.power.toml

# the project's own checks of the final layouts
include scripts/scan.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/views.mk

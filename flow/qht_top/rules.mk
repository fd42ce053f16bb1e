# Build of qht_top: tile views, synthesis, floorplan and placement
# Included by the Makefile after the tile's rules, whose variables it reuses.

TOP_BUILD := $(PROJECT)/build/flow_top
TOP_DIR := $(TOP_BUILD)/qht_top
TOP_CONFIG := $(PROJECT)/flow/qht_top/config.mk
TOP_RESULTS := $(TOP_DIR)/results
VIEW_DIR := $(TOP_BUILD)/tile
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: views-tile synth-top floorplan-top place-top early-top check-top picture-top

# Every layout and synthesis run of the top uses six threads.
$(TOP_BUILD)/%: TOOL_THREADS = 6
views-tile synth-top floorplan-top place-top early-top check-top picture-top cts-top grt-top route-top final-top: TOOL_THREADS = 6

# tile views
# The views come from the tile's final database and parasitics, or from its placed
# database until the tile is routed. Both are copied, so the tile's own build is
# never touched, and the tile's GDS goes with them.
TILE_SOURCE_DB := $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/2_floorplan.odb))
TILE_SOURCE_SPEF := $(if $(findstring 6_final,$(TILE_SOURCE_DB)),$(TILE_RESULTS)/6_final.spef)
TILE_SOURCE_GDS := $(if $(findstring 6_final,$(TILE_SOURCE_DB)),$(TILE_RESULTS)/6_final.gds)

$(VIEW_DIR)/views.inputs: FORCE
	@test -n "$(TILE_SOURCE_DB)" || { echo "views-tile: the tile has no floorplan yet"; exit 1; }
	$(call record_inputs,$(TILE_SOURCE_DB) $(TILE_SOURCE_SPEF) $(TILE_SOURCE_GDS) $(TILE_SDC) flow/qht_top/views.tcl,$(notdir $(TILE_SOURCE_DB)))

# Each corner is written in a session of its own, from constraints without the
# driving cell, which would otherwise be counted into every arc of the view.
$(VIEW_DIR)/qht_tile.lef: $(VIEW_DIR)/views.inputs
	cp $(TILE_SOURCE_DB) $(VIEW_DIR)/qht_tile.odb
	$(if $(TILE_SOURCE_SPEF),cp $(TILE_SOURCE_SPEF) $(VIEW_DIR)/qht_tile.spef,rm -f $(VIEW_DIR)/qht_tile.spef)
	$(if $(TILE_SOURCE_GDS),cp $(TILE_SOURCE_GDS) $(VIEW_DIR)/qht_tile.gds,rm -f $(VIEW_DIR)/qht_tile.gds)
	$(if $(TILE_SOURCE_GDS),cp $(TILE_RESULTS)/6_final.v $(VIEW_DIR)/qht_tile.v,rm -f $(VIEW_DIR)/qht_tile.v)
	rm -rf $(VIEW_DIR)/constraints
	for file in $(TILE_SDC); do \
	    mkdir -p $(VIEW_DIR)/$$(dirname $$file); \
	    sed '/set_driving_cell/d' $$file > $(VIEW_DIR)/$$file; \
	done
	$(TILE_FLOW) -s print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $(VIEW_DIR)/libs.txt
	for corner in slow:WC typical:TC fast:BC; do \
	    VIEW_CORNER=$${corner%%:*} VIEW_DIR=$(VIEW_DIR) VIEW_DB=$(VIEW_DIR)/qht_tile.odb \
	    VIEW_SPEF=$(if $(TILE_SOURCE_SPEF),$(VIEW_DIR)/qht_tile.spef) \
	    VIEW_SDC=$(VIEW_DIR)/constraints/qht_tile/layout.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEW_LIBS="$$(sed -n "s/^$${corner##*:}_NLDM_LIB_FILES: //p" $(VIEW_DIR)/libs.txt)" \
	    $(LAYOUT_RUN) flow/qht_top/views.tcl > $(VIEW_DIR)/views_$${corner%%:*}.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$${corner%%:*}.log; exit 1; }; \
	done

views-tile: $(VIEW_DIR)/qht_tile.lef ;

# qht_top
# The constraints of the top can be taken from another folder of the same layout
# (TOP_SDC_DIR), which keeps the constraints' own relative paths.
TOP_SDC_DIR ?= $(PROJECT)/constraints
TOP_SDC := $(TOP_SDC_DIR)/qht_top/layout.sdc
TOP_SDC_FILES = $(wildcard $(TOP_SDC_DIR)/common/*.sdc $(TOP_SDC_DIR)/qht_top/*.sdc)
TOP_ALL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/qht_top.json"))["files"]))')
TOP_RTL := $(filter-out $(filter-out %_pkg.sv,$(TILE_RTL)),$(TOP_ALL_RTL))
TOP_HOOKS := $(wildcard flow/common/*.tcl flow/qht_top/*.tcl)
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(TOP_DIR) RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_DIR)/logs \
    REPORTS_DIR=$(TOP_DIR)/reports OBJECTS_DIR=$(TOP_DIR)/objects \
    TOP_SDC=$(TOP_SDC) TILE_VIEWS=$(VIEW_DIR) $(LAYOUT_TOOL_VARS) $(TOP_LAYOUT_TOOL_VARS)
TOP_LEFS = $$($(TOP_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')
TOP_LIBS = $$(sed -n 's/^LIB_FILES: //p' $(TOP_DIR)/synth/flow_vars.txt)

# The tiles are black boxes by their slow view, so the tile's RTL is left out but
# for the packages that both levels share.
$(TOP_DIR)/synth.inputs: $(VIEW_DIR)/qht_tile.lef FORCE
	$(call record_inputs,$(TOP_RTL) $(TOP_SDC_FILES) $(VIEW_DIR)/qht_tile_slow.lib tools/synth.tcl tools/tools.mk $(TOP_CONFIG),)

$(TOP_DIR)/synth/qht_top.v: $(TOP_DIR)/synth.inputs
	@mkdir -p $(@D)
	$(TOP_FLOW) -s print-LIB_FILES print-DONT_USE_CELLS > $(@D)/flow_vars.txt
	SYNTH_TOP=qht_top SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_PARAMS= \
	SYNTH_LIBS="$(TOP_LIBS)" \
	SYNTH_DONT_USE="$$(sed -n 's/^DONT_USE_CELLS: //p' $(@D)/flow_vars.txt) SDF*" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(TOP_SDC_DIR) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log || true

synth-top: $(TOP_DIR)/synth/qht_top.v ;

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth/qht_top.v FORCE
	$(call record_inputs,tools/layout_settings.tcl $< $(TOP_SDC_FILES) $(TOP_HOOKS) $(TOP_CONFIG) flow/qht_top/outline.py $(VIEW_DIR)/qht_tile.lef tools/tools.mk tools/write_def.tcl,)

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.inputs
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_DIR)/synth/qht_top.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(TOP_SDC)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan
	DEF_DB=$(TOP_RESULTS)/2_floorplan.odb DEF_OUT=$@ $(LAYOUT_DEF)

floorplan-top: $(TOP_DIR)/floorplan.def ;

$(TOP_DIR)/place.inputs: $(TOP_DIR)/floorplan.def FORCE
	$(call record_inputs,tools/layout_settings.tcl $< $(TOP_SDC_FILES) $(TOP_CONFIG) flow/qht_top/place.mk flow/qht_top/regions.tcl flow/qht_top/repair.tcl flow/qht_top/post_global_place.tcl flow/qht_top/pre_detail_place.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/report_timing.tcl,)

# The setup repair after placement takes the place of 3_place.odb, so the clock
# tree starts from the repaired layout.
$(TOP_DIR)/placed.def: $(TOP_DIR)/place.inputs
	$(TOP_FLOW) do-place
	$(TOP_LAYOUT_TOOL_VARS) REPAIR_LIBS="$(TOP_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) REPAIR_DB=$(TOP_RESULTS)/3_place.odb \
	REPAIR_SDC=$(TOP_SDC) REPAIR_OUT=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
	REPAIR_DONT_USE="$$(sed -n 's/^DONT_USE_CELLS: //p' $(TOP_DIR)/synth/flow_vars.txt)" \
	$(LAYOUT_RUN) flow/qht_top/repair.tcl > $(TOP_DIR)/logs/3_6_place_repair_timing.log 2>&1 \
	|| { tail -20 $(TOP_DIR)/logs/3_6_place_repair_timing.log; exit 1; }
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	DEF_DB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$@ $(LAYOUT_DEF)
	TIMING_LIBS="$(TOP_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_DB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) \
	TIMING_OUT=$(TOP_DIR)/placed_timing.txt $(LAYOUT_RUN) flow/common/report_timing.tcl
	@grep -E '^(wns|tns|worst hold)' $(TOP_DIR)/placed_timing.txt

place-top: $(TOP_DIR)/placed.def ;

# sign-off configuration of the top (another one can be given for a trial)
TOP_SIGNOFF ?= signoff/qht_top.toml

early-top: $(TOP_DIR)/placed.def
	signoff run $(TOP_SIGNOFF) --early $< --out $(TOP_BUILD)/signoff_early

check-top: $(TOP_DIR)/placed.def
	LEVEL=qht_top DEF=$< MAX_LAYER=M7 PENDING=signoff/pending LEFS="$(TOP_LEFS)" \
	SPARE_CLUSTERS=$(SPARE_TOP_CLUSTERS) SPARE_FLOPS=$(SPARE_TOP_FLOPS) \
	openroad -no_splash -exit scripts/check_floorplan.tcl

picture-top: $(TOP_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_OUT=$(PROJECT)/doc/figures/qht_top_placed.png \
	PICTURE_REGION_OUT=$(PROJECT)/doc/figures/qht_top_region_placed.png \
	PICTURE_LEFS="$(TOP_LEFS)" openroad -no_splash -exit flow/qht_top/picture.tcl

# Clock tree, routing and GDS of the top, stage by stage as for the tile
.PHONY: cts-top grt-top route-top final-top

TOP_FAST_LIBS = $$($(TOP_FLOW) -s print-FAST_LIB_FILES | sed 's/^[A-Z_]*: //')
TOP_STAGE_TIMING = TIMING_LIBS="$(TOP_LIBS)" TIMING_FAST_LIBS="$(TOP_FAST_LIBS)" \
    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_SDC=$(TOP_SDC) \
    TIMING_PROPAGATED=1 $(LAYOUT_RUN) flow/common/report_timing.tcl

$(TOP_DIR)/cts.inputs: $(TOP_DIR)/placed.def FORCE
	$(call record_inputs,tools/layout_settings.tcl $< $(TOP_SDC_FILES) flow/qht_top/route.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl tools/tools.mk,)

$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.inputs
	$(TOP_FLOW) do-cts
	DEF_DB=$(TOP_RESULTS)/4_cts.odb DEF_OUT=$@ $(LAYOUT_DEF)
	TIMING_DB=$(TOP_RESULTS)/4_cts.odb TIMING_OUT=$(TOP_DIR)/cts_timing.txt $(TOP_STAGE_TIMING)
	@grep -E '^(wns|tns|worst hold)' $(TOP_DIR)/cts_timing.txt

cts-top: $(TOP_DIR)/cts.def ;

$(TOP_DIR)/grt.inputs: $(TOP_DIR)/cts.def FORCE
	$(call record_inputs,tools/layout_settings.tcl $< $(TOP_SDC_FILES) flow/qht_top/route.mk,)

$(TOP_DIR)/grt.done: $(TOP_DIR)/grt.inputs
	$(TOP_FLOW) do-grt
	grep -A12 'Final congestion report' $(TOP_DIR)/logs/5_1_grt.log | tail -13
	touch $@

grt-top: $(TOP_DIR)/grt.done ;

# Setup paths within this many ps after the routed repair take SLVT cells.
TOP_SWAP_MARGIN := 8

$(TOP_DIR)/route.inputs: $(TOP_DIR)/grt.done FORCE
	$(call record_inputs,tools/layout_settings.tcl $(TOP_RESULTS)/5_1_grt.odb $(TOP_SDC_FILES) flow/qht_top/route.mk flow/common/eco_hold.tcl flow/common/extract.tcl,swap margin $(TOP_SWAP_MARGIN))

TOP_ECO = $(TOP_LAYOUT_TOOL_VARS) EXTRACT_TOOL=$(EXTRACT_TOOL) EXTRACT_THREADS=$(TOOL_THREADS) EXTRACT_LEFS="$(TOP_LEFS)" ECO_SLOW_LIBS="$(TOP_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" \
    DONT_USE_CELLS="$$(sed -n 's/^DONT_USE_CELLS: //p' $(TOP_DIR)/synth/flow_vars.txt)" \
    PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    ECO_SDC=$(TOP_SDC) ECO_HOLD_MARGIN=0 ECO_SWAP_MARGIN=$(TOP_SWAP_MARGIN) ECO_PORT_BUFFER=BUFx4_ASAP7_75t_R \
    ECO_DB=$(TOP_RESULTS)/5_2_route_before_eco.odb ECO_OUT=$(TOP_RESULTS)/5_2_route.odb \
    ECO_ROUTE_DRC=$(TOP_DIR)/reports/5_route_drc.rpt \
    $(LAYOUT_RUN) flow/common/eco_hold.tcl

$(TOP_DIR)/route.done: $(TOP_DIR)/route.inputs
	$(TOP_FLOW) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_before_eco.odb
	$(TOP_ECO) > $(TOP_DIR)/logs/5_2_eco_hold.log 2>&1 || { tail -20 $(TOP_DIR)/logs/5_2_eco_hold.log; exit 1; }
	grep -E 'FLW-006' $(TOP_DIR)/logs/5_2_eco_hold.log | tail -6
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route-top: $(TOP_DIR)/route.done ;

$(TOP_DIR)/final.done: $(TOP_DIR)/route.done $(VIEW_DIR)/qht_tile.lef flow/common/extract.tcl
	$(TOP_FLOW) do-finish do-gds
	EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(TOP_RESULTS)/6_final.def EXTRACT_SPEF=$(TOP_RESULTS)/6_final.spef \
	$(EXTRACT_RUN) > $(TOP_DIR)/logs/6_extract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_extract.log; exit 1; }
	TIMING_DB=$(TOP_RESULTS)/6_final.odb TIMING_SPEF=$(TOP_RESULTS)/6_final.spef \
	TIMING_OUT=$(TOP_DIR)/final_timing.txt $(TOP_STAGE_TIMING)
	@grep -E '^(wns|tns|worst hold)' $(TOP_DIR)/final_timing.txt
	touch $@

final-top: $(TOP_DIR)/final.done ;

picture-top-routed: $(TOP_DIR)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_OUT=$(PROJECT)/doc/figures/qht_top_routed.png \
	PICTURE_REGION_OUT=$(PROJECT)/doc/figures/qht_top_region_routed.png \
	PICTURE_LEFS="$(TOP_LEFS)" openroad -no_splash -exit flow/qht_top/picture.tcl

# the spare clusters of both levels, red on the routed cells
.PHONY: picture-spares
picture-spares: $(TOP_DIR)/final.done $(TILE_DIR)/final.done
	python3 scripts/spare_picture.py $(TILE_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def \
	    $(PROJECT)/doc/figures/qht_spares.png $(TOP_LEFS)

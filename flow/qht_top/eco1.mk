# ECO 1 on release 1.2's routed top: MAXCAND, the banks' copies of it, and the
# revision's IDCODE
# Included by the Makefile after the top's rules, whose variables it reuses.
# Release 1.2's top is built as before; the ECO works on a copy of its final
# database, and its own checks run in a patched copy of the project whose build
# folder points at the tile, the tile's views and the ECO's layout.

ECO1_DIR := $(PROJECT)/build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_RESULTS := $(ECO1_FLOW_DIR)/results
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
    WORK_HOME=$(ECO1_FLOW_DIR) RESULTS_DIR=$(ECO1_RESULTS) LOG_DIR=$(ECO1_FLOW_DIR)/logs \
    REPORTS_DIR=$(ECO1_FLOW_DIR)/reports OBJECTS_DIR=$(ECO1_FLOW_DIR)/objects \
    TOP_SDC=$(TOP_SDC) TILE_VIEWS=$(VIEW_DIR) $(LAYOUT_TOOL_VARS) $(TOP_LAYOUT_TOOL_VARS)

.PHONY: eco1-src eco1-synth eco1-layout eco1-final eco1-checks

$(ECO1_DIR)/%: TOOL_THREADS = 6
eco1-src eco1-synth eco1-layout eco1-final: TOOL_THREADS = 6

# patched copy
# The sources, scripts and settings are copied, not the documents and records,
# and the patches applied in name order. The copy's build folder links to the
# tile's build and views, and to the ECO's layout in the place of the top's.
ECO1_COPIED := Makefile constraints designs eco flow model rtl scripts signoff tb tests tools doc/scan.rst doc/scan_chains.csv
ECO1_TRACKED = $(shell git ls-files -- $(ECO1_COPIED))

$(ECO1_DIR)/src.inputs: FORCE
	$(call record_inputs,$(ECO1_TRACKED),)

$(ECO1_DIR)/src.done: $(ECO1_DIR)/src.inputs
	mkdir -p $(ECO1_SRC)
	find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z -- $(ECO1_COPIED) | xargs -0 cp --parents -t $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s -d $(ECO1_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(ECO1_SRC)/build/flow $(ECO1_SRC)/build/flow_top $(ECO1_SRC)/build/signoff
	ln -sfn $(TILE_DIR) $(ECO1_SRC)/build/flow/qht_tile
	ln -sfn $(VIEW_DIR) $(ECO1_SRC)/build/flow_top/tile
	ln -sfn $(ECO1_FLOW_DIR) $(ECO1_SRC)/build/flow_top/qht_top
	ln -sfn $(PROJECT)/build/signoff/qht_tile $(ECO1_SRC)/build/signoff/qht_tile
	ln -sfn $(PROJECT)/build/signoff/qht_top_eco1 $(ECO1_SRC)/build/signoff/qht_top
	python3 scripts/eco_design.py $(ECO1_SRC)/designs/qht_top.json build/eco1/src $(ECO1_DIR)/qht_top.json
	touch $@

eco1-src: $(ECO1_DIR)/src.done

# Each stage keeps the sums of what it reads, as the top's stages do, so a new
# copy of unchanged sources redoes nothing.
ECO1_SYNTH := $(ECO1_FLOW_DIR)/synth

$(ECO1_SYNTH)/synth.inputs: $(ECO1_DIR)/src.done FORCE
	$(call record_inputs,$(addprefix $(ECO1_SRC)/,$(TOP_RTL)) $(TOP_DIR)/synth/flow_vars.txt $(TOP_SDC_FILES) tools/synth.tcl tools/tools.mk,)

# the patched RTL, synthesized as the top was
$(ECO1_SYNTH)/qht_top.v: $(ECO1_SYNTH)/synth.inputs
	@mkdir -p $(@D)
	SYNTH_TOP=qht_top SYNTH_OUT=$(@D) SYNTH_FILES="$(addprefix $(ECO1_SRC)/,$(TOP_RTL))" SYNTH_PARAMS= \
	SYNTH_LIBS="$(TOP_LIBS)" \
	SYNTH_DONT_USE="$$(sed -n 's/^DONT_USE_CELLS: //p' $(TOP_DIR)/synth/flow_vars.txt) SDF*" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(TOP_SDC_DIR) \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	cp $(TOP_DIR)/synth/flow_vars.txt $(@D)/flow_vars.txt
	touch $(ECO1_FLOW_DIR)/placed.def

eco1-synth: $(ECO1_SYNTH)/qht_top.v

# The target netlist: the patched RTL's synthesis with the start's masters and
# scan structure, its new registers listed by what the start lacks.
$(ECO1_DIR)/target.inputs: $(ECO1_SYNTH)/qht_top.v $(TOP_DIR)/final.done FORCE
	$(call record_inputs,$(ECO1_SYNTH)/qht_top.v $(TOP_RESULTS)/6_final.odb flow/common/eco_scan_dump.tcl flow/common/eco_target.tcl scripts/eco_new_registers.py,)

$(ECO1_DIR)/target.v: $(ECO1_DIR)/target.inputs
	DUMP_DB=$(TOP_RESULTS)/6_final.odb DUMP_OUT=$(ECO1_DIR)/start_scan.txt $(LAYOUT_RUN) flow/common/eco_scan_dump.tcl \
	    > $(ECO1_DIR)/start_scan.log 2>&1 || { tail -20 $(ECO1_DIR)/start_scan.log; exit 1; }
	python3 scripts/eco_new_registers.py $(ECO1_DIR)/start_scan.txt $(ECO1_SYNTH)/qht_top.v > $(ECO1_DIR)/new_registers.txt
	TARGET_LEFS="$(TOP_LEFS)" TARGET_LIBS="$(TOP_LIBS)" TARGET_SYNTH=$(ECO1_SYNTH)/qht_top.v TARGET_SCAN=$(ECO1_DIR)/start_scan.txt \
	TARGET_NEW="$$(cat $(ECO1_DIR)/new_registers.txt)" TARGET_OUT=$@ \
	$(LAYOUT_RUN) flow/common/eco_target.tcl > $(ECO1_DIR)/target.log 2>&1 || { tail -20 $(ECO1_DIR)/target.log; exit 1; }

# the ECO on a copy of the final database, written as the routed stage of its
# own flow folder
ECO1_LAYOUT_SCRIPTS := flow/qht_top/eco1_layout.tcl flow/qht_top/eco1_readout.tcl flow/common/eco_place.tcl scripts/eco_compose.py $(ECO_NETLIST_HOOK)

$(ECO1_DIR)/layout.inputs: $(ECO1_DIR)/target.v FORCE
	$(call record_inputs,$(ECO1_DIR)/target.v $(TOP_RESULTS)/6_final.odb $(ECO1_LAYOUT_SCRIPTS) tools/tools.mk,)

$(ECO1_RESULTS)/5_route.odb: $(ECO1_DIR)/layout.inputs
	@mkdir -p $(@D) $(ECO1_FLOW_DIR)/logs $(ECO1_FLOW_DIR)/reports
	ECO_START=$(TOP_RESULTS)/6_final.odb ECO_SYNTH_TARGET=$(ECO1_DIR)/target.v ECO_TARGET=$(ECO1_DIR)/target_kept.v \
	ECO_OUT=$@ ECO_SLOW_LIBS="$(TOP_LIBS)" ECO_FAST_LIBS="$(TOP_FAST_LIBS)" ECO_LEFS="$(TOP_LEFS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_FILL_CELLS="$$($(TOP_FLOW) -s print-FILL_CELLS | sed 's/^[A-Z_]*: //')" \
	ECO_NETLIST_HOOK=$(PROJECT)/$(ECO_NETLIST_HOOK) ECO_REPORT=$(ECO1_DIR)/eco_report.txt \
	$(LAYOUT_RUN) flow/qht_top/eco1_layout.tcl > $(ECO1_FLOW_DIR)/logs/5_eco1.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW_DIR)/logs/5_eco1.log; exit 1; }
	grep -E 'FLW-00(8[45]|9[0-9])' $(ECO1_FLOW_DIR)/logs/5_eco1.log
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-layout: $(ECO1_RESULTS)/5_route.odb

# final database, netlist, DEF, parasitics and GDS, as for the top
$(ECO1_FLOW_DIR)/final.done: $(ECO1_RESULTS)/5_route.odb flow/common/extract.tcl
	$(ECO1_FLOW) do-finish do-gds
	EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_DEF=$(ECO1_RESULTS)/6_final.def EXTRACT_SPEF=$(ECO1_RESULTS)/6_final.spef \
	$(EXTRACT_RUN) > $(ECO1_FLOW_DIR)/logs/6_extract.log 2>&1 || { tail -20 $(ECO1_FLOW_DIR)/logs/6_extract.log; exit 1; }
	TIMING_DB=$(ECO1_RESULTS)/6_final.odb TIMING_SPEF=$(ECO1_RESULTS)/6_final.spef \
	TIMING_OUT=$(ECO1_FLOW_DIR)/final_timing.txt $(TOP_STAGE_TIMING)
	@grep -E '^(wns|tns|worst hold)' $(ECO1_FLOW_DIR)/final_timing.txt
	touch $@

eco1-final: $(ECO1_FLOW_DIR)/final.done

# The project's own checks of the ECO top, run in the patched copy, whose build
# folder holds the tile and the ECO's layout as built here: make there must not
# rebuild them, so their last stages are taken as they are.
ECO1_KEEP = -o $(ECO1_SRC)/build/flow/qht_tile/final.done -o $(ECO1_SRC)/build/flow_top/qht_top/final.done

eco1-check-%: $(ECO1_FLOW_DIR)/final.done $(ECO1_DIR)/src.done
	$(MAKE) --no-print-directory -C $(ECO1_SRC) PROJECT=$(ECO1_SRC) $(ECO1_KEEP) $*

# release 1.2's top sign-off, which the ECO's configuration replaces in make signoff
.PHONY: signoff-top-1.2
signoff-top-1.2:
	signoff run signoff/qht_top.toml -j 6

# the ECO's new cells in the top region, red on the routed cells
.PHONY: picture-eco1
picture-eco1: $(ECO1_FLOW_DIR)/final.done
	sed 's/\\//g' $(ECO1_RESULTS)/5_route.odb.cells > $(ECO1_DIR)/picture_cells.txt
	python3 scripts/eco_picture.py $(ECO1_RESULTS)/6_final.def $(ECO1_DIR)/picture_cells.txt \
	    $(PROJECT)/doc/figures/qht_top_eco1_cells.png 140 0.2 $(TOP_LEFS)

# The tester's page of release 1.3, with its changes from release 1.2's chains,
# which are traced in release 1.2's final layouts of both levels
.PHONY: scan-doc-eco1
$(ECO1_DIR)/release_1.2/chains.json: $(TOP_DIR)/final.done
	$(call scan_trace,$(@D),--def $(TOP_RESULTS)/6_final.def --tile-def $(TILE_RESULTS)/6_final.def,$(TOP_LEFS))

scan-doc-eco1: $(ECO1_DIR)/release_1.2/chains.json eco1-check-scan-check-top
	python3 scripts/scan_doc.py --json $(ECO1_SRC)/build/scan/qht_top/chains.json --out doc/scan.rst \
	    --order-name eco/eco1/scan_chains.csv --previous $< --release 1.3,1.2

# Flat timing and clock skew of qht_top, with each tile linked from its own netlist
# Included by the Makefile after the layout rules of both levels, whose variables it reuses.

.PHONY: flat-timing clock-skew

flat_default_goal := $(.DEFAULT_GOAL)

FLAT_DIR := $(PROJECT)/build/flat
FLAT_MODES := func shift capture bist

# final netlists and parasitics of both levels, or a sign-off run's copies of them
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
FLAT_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_SDC_FILES := $(wildcard constraints/common/*.sdc constraints/qht_top/*.sdc)

# skew limits of the requirements, and the plan's bound between adjacent tiles
FLAT_SKEW_TILE_PS ?= 60
FLAT_SKEW_HIERARCHY_PS ?= 120
FLAT_SKEW_ADJACENT_PS ?= 40

flat-timing clock-skew $(FLAT_DIR)/%: TOOL_THREADS = 3

# The inputs are copied before they are hashed, so a level that is rebuilt
# during a run can't mix two layouts into one result. An empty FLAT_TOP_SPEF
# leaves the top without parasitics, which the annotation count then fails.
FLAT_STAGED := $(FLAT_DIR)/inputs

$(FLAT_DIR)/inputs.sha256: FORCE
	@mkdir -p $(FLAT_STAGED)
	@rm -f $(FLAT_STAGED)/*
	cp $(FLAT_TOP_NETLIST) $(FLAT_STAGED)/qht_top.v
	$(if $(FLAT_TOP_SPEF),cp $(FLAT_TOP_SPEF) $(FLAT_STAGED)/qht_top.spef)
	cp $(FLAT_TILE_NETLIST) $(FLAT_STAGED)/qht_tile.v
	cp $(FLAT_TILE_SPEF) $(FLAT_STAGED)/qht_tile.spef
	$(call record_inputs,$(FLAT_STAGED)/* $(FLAT_SDC_FILES) scripts/flat_timing.tcl scripts/parasitic_annotation.tcl,copied from $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF))

$(FLAT_DIR)/libs.txt:
	@mkdir -p $(@D)
	$(TILE_FLOW) -s print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@

# One session for each mode, so that each reads its constraints afresh. The
# functional one also writes the clock arrivals for the skew.
$(FLAT_DIR)/%.done: $(FLAT_DIR)/inputs.sha256 $(FLAT_DIR)/libs.txt
	@rm -f $@
	FLAT_MODE=$* FLAT_OUT=$(FLAT_DIR) FLAT_SDC=$(PROJECT)/constraints/qht_top/$*.sdc \
	FLAT_TOP_NETLIST=$(FLAT_STAGED)/qht_top.v FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(FLAT_STAGED)/qht_top.spef) \
	FLAT_TILE_NETLIST=$(FLAT_STAGED)/qht_tile.v FLAT_TILE_SPEF=$(FLAT_STAGED)/qht_tile.spef \
	FLAT_SLOW_LIBS="$$(sed -n 's/^WC_NLDM_LIB_FILES: //p' $(FLAT_DIR)/libs.txt) $(FLAT_SRAM_LIB)" \
	FLAT_FAST_LIBS="$$(sed -n 's/^BC_NLDM_LIB_FILES: //p' $(FLAT_DIR)/libs.txt) $(FLAT_SRAM_LIB)" \
	FLAT_ARRIVALS=$(if $(filter func,$*),clk) \
	$(LAYOUT_RUN) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	@touch $@

flat-timing: $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).done)
	python3 scripts/flat_report.py --out $(FLAT_DIR)/flat_timing.txt --inputs $(FLAT_DIR)/inputs.sha256 \
	    timing $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode).figures)

clock-skew: $(FLAT_DIR)/func.done
	python3 scripts/flat_report.py --out $(FLAT_DIR)/clock_skew.txt --inputs $(FLAT_DIR)/inputs.sha256 \
	    skew --arrivals $(FLAT_DIR)/func.arrivals --tile-limit $(FLAT_SKEW_TILE_PS) \
	    --hierarchy-limit $(FLAT_SKEW_HIERARCHY_PS) --adjacent-limit $(FLAT_SKEW_ADJACENT_PS)

.DEFAULT_GOAL := $(flat_default_goal)

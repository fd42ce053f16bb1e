# Hand-off views of both levels from their final layouts, and their read-back
# Included by the Makefile after both levels' rules, whose variables it reuses.

.PHONY: views views-check

views_default_goal := $(.DEFAULT_GOAL)

VIEWS_DIR := $(PROJECT)/build/views
VIEWS_TILE := $(VIEWS_DIR)/qht_tile
VIEWS_TOP := $(VIEWS_DIR)/qht_top
VIEWS_CORNERS := slow:WC typical:TC fast:BC
VIEWS_TILE_MODES := func shift capture
VIEWS_TOP_MODES := func shift capture bist
VIEWS_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
VIEWS_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
VIEWS_SCRIPTS := scripts/views.mk scripts/sdc_flatten.py scripts/views_netlist.tcl scripts/views_timing.tcl

# The views are written on four threads. The count is private, so a layout stage
# that make rebuilds on the way keeps its own.
VIEWS_THREADS := 4
$(VIEWS_DIR)/%: private TOOL_THREADS = $(VIEWS_THREADS)

# the kit's LEFs and the standard cells' Liberty of each corner
VIEWS_KIT := $(VIEWS_DIR)/kit.txt
VIEWS_KIT_LIBS = $$(sed -n "s/^$(1)_NLDM_LIB_FILES: //p" $(VIEWS_KIT))

$(VIEWS_KIT): $(TILE_CONFIG)
	@mkdir -p $(@D)
	$(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS \
	    print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@

# The netlist without physical cells leaves out every master that has no signal
# pin. Those are the fill, decap and tap cells named here, and tie cells stay.
VIEWS_PHYSICAL_CELLS := (DECAPx[0-9]+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL)

# $(1) database, $(2) output folder, $(3) level
define views_netlists
	VIEWS_DB=$(1) VIEWS_OUT=$(2) VIEWS_NAME=$(3) $(LAYOUT_RUN) scripts/views_netlist.tcl \
	    > $(2)/logs/netlist.log 2>&1 || { tail -20 $(2)/logs/netlist.log; exit 1; }
endef

# $(1) constraints folder, $(2) output folder, $(3) level, $(4) modes
define views_constraints
	for mode in $(4); do \
	    python3 scripts/sdc_flatten.py $(1)/$(3)/$$mode.sdc $(2)/$(3)_$$mode.sdc || exit 1; \
	done
endef

# qht_tile
# Its GDS is the one that the top merges, and its abstract and timing views are
# the copies that the top was built with.
TILE_VIEW_FILES := $(VIEW_DIR)/qht_tile.lef $(foreach corner,slow typical fast,$(VIEW_DIR)/qht_tile_$(corner).lib)

$(VIEWS_TILE)/views.inputs: $(TILE_DIR)/final.done FORCE
	$(call record_inputs,$(addprefix $(TILE_RESULTS)/6_final.,odb spef gds) $(TILE_VIEW_FILES) $(TILE_SDC) $(VIEWS_SCRIPTS),)

$(VIEWS_TILE)/views.done: $(VIEWS_TILE)/views.inputs
	@rm -f $@ && mkdir -p $(@D)/logs
	cp $(TILE_RESULTS)/6_final.gds $(@D)/qht_tile.gds
	cp $(TILE_RESULTS)/6_final.spef $(@D)/qht_tile.spef
	cp $(TILE_VIEW_FILES) $(@D)/
	$(call views_netlists,$(TILE_RESULTS)/6_final.odb,$(@D),qht_tile)
	$(call views_constraints,$(PROJECT)/constraints,$(@D),qht_tile,$(VIEWS_TILE_MODES))
	touch $@

# qht_top
# Its timing views are written as the tile's are, one corner a session from
# constraints without the driving cell, with the tile's view of the same corner.
$(VIEWS_TOP)/views.inputs: $(TOP_DIR)/final.done FORCE
	$(call record_inputs,$(addprefix $(TOP_RESULTS)/6_final.,odb spef gds) $(TILE_VIEW_FILES) $(VIEWS_SRAM_LIB) $(TOP_SDC_FILES) $(VIEWS_SCRIPTS),)

$(VIEWS_TOP)/views.done: $(VIEWS_TOP)/views.inputs $(VIEWS_KIT)
	@rm -f $@ && mkdir -p $(@D)/logs
	cp $(TOP_RESULTS)/6_final.gds $(@D)/qht_top.gds
	cp $(TOP_RESULTS)/6_final.spef $(@D)/qht_top.spef
	$(call views_netlists,$(TOP_RESULTS)/6_final.odb,$(@D),qht_top)
	$(call views_constraints,$(TOP_SDC_DIR),$(@D),qht_top,$(VIEWS_TOP_MODES))
	python3 scripts/sdc_flatten.py --drop set_driving_cell $(TOP_SDC) $(@D)/logs/layout.sdc
	for corner in $(VIEWS_CORNERS); do \
	    name=$${corner%%:*}; \
	    VIEWS_CORNER=$$name VIEWS_OUT=$(@D) VIEWS_NAME=qht_top VIEWS_DB=$(TOP_RESULTS)/6_final.odb \
	    VIEWS_SPEF=$(@D)/qht_top.spef VIEWS_SDC=$(@D)/logs/layout.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    VIEWS_LIBS="$(call VIEWS_KIT_LIBS,$${corner##*:}) $(VIEW_DIR)/qht_tile_$$name.lib $(VIEWS_SRAM_LIB)" \
	    VIEWS_ABSTRACT=$$(test $$name = slow && echo $(@D)/qht_top.lef) \
	    $(LAYOUT_RUN) scripts/views_timing.tcl > $(@D)/logs/timing_$$name.log 2>&1 \
	    || { tail -20 $(@D)/logs/timing_$$name.log; exit 1; }; \
	done
	touch $@

# read-back
# Every view is read by a tool other than the one that wrote it: LEF, Liberty,
# netlists and constraints by openroad, SPEF by the layout tool and GDS by
# KLayout. Another folder of views can be checked in their place (VIEWS_CHECKED).
VIEWS_CHECKED ?= $(VIEWS_DIR)
VIEWS_UNANNOTATED ?= 0
VIEWS_CHECK_SCRIPTS := scripts/views_check.sh scripts/views_check.tcl scripts/views_check.py scripts/parasitic_annotation.tcl

# $(1) folder of views
define views_check
	LAYOUT_RUN="$(LAYOUT_RUN)" VIEWS=$(1) TILE_VIEWS=$(VIEW_DIR) KIT=$(VIEWS_KIT) PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_LEF=$(VIEWS_SRAM_LEF) SRAM_LIB=$(VIEWS_SRAM_LIB) THREADS=$(VIEWS_THREADS) \
	UNANNOTATED=$(VIEWS_UNANNOTATED) PHYSICAL_CELLS='$(VIEWS_PHYSICAL_CELLS)' \
	TILE_DEF=$(TILE_RESULTS)/6_final.def TOP_DEF=$(TOP_RESULTS)/6_final.def \
	bash scripts/views_check.sh
endef

# make views checks the views again only when they or the check change.
$(VIEWS_DIR)/check.done: $(VIEWS_TILE)/views.done $(VIEWS_TOP)/views.done $(VIEWS_KIT) $(VIEWS_CHECK_SCRIPTS)
	@rm -f $@
	$(call views_check,$(VIEWS_DIR))
	touch $@

views-check: private TOOL_THREADS = $(VIEWS_THREADS)
views-check: $(VIEWS_TILE)/views.done $(VIEWS_TOP)/views.done $(VIEWS_KIT)
	$(call views_check,$(VIEWS_CHECKED))

views: $(VIEWS_DIR)/check.done

.DEFAULT_GOAL := $(views_default_goal)

# Placement settings of qht_top

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETTINGS)/regions.tcl

# Spare cells with two flops each: a 10 x 9 grid over the top region (12.0 x 10.6
# um, those on an SRAM left out) and one cluster about every 100 um of the strip
# under the tiles
export SPARE_FLAVOR = ASAP7_75t_SL
export SPARE_FLOPS = 2
SPARE_CORE_EAST = $(word 3,$(CORE_AREA))
SPARE_CORE_NORTH = $(word 4,$(CORE_AREA))
SPARE_REGION_EAST = $(shell python3 -c 'print(round(1.08 + $(TOP_REGION_WIDTH), 3))')
SPARE_STRIP_NORTH = $(shell python3 -c 'print(round($(TILE_ROW_Y) - 0.54, 3))')
export SPARE_REGIONS = {1.08 1.08 $(SPARE_REGION_EAST) $(SPARE_CORE_NORTH) 10 9} \
    {$(SPARE_REGION_EAST) 1.08 $(SPARE_CORE_EAST) $(SPARE_STRIP_NORTH) 11 1}

# Commands and options of the team's synthesis and layout tools.
# The Makefile and the flow settings reach them only through these variables.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr

# Every run is pinned to one thread count so that results repeat exactly.
TOOL_THREADS ?= 8

# synthesis: tools/synth.tcl reads its inputs from the environment
SYNTH_RUN = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_HELPER_DIR=/opt/signoff $(GATESYN) tools/synth.tcl
SYNTH_VERSION = $(GATESYN) --version

# place and route: the stock flow with the layout tool standing in for openroad
# The tree builder's skew bound, in ps, keeps it from spending skew on timing.
CTS_TOOL_ARGS = -max_skew 25
LAYOUT_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
# The top's repairs take the layout tool's own settings (tools/layout_settings.tcl),
# which its global routing step sources as a hook.
TOP_LAYOUT_TOOL_VARS = LAYOUT_TOOL_SETTINGS=$(PROJECT)/tools/layout_settings.tcl \
    PRE_GLOBAL_ROUTE_TCL=$(PROJECT)/tools/layout_settings.tcl
LAYOUT_VERSION = $(LAYPNR) -version

# An ECO's netlist update: the layout tool's own command, sourced by the ECO's
# layout script (tools/eco_netlist.tcl)
ECO_NETLIST_HOOK := tools/eco_netlist.tcl

# A database of the layout tool can't be read by openroad, so every stage is
# also written as DEF by the layout tool itself.
LAYOUT_DEF = $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit tools/write_def.tcl

# a layout script of flow/ on a saved stage
LAYOUT_RUN = $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit

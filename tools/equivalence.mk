# Equivalence check of each level's last layout netlist against its RTL, with eqcheck

EQCHECK ?= eqcheck
EQUIV_DIR ?= $(PROJECT)/build/eqcheck
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 600

.PHONY: equiv-tile equiv-top FORCE

# The including Makefile keeps its own default goal, restored at the end.
equiv_default_goal := $(.DEFAULT_GOAL)

equiv_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
flow_libs = $$(sed -n 's/^LIB_FILES: //p' $(1) | tr ' ' '\n' | grep -v -e '^$$' -e '/qht_tile_[a-z]*\.lib$$')

# layout database
# The newest stage is picked when the check runs, so a routed level is checked on
# its final netlist and a level that is only placed on its placement. The record
# changes with the stage or its date, and only then is the netlist written again.
# $(1) results folder of the level
define equivalence_source
	@mkdir -p $(@D)
	@db=$$(ls -t $(foreach stage,6_final 5_route 4_cts 3_place,$(1)/$(stage).odb) 2>/dev/null | head -1); \
	test -n "$$db" || { echo "no layout database in $(1)"; exit 1; }; \
	echo "$$db $$(stat -c '%Y %s' $$db)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi; \
	echo "netlist from $$db"
endef

# reference: the RTL as one flat module, with the scan outputs left out
# $(1) top, $(2) flow variables of the level, $(3) further options
define equivalence_reference
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(1) $$(for lib in $(call flow_libs,$(2)); do echo --lib $$lib; done) \
	    --remove-port scan_out $(3) --findings $(@D)/ref.findings -o $@ $(filter %.sv,$^) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|stop) ' $(@D)/ref.findings || true
endef

# candidate: the database written as Verilog, without scan outputs or cells that
# hold no logic
# $(1) further variables of tools/equivalence.tcl
define equivalence_netlist
	@mkdir -p $(@D)
	EQUIV_DB=$$(cut -d' ' -f1 $<) EQUIV_REMOVE_PORTS=scan_out EQUIV_NETLIST=$@ $(1) \
	$(LAYPNR) -no_splash -threads $(EQUIV_THREADS) -exit tools/equivalence.tcl \
	    > $(@D)/net.log 2>&1 || { tail -20 $(@D)/net.log; exit 1; }
	@grep -E '^(ports removed|pins tied back)' $(@D)/net.log
endef

# Synthesis runs again from the same script and settings to write its inner
# stages, which guide the search for the registers' relation. With them the top
# ends in seconds, where it gave no answer in 14 minutes without them. eqcheck
# believes nothing in the hints, so a netlist that differs from the flow's only
# slows the check. Black boxes of the reference are declared in every stage.
# $(1) top, $(2) flow variables, $(3) sources, $(4) parameters, $(5) constraints,
# $(6) constraints folder, $(7) the flow's synthesized netlist
define equivalence_hints
	rm -rf $(@D)/in/st $(@D)/synth
	@mkdir -p $(@D)/in/st $(@D)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D)/synth SYNTH_FILES="$(3)" SYNTH_PARAMS="$(4)" \
	SYNTH_LIBS="$$(sed -n 's/^LIB_FILES: //p' $(2))" \
	SYNTH_DONT_USE="$$(sed -n 's/^DONT_USE_CELLS: //p' $(2)) SDF*" \
	SYNTH_SDC=$(5) SYNTH_SDC_DIR=$(6) SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_HELPER_DIR=/opt/signoff \
	EQUIV_STAGES=$(@D)/in/st EQUIV_SYNTH_SCRIPT=tools/synth.tcl \
	$(GATESYN) tools/equivalence_hints.tcl > $(@D)/synth/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth/synth.log; exit 1; }
	@cmp -s $(@D)/synth/$(1).v $(7) \
	    || echo "note: the hints come from a netlist other than the flow's $(7)"
	@for stage in $(@D)/in/st/*.v; do sed '/generated-by/d' $(@D)/in/ref.v.boxes >> $$stage; done
	@touch $@
endef

# The tool refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the resolved build folder with both netlists in in/ below it.
# Only exit 0 is a pass. A real fault can also end as 2 (no answer).
# $(1) top, $(2) flow variables of the level, $(3) name of the level's own job lines
define equivalence_check
	@rm -f $@
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$$(echo $(call flow_libs,$(2)) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "no_guess: true"; \
	  echo "$($(3))" | tr ';' '\n'; \
	  echo "hints: [in/st]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' $(@D)/run.log || tail -5 $(@D)/run.log; \
	test $$status -eq 0
	@touch $@
endef

# qht_tile
EQUIV_TILE_DIR := $(EQUIV_DIR)/qht_tile
EQUIV_TILE_VARS := $(BUILD)/qht_tile/synth/flow_vars.txt
EQUIV_TILE_SDC := $(PROJECT)/constraints/qht_tile/layout.sdc

$(EQUIV_TILE_DIR)/source: $(BUILD)/qht_tile/placed.def FORCE
	$(call equivalence_source,$(BUILD)/qht_tile/results)

$(EQUIV_TILE_DIR)/in/ref.v: $(call equiv_rtl,qht_tile) $(EQUIV_TILE_VARS) tools/equivalence.mk
	$(call equivalence_reference,qht_tile,$(EQUIV_TILE_VARS),)

$(EQUIV_TILE_DIR)/in/net.v: $(EQUIV_TILE_DIR)/source tools/equivalence.tcl
	$(call equivalence_netlist,)

$(EQUIV_TILE_DIR)/hints.done: $(EQUIV_TILE_DIR)/in/ref.v tools/synth.tcl tools/equivalence_hints.tcl \
        $(wildcard constraints/common/*.sdc constraints/qht_tile/*.sdc)
	$(call equivalence_hints,qht_tile,$(EQUIV_TILE_VARS),$(TILE_RTL),$(TILE_PARAMS),$(EQUIV_TILE_SDC),$(PROJECT)/constraints,$(BUILD)/qht_tile/synth/qht_tile.v)

EQUIV_TILE_JOB := clock: [clk];constants: {scan_en: 0}

$(EQUIV_TILE_DIR)/equivalent: $(EQUIV_TILE_DIR)/in/ref.v $(EQUIV_TILE_DIR)/in/net.v $(EQUIV_TILE_DIR)/hints.done
	$(call equivalence_check,qht_tile,$(EQUIV_TILE_VARS),EQUIV_TILE_JOB)

equiv-tile: $(EQUIV_TILE_DIR)/equivalent

# qht_top
EQUIV_TOP_DIR := $(EQUIV_DIR)/qht_top
EQUIV_TOP_FLOW := $(PROJECT)/build/flow_top/qht_top
EQUIV_TOP_VARS := $(EQUIV_TOP_FLOW)/synth/flow_vars.txt

$(EQUIV_TOP_DIR)/source: $(EQUIV_TOP_FLOW)/placed.def FORCE
	$(call equivalence_source,$(EQUIV_TOP_FLOW)/results)

$(EQUIV_TOP_DIR)/in/ref.v: $(call equiv_rtl,qht_top) $(EQUIV_TOP_VARS) tools/equivalence.mk
	$(call equivalence_reference,qht_top,$(EQUIV_TOP_VARS),--blackbox qht_tile)

# The top's own scan segments end at the first tile's scan inputs, which the RTL
# takes straight from the ports.
$(EQUIV_TOP_DIR)/in/net.v: $(EQUIV_TOP_DIR)/source tools/equivalence.tcl
	$(call equivalence_netlist,EQUIV_BYPASS="u_tile_0/scan_in scan_in")

$(EQUIV_TOP_DIR)/hints.done: $(EQUIV_TOP_DIR)/in/ref.v tools/synth.tcl tools/equivalence_hints.tcl \
        $(wildcard constraints/common/*.sdc constraints/qht_top/*.sdc)
	$(call equivalence_hints,qht_top,$(EQUIV_TOP_VARS),$(TOP_RTL),,$(TOP_SDC),$(TOP_SDC_DIR),$(EQUIV_TOP_FLOW)/synth/qht_top.v)

# The tiles are black boxes on both sides, by the ports that the reference writes
# into ref.v.boxes. The top has three clocks, so the control rule is off and its
# crossings are left to the sign-off checks.
EQUIV_TOP_JOB := clock: [clk, scan_clk, tck];control_rule: off;constants: {scan_en: 0, test_mode: 0}

$(EQUIV_TOP_DIR)/equivalent: $(EQUIV_TOP_DIR)/in/ref.v $(EQUIV_TOP_DIR)/in/net.v $(EQUIV_TOP_DIR)/hints.done
	$(call equivalence_check,qht_top,$(EQUIV_TOP_VARS),EQUIV_TOP_JOB)

equiv-top: $(EQUIV_TOP_DIR)/equivalent

.DEFAULT_GOAL := $(equiv_default_goal)

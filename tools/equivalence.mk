# Equivalence check of each level's placed netlist against its RTL, with eqcheck

EQCHECK ?= eqcheck
EQUIV_DIR := $(PROJECT)/build/eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200

.PHONY: equiv-tile equiv-top

# The including Makefile keeps its own default goal, restored at the end.
equiv_default_goal := $(.DEFAULT_GOAL)

equiv_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
flow_libs = $$(sed -n 's/^LIB_FILES: //p' $(1) | tr ' ' '\n' | grep -v -e '^$$' -e '/qht_tile_[a-z]*\.lib$$')

# reference: the RTL as one flat module, with the scan outputs left out
# $(1) top, $(2) flow variables of the level, $(3) further options
define equivalence_reference
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(1) $$(for lib in $(call flow_libs,$(2)); do echo --lib $$lib; done) \
	    --remove-port scan_out $(3) --findings $(@D)/ref.findings -o $@ $(filter %.sv,$^) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|stop) ' $(@D)/ref.findings || true
endef

# candidate: the placed database written as Verilog, without scan outputs or cells
# that hold no logic
define equivalence_netlist
	@mkdir -p $(@D)
	EQUIV_DB=$(1) EQUIV_REMOVE_PORTS=scan_out EQUIV_NETLIST=$@ \
	$(LAYPNR) -no_splash -threads $(EQUIV_THREADS) -exit tools/equivalence.tcl \
	    > $(@D)/net.log 2>&1 || { tail -20 $(@D)/net.log; exit 1; }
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
	  echo "$($(3))" | tr ';' '\n'; \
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
EQUIV_TILE_PLACED := $(BUILD)/qht_tile/placed.def
EQUIV_TILE_VARS := $(BUILD)/qht_tile/synth/flow_vars.txt

$(EQUIV_TILE_DIR)/in/ref.v: $(call equiv_rtl,qht_tile) $(EQUIV_TILE_PLACED) tools/equivalence.mk
	$(call equivalence_reference,qht_tile,$(EQUIV_TILE_VARS),)

$(EQUIV_TILE_DIR)/in/net.v: $(EQUIV_TILE_PLACED) tools/equivalence.tcl
	$(call equivalence_netlist,$(dir $<)results/3_place.odb)

EQUIV_TILE_JOB := clock: [clk];constants: {scan_en: 0};no_guess: true

$(EQUIV_TILE_DIR)/equivalent: $(EQUIV_TILE_DIR)/in/ref.v $(EQUIV_TILE_DIR)/in/net.v
	$(call equivalence_check,qht_tile,$(EQUIV_TILE_VARS),EQUIV_TILE_JOB)

equiv-tile: $(EQUIV_TILE_DIR)/equivalent

# qht_top
EQUIV_TOP_DIR := $(EQUIV_DIR)/qht_top
EQUIV_TOP_PLACED := $(PROJECT)/build/flow_top/qht_top/placed.def
EQUIV_TOP_VARS := $(PROJECT)/build/flow_top/qht_top/synth/flow_vars.txt

$(EQUIV_TOP_DIR)/in/ref.v: $(call equiv_rtl,qht_top) $(EQUIV_TOP_PLACED) tools/equivalence.mk
	$(call equivalence_reference,qht_top,$(EQUIV_TOP_VARS),--blackbox qht_tile)

$(EQUIV_TOP_DIR)/in/net.v: $(EQUIV_TOP_PLACED) tools/equivalence.tcl
	$(call equivalence_netlist,$(dir $<)results/3_place.odb)

# The tiles are black boxes on both sides, by the ports that the reference writes
# into ref.v.boxes. The top has three clocks, so the control rule is off and its
# crossings are left to the sign-off checks.
EQUIV_TOP_JOB := clock: [clk, scan_clk, tck];control_rule: off;constants: {scan_en: 0, test_mode: 0};reset: {rst_n: 0, trst_n: 0};reset_cycles: 8;unset_registers: chosen_after_reset

$(EQUIV_TOP_DIR)/equivalent: $(EQUIV_TOP_DIR)/in/ref.v $(EQUIV_TOP_DIR)/in/net.v
	$(call equivalence_check,qht_top,$(EQUIV_TOP_VARS),EQUIV_TOP_JOB)

equiv-top: $(EQUIV_TOP_DIR)/equivalent

.DEFAULT_GOAL := $(equiv_default_goal)

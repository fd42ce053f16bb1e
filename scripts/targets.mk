# Targets of the requirements that the sign-off command does not measure
# Included by the Makefile after the layout rules of both levels, whose variables it reuses.

include tools/sim.mk

.PHONY: targets-tile targets-top xcheck-top bist-gate-top bist-fault-gate-top workload-gate-top tap-rtl tap-gate-top \
        sram-corners spare-report-tile spare-report-top spare-report-fail

# The including Makefile keeps its own default goal, restored at the end.
targets_default_goal := $(.DEFAULT_GOAL)

TARGETS_DIR := $(PROJECT)/build/targets
TARGETS_PENDING ?= signoff/pending
TARGETS_CHECK = python3 scripts/check_targets.py --pending $(TARGETS_PENDING)

# final layouts, netlists and sign-off reports of both levels
TARGETS_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
TARGETS_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TARGETS_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
TARGETS_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TARGETS_TILE_REPORT ?= $(PROJECT)/build/signoff/qht_tile/report.json
TARGETS_TOP_REPORT ?= $(PROJECT)/build/signoff/qht_top/report.json

TARGETS_TILE_LEFS = $$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')

# Spare clusters as the flow inserts them, and the IDCODE version of the top's
# tie cells. The top's grid of 10 x 9 loses the 8 points that stand on its SRAMs
# with no row within reach, so 82 remain, and the strip under the tiles adds 11.
SPARE_TILE_CLUSTERS ?= 16
SPARE_TILE_FLOPS ?= 1
SPARE_TOP_CLUSTERS ?= 93
SPARE_TOP_FLOPS ?= 2
SPARE_VERSION ?= 2
SPARE_DIR := $(PROJECT)/build/spares

# Each step runs even when an earlier one failed, and the target fails if any did.
# A report goes to $(TARGETS_DIR)/NAME.txt and its verdict lines to the console.
# $(1) report name, $(2) step, $(3) command
define targets_step
	@{ $(3); } >> $(TARGETS_DIR)/$(1).txt 2>&1 || echo "FAIL step $(2) of $(1): exit status $$?" >> $(TARGETS_DIR)/$(1).txt
endef

define targets_report
	@grep -E '^(PASS|OPEN|FAIL) ' $(TARGETS_DIR)/$(1).txt; \
	echo "report: $(TARGETS_DIR)/$(1).txt"; \
	! grep -q '^FAIL ' $(TARGETS_DIR)/$(1).txt
endef

# SLVT share and hold buffers of the tile, and its routed floorplan
targets-tile:
	@mkdir -p $(TARGETS_DIR)
	@: > $(TARGETS_DIR)/tile.txt
	$(call targets_step,tile,cells,$(TARGETS_CHECK) cells --def $(TARGETS_TILE_DEF) $(TARGETS_TILE_LEFS))
	$(call targets_step,tile,floorplan,STAGE=routed LEVEL=qht_tile DEF=$(TARGETS_TILE_DEF) MAX_LAYER=M6 PENDING=$(TARGETS_PENDING) \
	    SPARE_CLUSTERS=$(SPARE_TILE_CLUSTERS) SPARE_FLOPS=$(SPARE_TILE_FLOPS) \
	    LEFS="$(TARGETS_TILE_LEFS)" openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl)
	$(call targets_report,tile)

# The same for the top and the whole block (top and its eight tiles), its channels,
# and the static drops of both levels added.
targets-top:
	@mkdir -p $(TARGETS_DIR)
	@: > $(TARGETS_DIR)/top.txt
	$(call targets_step,top,cells,$(TARGETS_CHECK) cells --def $(TARGETS_TILE_DEF) --def $(TARGETS_TOP_DEF) $(TOP_LEFS))
	$(call targets_step,top,floorplan,STAGE=routed LEVEL=qht_top DEF=$(TARGETS_TOP_DEF) MAX_LAYER=M7 PENDING=$(TARGETS_PENDING) \
	    SPARE_CLUSTERS=$(SPARE_TOP_CLUSTERS) SPARE_FLOPS=$(SPARE_TOP_FLOPS) \
	    LEFS="$(TOP_LEFS)" openroad -no_splash -threads 2 -exit scripts/check_floorplan.tcl)
	$(call targets_step,top,ir,$(TARGETS_CHECK) ir --tile $(TARGETS_TILE_REPORT) --top $(TARGETS_TOP_REPORT))
	$(call targets_report,top)

# Spare cells of each final layout: types, area, reach, ties and (the top) the
# version field. The report goes to $(SPARE_DIR)/LEVEL/report.txt, its figures
# to figures.json beside it.
SPARE_TILE_DEF ?= $(TARGETS_TILE_DEF)
SPARE_TOP_DEF ?= $(TARGETS_TOP_DEF)

spare-report-tile:
	@mkdir -p $(SPARE_DIR)/qht_tile
	python3 scripts/spare_report.py --def $(SPARE_TILE_DEF) --clusters $(SPARE_TILE_CLUSTERS) --flops $(SPARE_TILE_FLOPS) \
	    --report $(SPARE_DIR)/qht_tile/report.txt --json $(SPARE_DIR)/qht_tile/figures.json --lef $(TARGETS_TILE_LEFS)

spare-report-top:
	@mkdir -p $(SPARE_DIR)/qht_top
	python3 scripts/spare_report.py --def $(SPARE_TOP_DEF) --clusters $(SPARE_TOP_CLUSTERS) --flops $(SPARE_TOP_FLOPS) \
	    --version $(SPARE_VERSION) --report $(SPARE_DIR)/qht_top/report.txt --json $(SPARE_DIR)/qht_top/figures.json \
	    --lef $(TOP_LEFS)

# The report must pass on the tile's DEF and fail on copies with a spare input
# left open, a cluster lost or the file cut short.
spare-report-fail:
	bash scripts/spare_report_fail.sh $(SPARE_DIR)/fail $(SPARE_TILE_CLUSTERS) $(SPARE_TILE_FLOPS) $(SPARE_TILE_DEF) \
	    $(TARGETS_TILE_LEFS)

# Gate-level runs of the top's final netlist with the tile's, in four states.
# The platform ships cell models of the RVT flavor alone. The other flavors have
# the same functions, so their models are the RVT files with the cell names
# changed, written here and never committed. The copies keep the kit's guards
# around its primitives, so they must follow the RVT files in one compilation unit.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_RVT := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODEL_COPIES := $(foreach flavor,LVT SLVT,$(patsubst $(CELL_MODEL_DIR)/%,$(TARGETS_DIR)/cells/%,$(subst _RVT_,_$(flavor)_,$(CELL_MODELS_RVT))))
CELL_MODELS := $(CELL_MODELS_RVT) $(CELL_MODEL_COPIES)

$(TARGETS_DIR)/cells/models.done: $(CELL_MODELS_RVT) scripts/targets.mk
	@test -n "$(CELL_MODELS_RVT)" || { echo "FAIL: no RVT cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	for file in $(CELL_MODELS_RVT); do \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(basename $$file | sed 's/_RVT_/_LVT_/'); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(@D)/$$(basename $$file | sed 's/_RVT_/_SLVT_/'); \
	done
	touch $@

# The bench reads the design's package, so it comes first.
GATE_PACKAGES = rtl/qht_pkg.sv
GATE_SOURCES = $(TARGETS_TOP_NETLIST) $(TARGETS_TILE_NETLIST) rtl/macros/fakeregfile_128x64.sv

# $(1) name, $(2) bench, $(3) top, $(4) plusargs, $(5) start of the pass line, $(6) figure line
define gate_run
	@mkdir -p $(TARGETS_DIR)/$(1)
	@for file in $(GATE_PACKAGES) $(2) $(GATE_SOURCES); do \
	    test -f $$file || { echo "FAIL targets/qht_top/$(1): $$file is missing"; exit 1; }; \
	done
	@$(call sim_file_list,$(GATE_PACKAGES) $(2) $(GATE_SOURCES),$(CELL_MODELS),$(TARGETS_DIR)/$(1)/files.f)
	@$(call gate_sim,$(TARGETS_DIR)/$(1)/files.f,$(3),$(4)) > $(TARGETS_DIR)/$(1)/sim.log 2>&1; \
	$(TARGETS_CHECK) simulation --key targets/qht_top/$(1) --status $$? --passed '$(5)' --figure '$(6)' \
	    $(TARGETS_DIR)/$(1)/sim.log > $(TARGETS_DIR)/$(1).txt; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL) ' $(TARGETS_DIR)/$(1).txt; \
	echo "report: $(TARGETS_DIR)/$(1).txt"; \
	exit $$status
endef

# No control output is unknown after both resets of their minimum lengths.
xcheck-top: $(TARGETS_DIR)/cells/models.done
	$(call gate_run,xcheck,tb/xcheck_tb.sv,xcheck_tb,,XCHECK PASS,)

# The testbench's BIST run through the TAP, on the netlists.
bist-gate-top: $(TARGETS_DIR)/cells/models.done
	$(call gate_run,bist,tb/qht_tb.sv,qht_tb,+test=bist,BENCH PASS,BIST done)

# The workload on the final netlists of both levels, event-driven in four states,
# beside sign-off's two-state gate-level runs of the top.
workload-gate-top: $(TARGETS_DIR)/cells/models.done
	$(call gate_run,workload,tb/qht_tb.sv,qht_tb,+test=workload,BENCH PASS,FIGURE event_cycles)

# The planted SRAM fault (stub store 1, BIST fail bit 3) on the final netlists:
# the BIST must find it in that memory alone.
bist-fault-gate-top: SIM_DEFINES = QHT_SRAM_FAULT
bist-fault-gate-top: $(TARGETS_DIR)/cells/models.done
	$(call gate_run,bist_fault,tb/qht_tb.sv,qht_tb,+test=bist_fault +fault_mask=2,BENCH PASS,BIST done)

# The TAP's answer to every instruction code, on the RTL and on the netlists.
# The RTL's clock gates are kit cells, so the RVT models come with it.
TAP_RTL = $(TOP_ALL_RTL) rtl/macros/fakeregfile_128x64.sv

tap-rtl:
	@mkdir -p $(TARGETS_DIR)/tap_rtl
	@$(call sim_file_list,tb/tap_tb.sv $(TAP_RTL),$(CELL_MODELS_RVT),$(TARGETS_DIR)/tap_rtl/files.f)
	@$(call rtl_sim,$(TARGETS_DIR)/tap_rtl/files.f,tap_tb,qht_top) > $(TARGETS_DIR)/tap_rtl/sim.log 2>&1; \
	$(TARGETS_CHECK) simulation --key targets/qht_top/tap_rtl --status $$? --passed 'TAP PASS' \
	    $(TARGETS_DIR)/tap_rtl/sim.log > $(TARGETS_DIR)/tap_rtl.txt; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL) ' $(TARGETS_DIR)/tap_rtl.txt; \
	echo "report: $(TARGETS_DIR)/tap_rtl.txt"; \
	exit $$status

tap-gate-top: $(TARGETS_DIR)/cells/models.done
	$(call gate_run,tap,tb/tap_tb.sv,tap_tb,,TAP PASS,)

# Paths into and out of the top's four register files at SS and FF. The register
# file has a typical view only, so it is derated by the kit's own corner ratio,
# taken from BUFx2, on its delays and on its setup and hold checks. The
# constraints' own derate, as sign-off reads it at that corner, is timed beside
# it. One session a corner and derate, in the layout tool on four threads.
SRAM_CORNERS_DIR := $(PROJECT)/build/sram_corners
SRAM_CORNERS_STAGED := $(SRAM_CORNERS_DIR)/inputs
SRAM_CORNERS_NETLIST ?= $(TOP_RESULTS)/6_final.v
SRAM_CORNERS_SPEF ?= $(TOP_RESULTS)/6_final.spef
SRAM_CORNERS_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_CORNERS_SDC = $(TOP_SDC_DIR)/qht_top/func.sdc
SRAM_CORNERS_INSTANCES ?= u_stub_store.u_sram0.u_macro u_stub_store.u_sram1.u_macro \
    u_out_stream_0.u_sram.u_macro u_out_stream_1.u_sram.u_macro
SRAM_CORNERS_RUNS := ss_kit ff_kit ss_present ff_present
SRAM_CORNERS_RUN ?= $(LAYOUT_RUN)
sram-corners $(SRAM_CORNERS_DIR)/%: TOOL_THREADS = 4

# The inputs are copied before they are hashed, as for flat timing, so that a
# layout rebuilt during a run can't mix into the result.
$(SRAM_CORNERS_DIR)/inputs.sha256: FORCE
	@mkdir -p $(SRAM_CORNERS_STAGED)
	@rm -f $(SRAM_CORNERS_STAGED)/*
	cp $(SRAM_CORNERS_NETLIST) $(SRAM_CORNERS_STAGED)/qht_top.v
	cp $(SRAM_CORNERS_SPEF) $(SRAM_CORNERS_STAGED)/qht_top.spef
	cp $(VIEW_DIR)/qht_tile_slow.lib $(VIEW_DIR)/qht_tile_fast.lib $(SRAM_CORNERS_STAGED)/
	$(call record_inputs,$(SRAM_CORNERS_STAGED)/* $(SRAM_CORNERS_LIB) $(TOP_SDC_FILES) scripts/sram_corners.tcl scripts/parasitic_annotation.tcl,copied from $(SRAM_CORNERS_NETLIST) $(SRAM_CORNERS_SPEF) $(VIEW_DIR); instances $(SRAM_CORNERS_INSTANCES))

$(SRAM_CORNERS_DIR)/libs.txt: $(TILE_CONFIG)
	@mkdir -p $(@D)
	$(TILE_FLOW) -s print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES > $@

sram_kit_libs = $$(sed -n 's/^$(1)_NLDM_LIB_FILES: //p' $(SRAM_CORNERS_DIR)/libs.txt)

$(SRAM_CORNERS_DIR)/derate.txt: $(SRAM_CORNERS_DIR)/libs.txt scripts/sram_corner_derate.py
	python3 scripts/sram_corner_derate.py --tt $(call sram_kit_libs,TC) --ss $(call sram_kit_libs,WC) \
	    --ff $(call sram_kit_libs,BC) --out $@.new > $(@D)/derate.log
	@cat $(@D)/derate.log
	@mv $@.new $@

# $* is the corner and the derate, ss_kit for one.
sram_corner = $(word 1,$(subst _, ,$(1)))
sram_kit_corner = $(if $(filter ss,$(call sram_corner,$(1))),WC,BC)
sram_tile_view = $(if $(filter ss,$(call sram_corner,$(1))),slow,fast)

$(SRAM_CORNERS_DIR)/%.done: $(SRAM_CORNERS_DIR)/inputs.sha256 $(SRAM_CORNERS_DIR)/libs.txt $(SRAM_CORNERS_DIR)/derate.txt
	@rm -f $(SRAM_CORNERS_DIR)/report.txt $(SRAM_CORNERS_DIR)/$*.*
	SRAM_CORNER=$(call sram_corner,$*) SRAM_DERATE=$(word 2,$(subst _, ,$*)) SRAM_OUT=$(SRAM_CORNERS_DIR) \
	SRAM_NETLIST=$(SRAM_CORNERS_STAGED)/qht_top.v SRAM_SPEF=$(SRAM_CORNERS_STAGED)/qht_top.spef \
	SRAM_SDC=$(SRAM_CORNERS_SDC) SRAM_DERATE_FILE=$(SRAM_CORNERS_DIR)/derate.txt \
	SRAM_INSTANCES="$(SRAM_CORNERS_INSTANCES)" \
	SRAM_LIBS="$(call sram_kit_libs,$(call sram_kit_corner,$*)) $(SRAM_CORNERS_STAGED)/qht_tile_$(call sram_tile_view,$*).lib $(SRAM_CORNERS_LIB)" \
	$(SRAM_CORNERS_RUN) scripts/sram_corners.tcl > $(SRAM_CORNERS_DIR)/$*.log 2>&1 \
	|| { grep -v '^Warning' $(SRAM_CORNERS_DIR)/$*.log | tail -20; exit 1; }
	@touch $@

sram-corners: $(foreach run,$(SRAM_CORNERS_RUNS),$(SRAM_CORNERS_DIR)/$(run).done)
	@{ echo "Register file timing of qht_top at SS and FF, functional mode"; \
	  echo "inputs: $(SRAM_CORNERS_DIR)/inputs.sha256"; echo; \
	  cat $(SRAM_CORNERS_DIR)/derate.log; \
	  for run in $(SRAM_CORNERS_RUNS); do echo; cat $(SRAM_CORNERS_DIR)/$$run.txt; done; \
	} > $(SRAM_CORNERS_DIR)/report.txt
	@cat $(SRAM_CORNERS_DIR)/report.txt
	@echo "report: $(SRAM_CORNERS_DIR)/report.txt"

.DEFAULT_GOAL := $(targets_default_goal)

# Scan chains of the final layouts: trace against the targets, the tester's page
# and chain order, and the shift simulation of each level's netlist.
# Included by the Makefile after both levels' rules, whose variables it uses.

include tools/scan_sim.mk

SCAN_DIR := $(PROJECT)/build/scan
SCAN_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_DEF ?= $(TOP_RESULTS)/6_final.def
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SEED ?= 1
SCAN_TILE_LEFS = $$($(TILE_FLOW) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //' | tr '\n' ' ')
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog
SCAN_MACROS := $(PROJECT)/rtl/macros/fakeregfile_128x64.sv

.PHONY: scan-check-tile scan-check-top scan-doc scan-order scan-shift-tile scan-shift-top

# The trace of a level: $(1) output folder, $(2) level options, $(3) LEFs
define scan_trace
	@mkdir -p $(1)
	@rm -f $(1)/chains.json
	python3 scripts/scan_chains.py $(2) --lef $(3) --json $(1)/chains.json --report $(1)/chains.txt
endef

scan-check-tile: $(TILE_DIR)/final.done
	$(call scan_trace,$(SCAN_DIR)/qht_tile,--def $(SCAN_TILE_DEF),$(SCAN_TILE_LEFS))

# The top's tile segments are traced in the tile's own layout.
scan-check-top: $(SCAN_TOP_DEF) $(TILE_DIR)/final.done
	$(call scan_trace,$(SCAN_DIR)/qht_top,--def $(SCAN_TOP_DEF) --tile-def $(SCAN_TILE_DEF),$(TOP_LEFS))

# The tester's chain order is committed, and sign-off's rebuilt check holds it
# equal to the one that scan-order writes from the final layouts. The tester's
# page compares the chains with release 2.2's, whose order file stands in git at
# the commit below.
SCAN_PREVIOUS_COMMIT := e159f99
SCAN_PREVIOUS_ORDER := doc/scan_chains.csv

scan-doc: scan-check-top
	git show $(SCAN_PREVIOUS_COMMIT):$(SCAN_PREVIOUS_ORDER) > $(SCAN_DIR)/qht_top/previous_order.csv
	python3 scripts/scan_doc.py --json $(SCAN_DIR)/qht_top/chains.json --out doc/scan.rst --order-name doc/scan_chains.csv \
	    --previous-order $(SCAN_DIR)/qht_top/previous_order.csv --release 2.3,2.2

scan-order: scan-check-top
	python3 scripts/scan_doc.py --json $(SCAN_DIR)/qht_top/chains.json --order $(SCAN_DIR)/qht_top/scan_chains.csv

# The shift needs each chain's length and parity alone, so a wiring or balance
# miss of the trace does not stop it, and an untraced chain does.
# $(1) folder, $(2) level, $(3) trace options, $(4) LEFs, $(5) netlists, $(6) macros
define scan_shift
	@mkdir -p $(1)
	@rm -f $(1)/chains.json $(1)/passed
	python3 scripts/scan_chains.py $(3) --lef $(4) --json $(1)/chains.json --report $(1)/chains.txt \
	    > $(1)/trace.log || echo "the trace misses a target, see $(1)/chains.txt"
	python3 scripts/scan_shift.py --chains $(1)/chains.json --netlist $(5) --models $(SCAN_MODELS) \
	    $(if $(6),--macro $(6)) --bench tb/scan_shift_tb.sv --out $(1)
	cd $(1) && $(call scan_shift_sim,sim.f,$(2),chains.txt,$(SCAN_SEED)) > sim.log 2>&1 \
	    || { tail -20 sim.log; exit 1; }
	@grep '^scan shift of' $(1)/sim.log
	@touch $(1)/passed
endef

scan-shift-tile: $(TILE_DIR)/final.done
	$(call scan_shift,$(SCAN_DIR)/qht_tile/shift,qht_tile,--def $(SCAN_TILE_DEF),$(SCAN_TILE_LEFS),$(SCAN_TILE_NETLIST),)

scan-shift-top: $(SCAN_TOP_DEF) $(TILE_DIR)/final.done
	$(call scan_shift,$(SCAN_DIR)/qht_top/shift,qht_top,--def $(SCAN_TOP_DEF) --tile-def $(SCAN_TILE_DEF),$(TOP_LEFS),$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_MACROS))

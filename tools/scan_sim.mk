# Simulator command of the scan shift runs (scripts/scan.mk)

POPPY ?= poppy
SCAN_SIM_THREADS ?= 3

# A netlist runs on the kit's cell models without their specify blocks, from an
# unknown start. The bench's LEVEL parameter picks the tile or the top.
# $(1) file list, $(2) level, $(3) chain table, $(4) seed
scan_shift_sim = $(POPPY) sim -f $(1) --top scan_shift_tb -nospecify --threads $(SCAN_SIM_THREADS) \
    -G 'LEVEL="$(2)"' +chains=$(3) +seed=$(4)

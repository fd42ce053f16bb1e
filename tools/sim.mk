# Command line of the simulator for gate-level runs of the final netlists

POPPY ?= poppy
SIM_THREADS ?= 2
SIM_TIME_LIMIT_S ?= 900

# Defines for a run, such as QHT_SRAM_FAULT for the planted SRAM fault.
SIM_DEFINES ?=

# file list: sources as they are, cell models as libraries, so that only the
# cells that the netlists use are elaborated
# $(1) sources, $(2) cell models, $(3) list to write
sim_file_list = { for file in $(1); do echo $$file; done; for file in $(2); do echo "-v $$file"; done; } > $(3)

# Four states from X, with the cells' specify blocks off, so every cell has zero
# delay. The netlists carry no timescale, so one is given for them.
# $(1) file list, $(2) top, $(3) plusargs of the bench
gate_sim = timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps \
    --threads $(SIM_THREADS) $(foreach name,$(SIM_DEFINES),+define+$(name)) $(3)

# RTL runs start the design from random two-state values, as sign-off's bench
# runs do. From X the synchronized reset stays unknown for its first edges, and
# the RTL's assertions fire on it.
# $(1) file list, $(2) top, $(3) design module
SIM_SEED ?= 1
rtl_sim = timeout $(SIM_TIME_LIMIT_S) $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps \
    --threads $(SIM_THREADS) --two-state=random:$(SIM_SEED) --two-state-module $(3)

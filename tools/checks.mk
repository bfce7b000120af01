# Tool commands of the project's netlist and layout checks in checks.mk

LAYPNR ?= laypnr
POPPY ?= poppy
CHECK_TIMEOUT_S := 900
CHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# OpenROAD script on a saved database, with its inputs in the environment: $(1) script, $(2) log
layout_check = timeout $(CHECK_TIMEOUT_S) $(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Netlist simulation in four states, with the kit's functional cell models and no timing:
# $(1) bench top, $(2) files and plusargs, $(3) log
netlist_sim = timeout $(CHECK_TIMEOUT_S) $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
    --threads 3 --seed 1 --top $(1) -v $(CHECK_CELL_MODELS)/primitives.v -v $(CHECK_CELL_MODELS)/sky130_fd_sc_hd.v \
    $(2) > $(3) 2>&1

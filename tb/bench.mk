# Self-checking testbench of murter_rft in Verilator

BENCH_TOP := murter_rft_tb
BENCH_BUILD ?= build/tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 12
BENCH_FILES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/murter_rft_tb.sv
BENCH_VECTORS := $(wildcard tests/cases/*.hex)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/*.v))

# Runs, one word each, commas between plusargs
BENCH_RUNS := test=workload test=stress,seed=3 test=handshake,seed=5 test=handshake,seed=6 test=reset_sym \
    test=reset_dsp test=reset_ring test=collisions test=ring,seed=2

# The kit model prints every access unless VERBOSE is 0, so the bench runs a quiet copy
BENCH_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_SRAM_COPY := $(BENCH_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_BIN := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# Kit cells instantiated in the RTL, as libraries from the PDK
BENCH_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELLS := -DFUNCTIONAL -DUNIT_DELAY= -v $(BENCH_CELL_DIR)/primitives.v -v $(BENCH_CELL_DIR)/sky130_fd_sc_hd.v

bench_comma := ,

.PHONY: bench bench-build

$(BENCH_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@) $(BENCH_BUILD)/obj
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(BENCH_BIN): $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES)
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj \
	    $(BENCH_CELLS) $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN) $(BENCH_VECTORS)
	@mkdir -p $(BENCH_BUILD)/logs
	@for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
	    log=$(BENCH_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
	    grep '^FIGURE' $$log || true; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        grep -m 20 'ERROR\|Error' $$log; exit 1; \
	    fi; \
	done

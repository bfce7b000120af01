# Self-checking testbench of murter_rft in Verilator

BENCH_TOP := murter_rft_tb
BENCH_BUILD ?= build/tb
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 12
BENCH_SOURCES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/murter_rft_tb.sv
# The clock gate monitor reaches into the design by hierarchical names, which sign-off's own runs
# of the bench do not allow, so only these builds bind it in.
BENCH_FILES := $(BENCH_SOURCES) tb/rft_burst_phases.sv tb/rft_gate_monitor.sv
# A layout's netlist runs the bench with the idle dump in place of the monitor
BENCH_DUMP_FILES := $(BENCH_SOURCES) tb/rft_burst_phases.sv tb/rft_idle_dump.sv
BENCH_VECTORS := $(wildcard tests/cases/*.hex)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/*.v))

# Runs, one word each, commas between plusargs
BENCH_RUNS := test=workload test=stress,seed=3 test=handshake,seed=5 test=handshake,seed=6 test=reset_sym \
    test=reset_dsp test=reset_ring test=collisions test=ring,seed=2 test=next_step test=next_step_ring \
    test=next_step_reset

# The kit model prints every access unless VERBOSE is 0, so the bench runs a quiet copy
BENCH_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_SRAM_COPY := $(BENCH_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_BIN := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

# Kit cells instantiated in the RTL, as libraries from the PDK
BENCH_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELLS := -DFUNCTIONAL -DUNIT_DELAY= -v $(BENCH_CELL_DIR)/primitives.v -v $(BENCH_CELL_DIR)/sky130_fd_sc_hd.v

bench_comma := ,

.PHONY: bench bench-build clock-gates-bad

$(BENCH_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@) $(BENCH_BUILD)/obj
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Bench build: $(1) build folder, $(2) RTL files
define bench_compile
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(1)/obj \
	    $(BENCH_CELLS) $(BENCH_SRAM_COPY) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES)
	$(call bench_compile,$(BENCH_BUILD),$(RTL_FILES))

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
	    grep '^FIGURE\|^CLOCK GATES' $$log || true; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	        grep -m 20 'ERROR\|Error' $$log; exit 1; \
	    fi; \
	done

# Clock gate check on a broken copy of the RTL
# The patch holds the gate of lane group 3 open, and the workload run must fail on that gate alone.
CLOCK_GATES_BAD := $(BENCH_BUILD)/clock_gates_bad
CLOCK_GATES_PATCH := tests/cases/clock_gate_held_open.patch
CLOCK_GATES_LOG := $(CLOCK_GATES_BAD)/test_workload.log

clock-gates-bad: $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES) $(BENCH_VECTORS) $(CLOCK_GATES_PATCH)
	@rm -rf $(CLOCK_GATES_BAD)
	@mkdir -p $(CLOCK_GATES_BAD)/rtl $(CLOCK_GATES_BAD)/obj
	cp $(RTL_FILES) $(CLOCK_GATES_BAD)/rtl/
	patch -s -p1 -d $(CLOCK_GATES_BAD)/rtl < $(CLOCK_GATES_PATCH)
	$(call bench_compile,$(CLOCK_GATES_BAD),$(addprefix $(CLOCK_GATES_BAD)/rtl/,$(notdir $(RTL_FILES))))
	@$(CLOCK_GATES_BAD)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(CLOCK_GATES_LOG) 2>&1; \
	    status=$$?; \
	    verdict=$$(grep '^BENCH ' $(CLOCK_GATES_LOG) | tail -n 1); \
	    found=$$(grep -m 1 'clock gate u_engine.lane_group\[3\].u_group_gate toggled .* between the end of a writeback' \
	        $(CLOCK_GATES_LOG)); \
	    others=$$(grep '^ERROR' $(CLOCK_GATES_LOG) | grep -v 'clock gate u_engine.lane_group\[3\].u_group_gate toggled'); \
	    grep '^CLOCK GATES' $(CLOCK_GATES_LOG); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^BENCH FAIL' && [ -n "$$found" ] && [ -z "$$others" ]; then \
	        echo "clock-gates-bad PASS: $$verdict"; echo "  $$found"; \
	    else \
	        echo "$$others" | head -5; \
	        echo "clock-gates-bad FAIL: exit $$status, $${verdict:-no verdict}, held gate $${found:+found}$${found:-not found}"; \
	        exit 1; \
	    fi

# Bench on broken copies of the RTL
# Each patch in tests/cases breaks one part of the next_step_shift change or the mend of fault W8, and the
# run named beside it must fail.
BENCH_BAD := next_step_wrong_words:test=next_step next_step_zero_taken:test=workload \
    next_step_live:test=next_step_ring w8_unmended:test=handshake

.PHONY: bench-bad

bench-bad: $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES) $(BENCH_VECTORS)
	@rm -rf $(BENCH_BUILD)/bench_bad
	@for case in $(BENCH_BAD); do \
	    name=$${case%%:*}; run=$${case#*:}; build=$(BENCH_BUILD)/bench_bad/$$name; \
	    mkdir -p $$build/rtl $$build/obj; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    patch -s -p1 -d $$build/rtl < tests/cases/$$name.patch || exit 1; \
	    ( $(MAKE) --no-print-directory $$build/obj/V$(BENCH_TOP) BENCH_BUILD=$$build \
	        RTL_FILES="$$(ls $$build/rtl/*.sv | tr '\n' ' ')" > $$build/make.log 2>&1 \
	      && $$build/obj/V$(BENCH_TOP) +$$run +period_ns=$(BENCH_PERIOD_NS) > $$build/run.log 2>&1; \
	      echo $$? > $$build/status ) & \
	done; wait; \
	for case in $(BENCH_BAD); do \
	    name=$${case%%:*}; run=$${case#*:}; build=$(BENCH_BUILD)/bench_bad/$$name; \
	    if [ ! -f $$build/obj/V$(BENCH_TOP) ]; then tail -5 $$build/make.log; echo "bench-bad FAIL: $$name did not build"; exit 1; fi; \
	    status=$$(cat $$build/status); verdict=$$(grep '^BENCH ' $$build/run.log | tail -1); \
	    if [ "$$status" != 0 ] && echo "$$verdict" | grep -q '^BENCH FAIL'; then \
	        echo "bench-bad: $$name fails $$run as it must: $$(grep -m 1 '^ERROR' $$build/run.log | cut -c1-120)"; \
	    else \
	        echo "bench-bad FAIL: $$name passed $$run (exit $$status, $${verdict:-no verdict})"; exit 1; \
	    fi; \
	done; \
	echo "bench-bad PASS: every broken copy fails its run"

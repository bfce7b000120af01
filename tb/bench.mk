# Self-checking testbench of murter_rft in Verilator

BENCH_TOP := murter_rft_tb
BENCH_BUILD ?= build/tb/$(GRADE)
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 12
BENCH_SOURCES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/murter_rft_tb.sv
# The clock gate check, the capture shadow and the tap SRAM's port check reach into the design by
# hierarchical names or a bind, which sign-off's own runs of the bench do not allow, so only these
# builds bind them in.
BENCH_FILES := $(BENCH_SOURCES) tb/rft_gate_monitor.sv tb/rft_gate_bind_murter_rft_tb.sv tb/rft_capture_shadow.sv \
    tb/rft_tap_port_check.sv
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
	    $(BENCH_CELLS) $(BENCH_SRAM_COPY) $(SIM_DEFINES) $(2) $(BENCH_FILES) > $(1)/build.log 2>&1 \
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
	    last=$$(grep -v '^- \|^TAP PORT ' $$log | tail -n 1); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
	    grep '^FIGURE\|^CLOCK GATES\|^TAP PORT' $$log || true; \
	    shadow=$$(grep -m 1 '^CAPTURE SHADOW' $$log); \
	    echo "$${shadow:-CAPTURE SHADOW not reported}"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$shadow" ]; then \
	        grep -m 20 'ERROR\|Error' $$log; exit 1; \
	    fi; \
	done

# Clock gate check on broken copies of the RTL
# Each case is patch:gate:message:errors, and optionally :below. The workload run must fail with that
# message on that gate and with no other message of the clock gate check. Other errors are let through
# only where the case says data: the clk_sym gate that opens late loses the start beat, so the run has no
# burst at all. below names a gate clocked by the broken one, whose message of the same words is let
# through, because u_capture_gate runs on the clk_sym burst gate's output and misses the start beat with it.
CLOCK_GATES_BAD := $(BENCH_BUILD)/clock_gates_bad
CLOCK_GATES_THREADS := 2
CLOCK_GATES_CASES := clock_gate_held_open:u_engine.lane_group[3].u_group_gate:toggled:none \
    clock_gate_dsp_burst_open:u_burst_gate_dsp:toggled:none \
    clock_gate_sym_burst_late:u_burst_gate_sym:did_not_open:data:u_capture_gate
CLOCK_GATES_PATCHES := $(foreach case,$(CLOCK_GATES_CASES),tests/cases/$(firstword $(subst :, ,$(case))).patch)

# The gate names hold brackets, so the shell must not expand the cases as file patterns
clock-gates-bad: $(RTL_FILES) $(BENCH_FILES) $(BENCH_VECTORS) $(CLOCK_GATES_PATCHES)
	@rm -rf $(CLOCK_GATES_BAD)
	@set -f; for case in $(CLOCK_GATES_CASES); do \
	    name=$${case%%:*}; build=$(CLOCK_GATES_BAD)/$$name; \
	    mkdir -p $$build/rtl; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    patch -s -p1 -d $$build/rtl < tests/cases/$$name.patch || exit 1; \
	    ( $(MAKE) --no-print-directory $$build/obj/V$(BENCH_TOP) BENCH_BUILD=$$build BENCH_THREADS=$(CLOCK_GATES_THREADS) \
	        RTL_FILES="$(addprefix $$build/rtl/,$(notdir $(RTL_FILES)))" > $$build/make.log 2>&1 \
	      && $$build/obj/V$(BENCH_TOP) +test=workload +period_ns=$(BENCH_PERIOD_NS) > $$build/test_workload.log 2>&1; \
	      echo $$? > $$build/status ) & \
	done; wait; \
	failed=0; \
	for case in $(CLOCK_GATES_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; gate=murter_rft_tb.dut.$${rest%%:*}; rest=$${rest#*:}; \
	    words=$$(echo $${rest%%:*} | tr _ ' '); message="clock gate $$gate $$words"; rest=$${rest#*:}; \
	    errors=$${rest%%:*}; below=$${rest#$$errors}; below=$${below#:}; \
	    below_message="$$message"; [ -z "$$below" ] || below_message="clock gate murter_rft_tb.dut.$$below $$words"; \
	    build=$(CLOCK_GATES_BAD)/$$name; log=$$build/test_workload.log; \
	    if [ ! -x $$build/obj/V$(BENCH_TOP) ]; then \
	        tail -5 $$build/make.log; echo "clock-gates-bad FAIL $$name: did not build"; failed=1; continue; \
	    fi; \
	    status=$$(cat $$build/status); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    found=$$(grep -m 1 -F "$$message" $$log); \
	    gate_others=$$(grep '^ERROR' $$log | grep -F 'workload: clock gate' | grep -v -F "$$message" | grep -v -F "$$below_message"); \
	    below_found=$$([ -z "$$below" ] || grep '^ERROR' $$log | grep -m 1 -F "$$below_message"); \
	    data=$$(grep '^ERROR' $$log | grep -v -F 'workload: clock gate'); \
	    grep -m 1 '^CLOCK GATES' $$log; \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^BENCH FAIL' && [ -n "$$found" ] && [ -z "$$gate_others" ] \
	        && { [ -z "$$data" ] || [ $$errors = data ]; }; then \
	        echo "clock-gates-bad PASS $$name: $$verdict"; echo "  $$found"; \
	        if [ -n "$$below_found" ]; then echo "  and on the gate below:"; echo "  $$below_found"; fi; \
	        if [ -n "$$data" ]; then \
	            echo "  and $$(echo "$$data" | wc -l) other errors, the first:"; echo "$$data" | head -n 1 | sed 's/^/  /'; \
	        fi; \
	    else \
	        { echo "$$gate_others"; echo "$$data"; } | grep . | head -n 5; \
	        echo "clock-gates-bad FAIL $$name: exit $$status, $${verdict:-no verdict}, $$message $$([ -n "$$found" ] && echo seen || echo not seen)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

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

# Clock gating bench in Verilator, with the clock gate check in every run. Sign-off runs
# GATES_SOURCES alone, for the same reason as above.
GATES_TOP := rft_gates_tb
GATES_BUILD ?= build/bench_gates/$(GRADE)
GATES_THREADS ?= 3
GATES_SOURCES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/rft_gates_tb.sv
GATES_FILES := $(GATES_SOURCES) tb/rft_gate_monitor.sv tb/rft_gate_bind_rft_gates_tb.sv tb/rft_capture_shadow.sv
GATES_RUNS := test=phases test=short_resets test=reset_mid_pass test=ring_reset test=slow_ack test=passes_beats \
    test=lone_beats
GATES_SRAM_COPY := $(GATES_BUILD)/$(notdir $(BENCH_SRAM_MODEL))
GATES_BIN := $(GATES_BUILD)/obj/V$(GATES_TOP)

.PHONY: bench-gates bench-gates-bad

$(GATES_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@) $(GATES_BUILD)/obj
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(GATES_BIN): $(GATES_SRAM_COPY) $(RTL_FILES) $(GATES_FILES)
	verilator --binary --timing --timescale 1ns/1ps -j $(GATES_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(GATES_TOP) -Mdir $(GATES_BUILD)/obj \
	    $(BENCH_CELLS) $(GATES_SRAM_COPY) $(SIM_DEFINES) $(RTL_FILES) $(GATES_FILES) > $(GATES_BUILD)/build.log 2>&1 \
	    || { tail -40 $(GATES_BUILD)/build.log; exit 1; }

# One line for each run, with the phases at which its windows started on closed gates, and the
# capture shadow's count below it
bench-gates: $(GATES_BIN) $(BENCH_VECTORS)
	@mkdir -p $(GATES_BUILD)/logs
	@failed=0; \
	for run in $(GATES_RUNS); do \
	    args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
	    log=$(GATES_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(GATES_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- \|^TAP PORT ' $$log | tail -n 1); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    starts=$$(grep -m 1 '^CLOCK GATES start beats' $$log | sed 's/.*: //'); \
	    shadow=$$(grep -m 1 '^CAPTURE SHADOW' $$log); \
	    printf '%-20s %6.1f s  %s, start beats on closed gates %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" \
	        "$${starts:-not reported}"; \
	    echo "  $${shadow:-CAPTURE SHADOW not reported}"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$starts" ] || [ -z "$$shadow" ]; then \
	        grep -m 10 'ERROR' $$log; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Clock gating bench on broken copies of the RTL
# Each case is patch:run:gate:words. The run must fail with an error that holds the words (underscores
# for spaces, two for an underscore), after "clock gate rft_gates_tb.dut.GATE" where a gate is named.
# GATES_BAD_JOBS cases build and run at a time.
GATES_BAD_THREADS := 2
GATES_BAD_JOBS ?= 3
GATES_BAD := clock_gate_sym_burst_late:test=phases:u_burst_gate_sym:did_not_open \
    clock_gate_reset_first_dropped:test=short_resets:-:edge_4_after_the_release \
    clock_gate_dsp_burst_open:test=phases:u_burst_gate_dsp:toggled \
    clock_gate_capture_burst_end:test=phases:-:capture_shadow:_burst__count_is_0_on_the_gated_clock \
    clock_gate_capture_dsp_reset:test=short_resets:-:capture_shadow:_beat__send_is_1_on_the_gated_clock \
    capture_active_no_tag:test=phases:-:capture_shadow:_tag__live_is_0_on_the_gated_clock \
    capture_active_no_quiet:test=phases:-:capture_shadow:_tag__quiet_is_f_on_the_gated_clock \
    lone_beat_capture_held:test=lone_beats:u_capture_gate:passed_edges_beyond_its_bound_after_a_lone_beat \
    lone_beat_sym_tail_idle:test=lone_beats:u_burst_gate_sym:passed_edges_beyond_its_bound_after_a_lone_beat \
    lone_beat_sram_wake:test=lone_beats:u_err_sram0.u_clock_gate:passed_edges_beyond_its_bound_after_a_lone_beat \
    mutant_1_sym_tail:test=lone_beats:u_burst_gate_sym:passed_its_last_edge_after_a_lone_beat \
    mutant_24_dsp_tail:test=lone_beats:u_burst_gate_dsp:passed_its_last_edge_after_a_lone_beat
GATES_BAD_PATCHES := $(foreach case,$(GATES_BAD),tests/cases/$(firstword $(subst :, ,$(case))).patch)

bench-gates-bad: $(RTL_FILES) $(GATES_FILES) $(BENCH_VECTORS) $(GATES_BAD_PATCHES)
	@rm -rf $(GATES_BUILD)/bad
	@running=0; for case in $(GATES_BAD); do \
	    name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; build=$(GATES_BUILD)/bad/$$name; \
	    mkdir -p $$build/rtl; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    patch -s -p1 -d $$build/rtl < tests/cases/$$name.patch || exit 1; \
	    ( $(MAKE) --no-print-directory $$build/obj/V$(GATES_TOP) GATES_BUILD=$$build GATES_THREADS=$(GATES_BAD_THREADS) \
	        RTL_FILES="$(addprefix $$build/rtl/,$(notdir $(RTL_FILES)))" > $$build/make.log 2>&1 \
	      && $$build/obj/V$(GATES_TOP) +$$run +period_ns=$(BENCH_PERIOD_NS) > $$build/run.log 2>&1; \
	      echo $$? > $$build/status ) & \
	    running=$$((running + 1)); [ $$running -lt $(GATES_BAD_JOBS) ] || { wait; running=0; }; \
	done; wait; \
	failed=0; \
	for case in $(GATES_BAD); do \
	    name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; rest=$${rest#*:}; gate=$${rest%%:*}; \
	    words=$$(echo $${rest#*:} | sed 's/__/\n/g; s/_/ /g; s/\n/_/g'); build=$(GATES_BUILD)/bad/$$name; log=$$build/run.log; \
	    if [ "$$gate" = - ]; then message="$$words"; else message="clock gate $(GATES_TOP).dut.$$gate $$words"; fi; \
	    if [ ! -x $$build/obj/V$(GATES_TOP) ]; then \
	        tail -5 $$build/make.log; echo "bench-gates-bad FAIL $$name: did not build"; failed=1; continue; \
	    fi; \
	    status=$$(cat $$build/status); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    found=$$(grep '^ERROR' $$log | grep -m 1 -F "$$message"); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^BENCH FAIL' && [ -n "$$found" ]; then \
	        echo "bench-gates-bad PASS $$name fails $$run: $$verdict"; echo "  $$found" | cut -c1-200; \
	    else \
	        grep -m 5 '^ERROR' $$log; \
	        echo "bench-gates-bad FAIL $$name: $$run exit $$status, $${verdict:-no verdict}, \"$$message\" $$([ -n "$$found" ] && echo seen || echo not seen)"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# Loss cause bench in Verilator, with the cause table that the model writes. Like sign-off's runs of the
# main bench, it names nothing inside the design and writes no file.
CAUSE_TOP := rft_cause_tb
CAUSE_BUILD ?= $(BENCH_BUILD)/cause
CAUSE_THREADS ?= 3
CAUSE_FILES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/rft_cause_tb.sv
CAUSE_TABLE := tests/cases/cause_table.hex
CAUSE_RUNS := test=complete test=gap test=early test=busy test=dsp_reset test=reset_meets test=close_ends \
    test=reset_sym test=reset_dsp test=reset_ring
CAUSE_SRAM_COPY := $(CAUSE_BUILD)/$(notdir $(BENCH_SRAM_MODEL))
CAUSE_BIN := $(CAUSE_BUILD)/obj/V$(CAUSE_TOP)
CAUSE_4STATE_LOGS ?= $(CAUSE_BUILD)/4state

.PHONY: bench-cause bench-cause-4state cause-table-check

$(CAUSE_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@) $(CAUSE_BUILD)/obj
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(CAUSE_BIN): $(CAUSE_SRAM_COPY) $(RTL_FILES) $(CAUSE_FILES)
	verilator --binary --timing --timescale 1ns/1ps -j $(CAUSE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(CAUSE_TOP) -Mdir $(CAUSE_BUILD)/obj \
	    $(BENCH_CELLS) $(CAUSE_SRAM_COPY) $(SIM_DEFINES) $(RTL_FILES) $(CAUSE_FILES) > $(CAUSE_BUILD)/build.log 2>&1 \
	    || { tail -40 $(CAUSE_BUILD)/build.log; exit 1; }

# The committed table must be the one that the model writes
cause-table-check: $(CAUSE_TABLE) model/rft_model.py model/gen_cases.py
	@rm -rf $(CAUSE_BUILD)/cases
	@mkdir -p $(CAUSE_BUILD)/cases
	@$(PYTHON) model/gen_cases.py --out $(CAUSE_BUILD)/cases > $(CAUSE_BUILD)/cases.log 2>&1 \
	    || { tail -20 $(CAUSE_BUILD)/cases.log; echo "cause-table-check FAIL: the model did not write its cases"; exit 1; }
	@cmp $(CAUSE_BUILD)/cases/cause_table.hex $(CAUSE_TABLE) \
	    || { echo "cause-table-check FAIL: $(CAUSE_TABLE) is not what model/gen_cases.py writes"; exit 1; }
	@echo "cause-table-check PASS: $(CAUSE_TABLE) is what model/gen_cases.py writes"

# One line for each run, with its count of captures. Every run is made, and any failure fails the target.
bench-cause: cause-table-check $(CAUSE_BIN)
	@mkdir -p $(CAUSE_BUILD)/logs
	@failed=0; total=$$(date +%s.%N); \
	for run in $(CAUSE_RUNS); do \
	    args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
	    log=$(CAUSE_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(CAUSE_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- \|^TAP PORT ' $$log | tail -n 1); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    summary=$$(grep -m 1 '^CAUSE ' $$log | sed 's/^CAUSE //'); \
	    printf '%-20s %6.1f s  %s, %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" "$${summary:-no capture count}"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$summary" ]; then \
	        grep -m 10 'ERROR\|Error' $$log; failed=1; \
	    fi; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$total" | bc); \
	if [ $$failed -eq 0 ]; then \
	    echo "bench-cause PASS: $(words $(CAUSE_RUNS)) runs in $$seconds s"; \
	else \
	    echo "bench-cause FAIL: see $(CAUSE_BUILD)/logs"; exit 1; \
	fi

# The same runs in four states
bench-cause-4state: cause-table-check $(CAUSE_SRAM_COPY) $(RTL_FILES) $(CAUSE_FILES)
	@mkdir -p $(CAUSE_4STATE_LOGS)
	@failed=0; \
	for run in $(CAUSE_RUNS); do \
	    args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
	    log=$(CAUSE_4STATE_LOGS)/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(call netlist_sim,$(CAUSE_TOP),$(CAUSE_SRAM_COPY) $(SIM_DEFINES) $(RTL_FILES) $(CAUSE_FILES) $$args +period_ns=$(BENCH_PERIOD_NS),$$log); \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    summary=$$(grep -m 1 '^CAUSE ' $$log | sed 's/^CAUSE //'); \
	    printf '%-20s %6.1f s  %s, %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" "$${summary:-no capture count}"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ -z "$$summary" ]; then \
	        grep -m 10 'ERROR\|rror' $$log; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "bench-cause-4state PASS: $(words $(CAUSE_RUNS)) runs"; \
	else \
	    echo "bench-cause-4state FAIL: see $(CAUSE_4STATE_LOGS)"; exit 1; \
	fi

# Loss cause mutants
# Each tests/cases/cause_mutant_*.patch breaks one part of the loss cause logic. The cause bench runs in
# four states on a copy of the RTL with the mutant in it, and the testbench too where the cause bench
# passes, and one run must end BENCH FAIL. The unbroken copy runs first and must pass both, so that a
# failing bench kills no mutant. A patch that does not apply, or a run without a verdict, fails the target.
CAUSE_MUTANTS := $(sort $(wildcard tests/cases/cause_mutant_*.patch))
CAUSE_MUTANT_BUILD := $(BENCH_BUILD)/cause_mutants

.PHONY: cause-mutants

cause-mutants: $(CAUSE_MUTANTS) $(RTL_FILES) $(CAUSE_FILES) $(BENCH_FILES) $(BENCH_VECTORS)
	@test -n "$(CAUSE_MUTANTS)" || { echo "cause-mutants FAIL: no mutant in tests/cases"; exit 1; }
	@rm -rf $(CAUSE_MUTANT_BUILD)
	@failed=0; killed=0; \
	for name in unbroken $(notdir $(CAUSE_MUTANTS:.patch=)); do \
	    build=$(CAUSE_MUTANT_BUILD)/$$name; \
	    mkdir -p $$build/rtl; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    if [ $$name != unbroken ] && ! patch -s -p1 --no-backup-if-mismatch -d $$build < tests/cases/$$name.patch; then \
	        echo "cause-mutants FAIL: $$name does not apply"; failed=1; continue; \
	    fi; \
	    rtl="$(addprefix $$build/rtl/,$(notdir $(RTL_FILES)))"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory bench-cause-4state CAUSE_BUILD=$$build/cause RTL_FILES="$$rtl" > $$build/cause.log 2>&1; \
	    if [ $$name = unbroken ] || ! grep -q '^BENCH FAIL' $$build/cause/4state/*.log 2>/dev/null; then \
	        $(MAKE) --no-print-directory bench-4state BENCH_BUILD=$$build/tb RTL_FILES="$$rtl" > $$build/bench.log 2>&1; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    killers=""; unjudged=""; first=""; runs=0; passed=0; \
	    for log in $$build/cause/4state/*.log $$build/tb/4state/*.log; do \
	        [ -f $$log ] || continue; \
	        runs=$$((runs + 1)); \
	        run=$$(basename $$(dirname $$(dirname $$log))):$$(basename $$log .log); \
	        verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	        case "$$verdict" in \
	            "BENCH PASS") passed=$$((passed + 1)); ;; \
	            "BENCH FAIL"*) killers="$$killers $$run"; \
	                [ -n "$$first" ] || first=$$(grep -m 1 '^ERROR' $$log | cut -c1-220); ;; \
	            *) unjudged="$$unjudged $$run"; ;; \
	        esac; \
	    done; \
	    if [ $$name = unbroken ]; then \
	        if [ -n "$$killers$$unjudged" ] || [ $$runs -ne $(words $(CAUSE_RUNS) $(BENCH_RUNS)) ]; then \
	            tail -n 5 $$build/cause.log $$build/bench.log; \
	            echo "cause-mutants FAIL: the unbroken RTL passed $$passed of $(words $(CAUSE_RUNS) $(BENCH_RUNS)) runs,$${killers:+ failed$$killers}$${unjudged:+ no verdict$$unjudged}"; \
	            exit 1; \
	        fi; \
	        echo "cause-mutants: the unbroken RTL passed $$runs runs in $$seconds s"; \
	    elif [ -n "$$unjudged" ]; then \
	        echo "cause-mutants FAIL: $$name left runs without a verdict:$$unjudged"; failed=1; \
	    elif [ -n "$$killers" ]; then \
	        echo "cause-mutants: $$name killed in $$seconds s by$$killers"; echo "  $$first"; \
	        killed=$$((killed + 1)); \
	    else \
	        echo "cause-mutants FAIL: $$name survived every run ($$seconds s)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "cause-mutants PASS: $$killed of $(words $(CAUSE_MUTANTS)) mutants killed"; \
	else \
	    echo "cause-mutants FAIL: $$killed of $(words $(CAUSE_MUTANTS)) mutants killed"; exit 1; \
	fi

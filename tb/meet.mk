# Meetings bench in Verilator, with the variables of tb/bench.mk

MEET_TOP := rft_meet_tb
MEET_BUILD ?= build/meet/$(GRADE)
MEET_THREADS ?= 3
MEET_FILES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/rft_meet_tb.sv
# The power-up runs start every register at all ones, or at random from a seed, which needs the bench
# built with --x-initial unique. Without the plusargs the registers start at 0 as before.
MEET_POWER_UP := test=power_up,verilator+rand+reset+1 \
    $(foreach seed,1 2 3 4 5 6 7 8,test=power_up,verilator+rand+reset+2,verilator+seed+$(seed))
MEET_RUNS := test=reset_last_beat test=reset_start test=start_after_abandon $(MEET_POWER_UP) test=dsp_pulse \
    test=sym_pulse
MEET_SRAM_COPY := $(MEET_BUILD)/$(notdir $(BENCH_SRAM_MODEL))
MEET_BIN := $(MEET_BUILD)/obj/V$(MEET_TOP)

.PHONY: bench-meet bench-meet-bad

$(MEET_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@) $(MEET_BUILD)/obj
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Bench build: $(1) build folder, $(2) RTL files
meet_compile = mkdir -p $(1)/obj && verilator --binary --timing --timescale 1ns/1ps -j $(MEET_THREADS) -Wno-fatal \
    -Wno-lint -Wno-style --x-initial unique --top-module $(MEET_TOP) -Mdir $(1)/obj $(BENCH_CELLS) $(MEET_SRAM_COPY) \
    $(SIM_DEFINES) $(2) $(MEET_FILES) > $(1)/build.log 2>&1

# Every run of a build, one line each, into $(1)/logs: failed ends at 1 on any miss
meet_runs = mkdir -p $(1)/logs; failed=0; \
    for run in $(MEET_RUNS); do \
        args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
        log=$(1)/logs/$$(echo $$run | tr '=,' '_-').log; \
        start=$$(date +%s.%N); \
        $(1)/obj/V$(MEET_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
        status=$$?; \
        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
        last=$$(grep -v '^- ' $$log | tail -n 1); \
        verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
        summary=$$(grep '^MEET .*trials checked' $$log | tail -n 1 | sed 's/^MEET [a-z_]*: //'); \
        printf '%-54s %6.1f s  %s, %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}" "$${summary:-no trial count}"; \
        if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || [ -z "$$summary" ]; then \
            grep -m 10 'ERROR\|Error' $$log; failed=1; \
        fi; \
    done

$(MEET_BIN): $(MEET_SRAM_COPY) $(RTL_FILES) $(MEET_FILES)
	@$(call meet_compile,$(MEET_BUILD),$(RTL_FILES)) || { tail -40 $(MEET_BUILD)/build.log; exit 1; }

# Every run is made, and any failure fails the target
bench-meet: $(MEET_BIN)
	@total=$$(date +%s.%N); \
	$(call meet_runs,$(MEET_BUILD)); \
	seconds=$$(echo "$$(date +%s.%N) - $$total" | bc); \
	if [ $$failed -eq 0 ]; then \
	    echo "bench-meet PASS: $(words $(MEET_RUNS)) runs in $$seconds s at $(LANES) lanes"; \
	else \
	    echo "bench-meet FAIL: see $(MEET_BUILD)/logs"; exit 1; \
	fi

# The bench on broken copies of the RTL
# Each case is patch:run. The runs of bench-meet must fail on the copy, and the named one must end BENCH
# FAIL with an error of its own, so a copy that does not apply, build or reach a verdict fails this target.
MEET_BAD := meet_bad_start_in_reset:test=reset_start \
    meet_bad_tap_req_no_reset:test=power_up,verilator+rand+reset+1 \
    meet_bad_dsp_view_one_edge:test=dsp_pulse
MEET_BAD_PATCHES := $(foreach case,$(MEET_BAD),tests/cases/$(firstword $(subst :, ,$(case))).patch)

bench-meet-bad: $(MEET_SRAM_COPY) $(RTL_FILES) $(MEET_FILES) $(MEET_BAD_PATCHES)
	@rm -rf $(MEET_BUILD)/bad
	@result=0; \
	for case in $(MEET_BAD); do \
	    name=$${case%%:*}; target_run=$${case#*:}; build=$(MEET_BUILD)/bad/$$name; \
	    target_log=$$build/logs/$$(echo $$target_run | tr '=,' '_-').log; \
	    mkdir -p $$build/rtl; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    if ! patch -s -p1 --no-backup-if-mismatch -d $$build/rtl < tests/cases/$$name.patch; then \
	        echo "bench-meet-bad FAIL: $$name does not apply"; result=1; continue; \
	    fi; \
	    if ! { $(call meet_compile,$$build,$(addprefix $$build/rtl/,$(notdir $(RTL_FILES)))); }; then \
	        tail -5 $$build/build.log; echo "bench-meet-bad FAIL: $$name did not build"; result=1; continue; \
	    fi; \
	    $(call meet_runs,$$build) | sed 's/^/  /'; \
	    verdict=$$(grep '^BENCH ' $$target_log 2>/dev/null | tail -n 1); \
	    first=$$(grep -m 1 '^ERROR' $$target_log 2>/dev/null | cut -c1-200); \
	    if echo "$$verdict" | grep -q '^BENCH FAIL' && [ -n "$$first" ]; then \
	        echo "bench-meet-bad PASS: $$name fails $$target_run as it must"; echo "  $$first"; \
	    else \
	        echo "bench-meet-bad FAIL: $$name passed $$target_run ($${verdict:-no verdict})"; result=1; \
	    fi; \
	done; \
	exit $$result

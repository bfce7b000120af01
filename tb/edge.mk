# Edge-case bench in Verilator, with the variables of tb/bench.mk

EDGE_TOP := rft_edge_tb
EDGE_BUILD ?= build/edge/$(GRADE)
EDGE_THREADS ?= 3
EDGE_FILES := tb/rft_canceller_model.sv tb/rft_ring_master.sv tb/rft_edge_tb.sv
EDGE_VECTORS := $(addprefix tests/cases/,workload_window.hex workload_taps.hex workload_1pass.hex \
    workload_1pass_step7.hex stress_window.hex stress_taps.hex stress_2pass.hex)
EDGE_RUNS := test=window_rewrite test=idle_ack test=ring_stall test=dsp_reset_start test=reset_update \
    test=pass_restart
EDGE_SRAM_COPY := $(EDGE_BUILD)/$(notdir $(BENCH_SRAM_MODEL))
EDGE_BIN := $(EDGE_BUILD)/obj/V$(EDGE_TOP)

.PHONY: bench-edge bench-edge-mutants

$(EDGE_SRAM_COPY): $(BENCH_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

$(EDGE_BIN): $(EDGE_SRAM_COPY) $(RTL_FILES) $(EDGE_FILES)
	@mkdir -p $(EDGE_BUILD)/obj
	@verilator --binary --timing --timescale 1ns/1ps -j $(EDGE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(EDGE_TOP) -Mdir $(EDGE_BUILD)/obj $(BENCH_CELLS) $(EDGE_SRAM_COPY) $(SIM_DEFINES) \
	    $(RTL_FILES) $(EDGE_FILES) > $(EDGE_BUILD)/build.log 2>&1 || { tail -40 $(EDGE_BUILD)/build.log; exit 1; }

# One run: $(1) binary, $(2) run (commas between plusargs), $(3) log, $(4) more plusargs. Sets verdict
# to pass, or to the first error or the reason, and seconds.
edge_run = args="+$$(echo $(2) | sed 's/$(bench_comma)/ +/g')"; \
    start=$$(date +%s.%N); \
    $(1) $$args +period_ns=$(BENCH_PERIOD_NS) $(4) > $(3) 2>&1; \
    status=$$?; \
    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
    last=$$(grep -v '^- ' $(3) | tail -n 1); \
    count=$$(grep '^EDGE .*trials checked' $(3) | tail -n 1 | sed 's/^EDGE [a-z_]*: //'); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -n "$$count" ]; then \
        verdict=pass; \
    else \
        verdict=$$(grep -m 1 '^ERROR\|BENCH FAIL\|%Error' $(3) | cut -c1-180); \
        verdict="$${verdict:-exit $$status, last line: $$last}"; \
    fi

# Every run is made, and any failure fails the target
bench-edge: $(EDGE_BIN) $(EDGE_VECTORS)
	@mkdir -p $(EDGE_BUILD)/logs
	@failed=0; total=$$(date +%s.%N); \
	for run in $(EDGE_RUNS); do \
	    log=$(EDGE_BUILD)/logs/$$(echo $$run | tr '=,' '_-').log; \
	    $(call edge_run,$(EDGE_BIN),$$run,$$log,); \
	    if [ "$$verdict" = pass ]; then \
	        printf '%-22s %5.1f s  BENCH PASS, %s\n' "$$run" "$$seconds" "$$count"; \
	    else \
	        printf '%-22s %5.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; failed=1; \
	    fi; \
	done; \
	seconds=$$(echo "$$(date +%s.%N) - $$total" | bc); \
	if [ $$failed -eq 0 ]; then \
	    printf "bench-edge PASS: $(words $(EDGE_RUNS)) runs in %.1f s at $(LANES) lanes\n" "$$seconds"; \
	else \
	    echo "bench-edge FAIL: see $(EDGE_BUILD)/logs"; exit 1; \
	fi

# The bench on a mutation folder of sign-off's mutation check
# The folder's mutated.v holds every mutant of the draw, chosen at run time by +signoff_mutant=N, and
# the bench is built on it with the folder's models and the flags and limits of its .cmd files. The
# unmutated design (N one past the last mutant) must pass every run. Each survivor of the draw runs
# every run and is reported killed or survived. EDGE_CLAIMED names the survivors that the bench claims
# to kill, and none of them may survive. Each control, a mutant that sign-off's benches catch, must
# fail the run named beside it, so that every run is seen to fail on a broken design.
EDGE_MUTANTS ?= build/mutants42
EDGE_MUTANT_BUILD ?= build/mutants_tb/edge
EDGE_MUTANT_THREADS ?= 3
EDGE_SURVIVORS ?= 0 1 6 11 26 94 110
EDGE_CLAIMED ?=
EDGE_CONTROLS ?= 14:test=window_rewrite 100:test=idle_ack 91:test=ring_stall 4:test=dsp_reset_start \
    93:test=reset_update 96:test=pass_restart
EDGE_MUTANT_BIN := $(EDGE_MUTANT_BUILD)/obj/bench
EDGE_CPU_SECONDS := 52

# $(1) mutant number, $(2) run, $(3) log
edge_mutant_run = $(call edge_run,prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    sh -c 'ulimit -S -t $(EDGE_CPU_SECONDS); exec $(EDGE_MUTANT_BIN) "$$@"' bench,$(2),$(3),\
    +verilator+seed+1 +verilator+rand+reset+1 +signoff_mutant=$(1))

bench-edge-mutants: $(EDGE_FILES) $(EDGE_VECTORS)
	@for file in mutated.v bench0/models.sv nets.v read_slang.ys; do \
	    if [ ! -f $(EDGE_MUTANTS)/$$file ]; then \
	        echo "bench-edge-mutants FAIL: $(EDGE_MUTANTS)/$$file is missing. Give EDGE_MUTANTS the folder of a"; \
	        echo "  sign-off mutation run (its mutated.v, bench0/models.sv, nets.v and read_slang.ys)."; \
	        exit 1; \
	    fi; \
	done
	@lanes=$$(grep -o 'RFT_LANES=[0-9]*' $(EDGE_MUTANTS)/read_slang.ys | head -n 1 | cut -d= -f2); \
	last=$$(sed -n 's/^module signoff_select(output \[\([0-9]*\):0\] on);/\1/p' $(EDGE_MUTANTS)/mutated.v); \
	if [ -z "$$lanes" ] || [ -z "$$last" ]; then \
	    echo "bench-edge-mutants FAIL: $(EDGE_MUTANTS) has no RFT_LANES in read_slang.ys or no signoff_select"; \
	    echo "  in mutated.v"; \
	    exit 1; \
	fi; \
	rm -rf $(EDGE_MUTANT_BUILD); mkdir -p $(EDGE_MUTANT_BUILD)/obj $(EDGE_MUTANT_BUILD)/logs; \
	cp $(EDGE_MUTANTS)/mutated.v $(EDGE_MUTANTS)/nets.v $(EDGE_MUTANT_BUILD)/; \
	cp $(EDGE_MUTANTS)/bench0/models.sv $(EDGE_MUTANT_BUILD)/models.sv; \
	echo "$$lanes $$((last + 1))" > $(EDGE_MUTANT_BUILD)/draw; \
	verilator --binary --timing --timescale 1ns/1ps -j $(EDGE_MUTANT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --Mdir $(EDGE_MUTANT_BUILD)/obj --prefix Vbench --top-module $(EDGE_TOP) -o bench \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
	    -DRFT_LANES=$$lanes -Itb -Irtl -I. $(EDGE_MUTANT_BUILD)/models.sv $(EDGE_MUTANT_BUILD)/nets.v \
	    $(EDGE_MUTANT_BUILD)/mutated.v $(EDGE_FILES) > $(EDGE_MUTANT_BUILD)/build.log 2>&1 \
	    || { tail -40 $(EDGE_MUTANT_BUILD)/build.log; echo "bench-edge-mutants FAIL: the bench did not build"; exit 1; }
	@read lanes none < $(EDGE_MUTANT_BUILD)/draw; failed=0; killed=0; controls=0; \
	echo "mutation folder $(EDGE_MUTANTS), $$lanes lanes, $$none mutants"; \
	for run in $(EDGE_RUNS); do \
	    log=$(EDGE_MUTANT_BUILD)/logs/unmutated_$$(echo $$run | tr '=,' '_-').log; \
	    $(call edge_mutant_run,$$none,$$run,$$log); \
	    printf '  unmutated %-22s %5.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	    [ "$$verdict" = pass ] || failed=1; \
	done; \
	for mutant in $(EDGE_SURVIVORS); do \
	    by=""; \
	    for run in $(EDGE_RUNS); do \
	        log=$(EDGE_MUTANT_BUILD)/logs/$${mutant}_$$(echo $$run | tr '=,' '_-').log; \
	        $(call edge_mutant_run,$$mutant,$$run,$$log); \
	        if [ "$$verdict" != pass ]; then by="$$run: $$verdict"; break; fi; \
	    done; \
	    claimed=no; for name in $(EDGE_CLAIMED); do [ $$name = $$mutant ] && claimed=yes; done; \
	    if [ -n "$$by" ]; then \
	        echo "  mutant $$mutant killed by $$by"; killed=$$((killed + 1)); \
	    elif [ $$claimed = yes ]; then \
	        echo "  mutant $$mutant survived every run, but the bench claims it"; failed=1; \
	    else \
	        echo "  mutant $$mutant survived every run"; \
	    fi; \
	done; \
	for control in $(EDGE_CONTROLS); do \
	    mutant=$${control%%:*}; run=$${control#*:}; \
	    log=$(EDGE_MUTANT_BUILD)/logs/control_$${mutant}_$$(echo $$run | tr '=,' '_-').log; \
	    $(call edge_mutant_run,$$mutant,$$run,$$log); \
	    if [ "$$verdict" != pass ]; then \
	        echo "  control $$mutant killed by $$run: $$verdict"; controls=$$((controls + 1)); \
	    else \
	        echo "  control $$mutant passed $$run"; failed=1; \
	    fi; \
	done; \
	summary="$$killed of $(words $(EDGE_SURVIVORS)) survivors killed (claimed: $(or $(EDGE_CLAIMED),none)),"; \
	summary="$$summary $$controls of $(words $(EDGE_CONTROLS)) controls killed"; \
	if [ $$failed -eq 0 ]; then \
	    echo "bench-edge-mutants PASS: the unmutated design passes $(words $(EDGE_RUNS)) runs, $$summary"; \
	else \
	    echo "bench-edge-mutants FAIL: $$summary; see $(EDGE_MUTANT_BUILD)/logs"; exit 1; \
	fi

# The bench on broken copies of the RTL
# Each case is patch:run:words, with + between the words. The named run must fail on the patched copy,
# with an error line that holds the words, which are the bench's own check for that fault. A copy that
# does not apply, build or reach a verdict fails this target.
EDGE_BAD := edge_bad_raise_on_ack:test=idle_ack:tap_req+rose+on+edge \
    edge_bad_spurious_ack:test=idle_ack:without+a+low+and+then+a+high \
    edge_bad_ready_on_dsp_reset:test=dsp_reset_start:taken+while+not+ready
EDGE_BAD_PATCHES := $(foreach case,$(EDGE_BAD),tests/cases/$(firstword $(subst :, ,$(case))).patch)

.PHONY: bench-edge-bad

bench-edge-bad: $(EDGE_SRAM_COPY) $(RTL_FILES) $(EDGE_FILES) $(EDGE_VECTORS) $(EDGE_BAD_PATCHES)
	@rm -rf $(EDGE_BUILD)/bad
	@result=0; \
	for case in $(EDGE_BAD); do \
	    name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; words=$$(echo $${rest#*:} | tr + ' '); \
	    build=$(EDGE_BUILD)/bad/$$name; log=$$build/$$(echo $$run | tr '=,' '_-').log; \
	    mkdir -p $$build/rtl $$build/obj; \
	    cp $(RTL_FILES) $$build/rtl/; \
	    if ! patch -s -p1 --no-backup-if-mismatch -d $$build/rtl < tests/cases/$$name.patch; then \
	        echo "bench-edge-bad FAIL: $$name does not apply"; result=1; continue; \
	    fi; \
	    if ! verilator --binary --timing --timescale 1ns/1ps -j $(EDGE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	        --top-module $(EDGE_TOP) -Mdir $$build/obj $(BENCH_CELLS) $(EDGE_SRAM_COPY) $(SIM_DEFINES) \
	        $$build/rtl/*.sv $(EDGE_FILES) > $$build/build.log 2>&1; then \
	        tail -5 $$build/build.log; echo "bench-edge-bad FAIL: $$name did not build"; result=1; continue; \
	    fi; \
	    $(call edge_run,$$build/obj/V$(EDGE_TOP),$$run,$$log,); \
	    found=$$(grep '^ERROR' $$log | grep -m 1 -F "$$words" | cut -c1-200); \
	    if [ "$$verdict" != pass ] && grep -q '^BENCH FAIL' $$log && [ -n "$$found" ]; then \
	        echo "bench-edge-bad PASS: $$name fails $$run as it must"; echo "  $$found"; \
	    else \
	        echo "bench-edge-bad FAIL: $$name gave $$run $$verdict, with no error holding '$$words'"; result=1; \
	    fi; \
	done; \
	exit $$result

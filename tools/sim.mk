# Four-state runs of the testbench in Poppy. Needs the variables of tb/bench.mk.

POPPY ?= poppy
BENCH_4STATE_LOGS ?= $(BENCH_BUILD)/4state

.PHONY: bench-4state

# Poppy compiles and runs in one call, once for each run
bench-4state: $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES) $(BENCH_VECTORS)
	@mkdir -p $(BENCH_4STATE_LOGS)
	@for run in $(BENCH_RUNS); do \
	    args="+$$(echo $$run | sed 's/$(bench_comma)/ +/g')"; \
	    log=$(BENCH_4STATE_LOGS)/$$(echo $$run | tr '=,' '_-').log; \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim --timescale 1ns/1ps $(BENCH_CELLS) $(BENCH_SRAM_COPY) $(SIM_DEFINES) $(RTL_FILES) $(BENCH_FILES) \
	        --top $(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2> $$log.stderr; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	    printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$$verdict"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	        grep -m 20 'ERROR\|rror' $$log $$log.stderr; exit 1; \
	    fi; \
	done

# Workload run on a layout's netlist, which dumps the first idle stretch between bursts and ends
# there: $(1) netlist, $(2) dump, $(3) log
BENCH_DUMP_TIMEOUT_S ?= 1800
bench_idle_dump = timeout $(BENCH_DUMP_TIMEOUT_S) $(POPPY) sim -nospecify --timescale 1ns/1ps --threads 3 --seed 1 \
    $(BENCH_CELLS) --top $(BENCH_TOP) $(BENCH_SRAM_COPY) $(1) $(BENCH_DUMP_FILES) \
    +test=workload +period_ns=$(BENCH_PERIOD_NS) +idle_vcd=$(2) > $(3) 2>&1

# Power run on a layout's netlist: one burst and an idle spell: $(1) netlist, $(2) log, $(3) idle spell
# in us, $(4) more options (power_activity below)
power_run = timeout $(BENCH_DUMP_TIMEOUT_S) $(POPPY) sim -nospecify --timescale 1ns/1ps --threads 3 --seed 1 \
    $(BENCH_CELLS) --top rft_power_tb $(BENCH_SRAM_COPY) $(1) $(POWER_RUN_FILES) \
    +period_ns=$(BENCH_PERIOD_NS) +idle_us=$(3) $(4) > $(2) 2>&1
# Activity of the block's nets from time $(2) in ps to the end of the run, into the file $(1)
power_activity = --activity $(1) --activity-scope rft_power_tb.dut --activity-from $(2)

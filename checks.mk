# Checks of netlists and layouts that sign-off does not make: scan shift, clock trees, hold buffers

include tools/checks.mk

CHECK_MODES := func shift
CHECK_CORNERS := ss tt ff

# Stages under check
# The scan shift runs on the latest stitched database, and the clock and hold reports on the latest one
# from the clock tree on. Either can be named on the command line (CHECK_STAGE=5_cts).
latest_stage = $(basename $(notdir $(lastword $(sort $(wildcard $(addprefix $(FLOW_BUILD)/,$(1)))))))
SCAN_STAGE ?= $(or $(call latest_stage,[3-9]_*.odb),3_global)
CHECK_STAGE ?= $(call latest_stage,[5-9]_*.odb)

.PHONY: scan-shift scan-shift-bad clock-report clock-report-bad clock-pairs hold-table hold-table-bad hold-table-class-bad \
    check-stage

define newline


endef

# Scan shift
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_SRAM_COPY := $(SCAN_BUILD)/$(SRAM).v
SCAN_NETLIST := $(SCAN_BUILD)/$(SCAN_STAGE).v
SCAN_BENCH := tb/scan_shift_tb.sv

$(SCAN_SRAM_COPY): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Netlist and lengths are written anew on every run, since a run may point FLOW_BUILD at another build.
$(SCAN_NETLIST): $(FLOW_BUILD)/$(SCAN_STAGE).odb scripts/checks/write_netlist.tcl FORCE
	@mkdir -p $(dir $@)
	env CHECK_DB=$< CHECK_NETLIST=$@ $(call layout_check,scripts/checks/write_netlist.tcl,$(SCAN_BUILD)/write_netlist.log)

# Lengths come from the log of the stage that stitched the chains last (an ECO can name its own).
SCAN_LOG ?= $(FLOW_BUILD)/3_global.log

$(SCAN_BUILD)/lengths.txt: $(FLOW_BUILD)/$(SCAN_STAGE).odb scripts/checks/chain_lengths.py FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/chain_lengths.py $(SCAN_LOG) > $@

# Shift run: $(1) netlist, $(2) log
scan_run = $(call netlist_sim,scan_shift_tb,$(SCAN_SRAM_COPY) $(1) $(SCAN_BENCH) $$(cat $(SCAN_BUILD)/lengths.txt),$(2))

scan-shift: $(SCAN_SRAM_COPY) $(SCAN_NETLIST) $(SCAN_BUILD)/lengths.txt $(SCAN_BENCH)
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_BUILD)/scan_shift.log); status=$$?; \
	    grep '^chain ' $(SCAN_BUILD)/scan_shift.log; \
	    last=$$(grep '^SCAN ' $(SCAN_BUILD)/scan_shift.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then \
	        echo "scan-shift PASS: 8 chains of $(SCAN_STAGE) shift bit exact"; \
	    else \
	        grep -m 10 'ERROR\|FATAL' $(SCAN_BUILD)/scan_shift.log; \
	        echo "scan-shift FAIL: $(SCAN_STAGE), exit $$status, $${last:-no result line}"; exit 1; \
	    fi

# Chain 3 cut behind its second flop must show wrong bits on that chain alone.
scan-shift-bad: $(SCAN_SRAM_COPY) $(SCAN_NETLIST) $(SCAN_BUILD)/lengths.txt $(SCAN_BENCH) tests/cases/scan_cut_chain.py
	$(PYTHON) tests/cases/scan_cut_chain.py $(SCAN_NETLIST) $(SCAN_BUILD)/cut_chain.v
	@$(call scan_run,$(SCAN_BUILD)/cut_chain.v,$(SCAN_BUILD)/scan_shift_bad.log); status=$$?; \
	    grep '^chain ' $(SCAN_BUILD)/scan_shift_bad.log; \
	    last=$$(grep '^SCAN ' $(SCAN_BUILD)/scan_shift_bad.log | tail -1); \
	    others=$$(grep '^chain [0-24-7] .* [1-9][0-9]* wrong' $(SCAN_BUILD)/scan_shift_bad.log); \
	    if [ $$status -eq 1 ] && echo "$$last" | grep -q '^SCAN FAIL' \
	        && grep -q '^chain 3 .* [1-9][0-9]* wrong' $(SCAN_BUILD)/scan_shift_bad.log && [ -z "$$others" ]; then \
	        echo "scan-shift-bad PASS: the cut in chain 3 was found, $$last"; \
	    else \
	        echo "scan-shift-bad FAIL: exit $$status, $${last:-no result line}"; exit 1; \
	    fi

# Scan capture
# The stage's database is read, never made, so that a check cannot start the flow.
SCAN_CAPTURE_BUILD ?= $(CHECKS_BUILD)/scan_capture
SCAN_CAPTURE_DB := $(FLOW_BUILD)/$(SCAN_STAGE).odb
SCAN_CAPTURE_NETLIST := $(SCAN_CAPTURE_BUILD)/$(SCAN_STAGE).v
SCAN_CAPTURE_SRAM := $(SCAN_CAPTURE_BUILD)/$(SRAM).v
SCAN_CAPTURE_BENCH := tb/scan_capture_tb.sv
SCAN_CAPTURE_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SCAN_CAPTURE_SCRIPTS := scripts/checks/write_netlist.tcl scripts/checks/chain_lengths.py \
    scripts/checks/scan_capture_tables.py

.PHONY: scan-capture scan-capture-bad scan-capture-inputs

$(SCAN_CAPTURE_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

scan-capture-inputs: $(SCAN_CAPTURE_SRAM) $(SCAN_CAPTURE_SCRIPTS)
	@test -f $(SCAN_CAPTURE_DB) || { echo "scan-capture FAIL: no database $(SCAN_CAPTURE_DB)"; exit 1; }
	@mkdir -p $(SCAN_CAPTURE_BUILD)
	env CHECK_DB=$(SCAN_CAPTURE_DB) CHECK_NETLIST=$(SCAN_CAPTURE_NETLIST) \
	    $(call layout_check,scripts/checks/write_netlist.tcl,$(SCAN_CAPTURE_BUILD)/write_netlist.log)
	$(PYTHON) scripts/checks/chain_lengths.py $(SCAN_LOG) > $(SCAN_CAPTURE_BUILD)/lengths.txt

# Tables and capture run: $(1) netlist, $(2) name of the run's files, $(3) target for the verdict line
define scan_capture_run
	$(PYTHON) scripts/checks/scan_capture_tables.py --netlist $(1) --liberty $(SCAN_CAPTURE_LIBERTY) \
	    --lengths $(SCAN_CAPTURE_BUILD)/lengths.txt --out $(SCAN_CAPTURE_BUILD)/$(2)_map.sv \
	    > $(SCAN_CAPTURE_BUILD)/$(2)_tables.log 2>&1 \
	    || { tail -5 $(SCAN_CAPTURE_BUILD)/$(2)_tables.log; echo "$(3) FAIL: no tables"; exit 1; }
	@grep '^pattern ' $(SCAN_CAPTURE_BUILD)/$(2)_tables.log
	@$(call netlist_sim,scan_capture_tb,$(SCAN_CAPTURE_SRAM) $(1) $(SCAN_CAPTURE_BUILD)/$(2)_map.sv \
	    $(SCAN_CAPTURE_BENCH),$(SCAN_CAPTURE_BUILD)/$(2).log); \
	    echo $$? > $(SCAN_CAPTURE_BUILD)/$(2).status
	@grep '^gate \|^CAPTURE ' $(SCAN_CAPTURE_BUILD)/$(2).log || true
endef

scan-capture: scan-capture-inputs $(SCAN_CAPTURE_BENCH)
	$(call scan_capture_run,$(SCAN_CAPTURE_NETLIST),capture,scan-capture)
	@status=$$(cat $(SCAN_CAPTURE_BUILD)/capture.status); \
	    last=$$(grep '^CAPTURE ' $(SCAN_CAPTURE_BUILD)/capture.log | tail -1); \
	    if [ "$$status" -eq 0 ] && echo "$$last" | grep -q '^CAPTURE PASS '; then \
	        echo "scan-capture PASS: $(SCAN_STAGE), $${last#CAPTURE PASS }"; \
	    else \
	        grep -m 10 'ERROR\|FATAL\|rror' $(SCAN_CAPTURE_BUILD)/capture.log; \
	        echo "scan-capture FAIL: $(SCAN_STAGE), exit $$status, $${last:-no result line}"; exit 1; \
	    fi

# The capture gate's test enable put back on scan_mode must fail that gate alone.
SCAN_CAPTURE_BAD_GATE := u_capture_gate

scan-capture-bad: scan-capture-inputs $(SCAN_CAPTURE_BENCH) tests/cases/scan_capture_sce_mode.py
	$(PYTHON) tests/cases/scan_capture_sce_mode.py $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_BAD_GATE) \
	    $(SCAN_CAPTURE_BUILD)/sce_mode.v
	$(call scan_capture_run,$(SCAN_CAPTURE_BUILD)/sce_mode.v,capture_bad,scan-capture-bad)
	@status=$$(cat $(SCAN_CAPTURE_BUILD)/capture_bad.status); \
	    last=$$(grep '^CAPTURE ' $(SCAN_CAPTURE_BUILD)/capture_bad.log | tail -1); \
	    failed=$$(sed -n 's/^gate \([^ ]*\): .*FAIL.*/\1/p' $(SCAN_CAPTURE_BUILD)/capture_bad.log | tr '\n' ' '); \
	    if [ "$$status" -eq 1 ] && echo "$$last" | grep -q '^CAPTURE FAIL ' \
	        && [ "$$failed" = "$(SCAN_CAPTURE_BAD_GATE) " ]; then \
	        echo "scan-capture-bad PASS: $(SCAN_CAPTURE_BAD_GATE) alone failed, $$last"; \
	    else \
	        echo "scan-capture-bad FAIL: exit $$status, gates failed: $${failed:-none}, $${last:-no result line}"; \
	        exit 1; \
	    fi

# Layout measurements
# Each mode and corner is read in a session of its own, with the corner's SPEF where routing wrote one.
# $(1) script, $(2) database, $(3) output folder
define layout_measure
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	env CHECK_DB=$(2) CHECK_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_SDC=$(MODE_SDC_$(mode)) \
	    CHECK_SPEF=$(wildcard $(FLOW_BUILD)/$(CHECK_STAGE)_$(corner).spef) CHECK_VIEWS=$(VIEWS) \
	    CHECK_RC=$(FLOW_BUILD)/layer_rc.tcl CHECK_OUT=$(3)/$(mode)_$(corner).tsv \
	    $(call layout_check,$(1),$(3)/$(mode)_$(corner).log)$(newline)))
endef

CHECK_DB := $(FLOW_BUILD)/$(CHECK_STAGE).odb
CHECK_INPUTS := $(CHECK_DB) $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_VIEWS) $(FLOW_BUILD)/layer_rc.tcl scripts/checks/layout_setup.tcl

check-stage:
	@test -n "$(CHECK_STAGE)" || { echo "FAIL: no database from the clock tree stage on in $(FLOW_BUILD)"; exit 1; }

# Clock trees
CLOCK_BUILD := $(CHECKS_BUILD)/clock

clock-report: check-stage $(CHECK_INPUTS) scripts/checks/clock_report.tcl scripts/checks/clock_report.py
	@rm -rf $(CLOCK_BUILD)
	@mkdir -p $(CLOCK_BUILD)
	$(call layout_measure,scripts/checks/clock_report.tcl,$(CHECK_DB),$(CLOCK_BUILD))
	$(PYTHON) scripts/checks/clock_report.py $(CLOCK_BUILD) --rst $(CHECKS_BUILD)/clock_report.rst

# Clock branches of the worst crossing pairs at ss, a report for diagnosis with no pass or fail
CLOCK_PAIRS ?= 20

clock-pairs: check-stage $(CHECK_INPUTS) scripts/checks/crossing_branches.tcl
	@mkdir -p $(CLOCK_BUILD)
	env CHECK_DB=$(CHECK_DB) CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC=$(SDC_FUNC) CHECK_PAIRS=$(CLOCK_PAIRS) \
	    CHECK_SPEF=$(wildcard $(FLOW_BUILD)/$(CHECK_STAGE)_ss.spef) CHECK_VIEWS=$(VIEWS) \
	    CHECK_RC=$(FLOW_BUILD)/layer_rc.tcl CHECK_OUT=$(CLOCK_BUILD)/pairs_ss.tsv \
	    $(call layout_check,scripts/checks/crossing_branches.tcl,$(CLOCK_BUILD)/pairs_ss.log)
	@grep -c '^pair' $(CLOCK_BUILD)/pairs_ss.tsv

# A delay cell as the leaf clock buffer of crossing capture flops must fail the crossing offset, on a
# pair that names a register of that leaf. The leaf also clocks launch flops of the other direction.
clock-report-bad: check-stage $(CHECK_INPUTS) scripts/checks/clock_report.tcl scripts/checks/clock_report.py \
    tests/cases/clock_late_crossing.tcl
	@rm -rf $(CLOCK_BUILD)_bad
	@mkdir -p $(CLOCK_BUILD)_bad
	env CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(CLOCK_BUILD)_bad/bad.odb CHECK_BAD_REGISTERS=$(CLOCK_BUILD)_bad/leaf.txt \
	    $(call layout_check,tests/cases/clock_late_crossing.tcl,$(CLOCK_BUILD)_bad/bad_db.log)
	$(call layout_measure,scripts/checks/clock_report.tcl,$(CLOCK_BUILD)_bad/bad.odb,$(CLOCK_BUILD)_bad)
	@$(PYTHON) scripts/checks/clock_report.py $(CLOCK_BUILD)_bad --rst $(CLOCK_BUILD)_bad/clock_report.rst \
	    > $(CLOCK_BUILD)_bad/judge.log; status=$$?; \
	    grep '^FAIL' $(CLOCK_BUILD)_bad/judge.log; \
	    if [ $$status -eq 1 ] && [ -s $(CLOCK_BUILD)_bad/leaf.txt ] \
	        && grep '^FAIL crossing offset ss: ' $(CLOCK_BUILD)_bad/judge.log | grep -qF -f $(CLOCK_BUILD)_bad/leaf.txt; then \
	        echo "clock-report-bad PASS: the late crossing flops were found"; \
	    else \
	        tail -3 $(CLOCK_BUILD)_bad/judge.log; echo "clock-report-bad FAIL: exit $$status"; exit 1; \
	    fi

# Hold buffers
HOLD_BUILD := $(CHECKS_BUILD)/hold

hold-table: check-stage $(CHECK_INPUTS) scripts/checks/hold_table.tcl scripts/checks/hold_table.py
	@rm -rf $(HOLD_BUILD)
	@mkdir -p $(HOLD_BUILD)
	$(call layout_measure,scripts/checks/hold_table.tcl,$(CHECK_DB),$(HOLD_BUILD))
	$(PYTHON) scripts/checks/hold_table.py $(HOLD_BUILD) --rst $(CHECKS_BUILD)/hold_table.rst

# 8,000 extra cells under hold-buffer names must break the 8% bound.
hold-table-bad: check-stage $(CHECK_INPUTS) scripts/checks/hold_table.tcl scripts/checks/hold_table.py \
    tests/cases/hold_bloat.tcl
	@rm -rf $(HOLD_BUILD)_bad
	@mkdir -p $(HOLD_BUILD)_bad
	env CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(HOLD_BUILD)_bad/bad.odb \
	    $(call layout_check,tests/cases/hold_bloat.tcl,$(HOLD_BUILD)_bad/bad_db.log)
	$(call layout_measure,scripts/checks/hold_table.tcl,$(HOLD_BUILD)_bad/bad.odb,$(HOLD_BUILD)_bad)
	@$(PYTHON) scripts/checks/hold_table.py $(HOLD_BUILD)_bad --rst $(HOLD_BUILD)_bad/hold_table.rst \
	    > $(HOLD_BUILD)_bad/judge.log; status=$$?; \
	    last=$$(tail -1 $(HOLD_BUILD)_bad/judge.log); \
	    if [ $$status -eq 1 ] && echo "$$last" | grep -q '^hold-table FAIL: .*% of standard-cell area'; then \
	        echo "hold-table-bad PASS: $$last"; \
	    else \
	        echo "$$last"; echo "hold-table-bad FAIL: exit $$status"; exit 1; \
	    fi

# A hold buffer whose load times nothing (its output cut) must fail the path classes, by name.
hold-table-class-bad: check-stage $(CHECK_INPUTS) scripts/checks/hold_table.tcl scripts/checks/hold_table.py \
    tests/cases/hold_cut_load.tcl
	@rm -rf $(HOLD_BUILD)_class_bad
	@mkdir -p $(HOLD_BUILD)_class_bad
	env CHECK_DB=$(CHECK_DB) CHECK_BAD_DB=$(HOLD_BUILD)_class_bad/bad.odb \
	    $(call layout_check,tests/cases/hold_cut_load.tcl,$(HOLD_BUILD)_class_bad/bad_db.log)
	$(call layout_measure,scripts/checks/hold_table.tcl,$(HOLD_BUILD)_class_bad/bad.odb,$(HOLD_BUILD)_class_bad)
	@$(PYTHON) scripts/checks/hold_table.py $(HOLD_BUILD)_class_bad --rst $(HOLD_BUILD)_class_bad/hold_table.rst \
	    > $(HOLD_BUILD)_class_bad/judge.log; status=$$?; \
	    grep '^hold_cut_load: ' $(HOLD_BUILD)_class_bad/bad_db.log; \
	    hold=$$(sed -n 's/^hold_cut_load: \(hold[0-9]*\) drives .*/\1/p' $(HOLD_BUILD)_class_bad/bad_db.log); \
	    grep '^FAIL' $(HOLD_BUILD)_class_bad/judge.log; \
	    last=$$(tail -1 $(HOLD_BUILD)_class_bad/judge.log); \
	    if [ $$status -eq 1 ] && [ -n "$$hold" ] && grep -q "^FAIL hold buffer $$hold " $(HOLD_BUILD)_class_bad/judge.log \
	        && echo "$$last" | grep -q '^hold-table FAIL: [0-9]* of [0-9]* hold buffers in no path class$$'; then \
	        echo "hold-table-class-bad PASS: $$hold was found in no path class, $$last"; \
	    else \
	        echo "$$last"; echo "hold-table-class-bad FAIL: exit $$status"; exit 1; \
	    fi

# Continuous integration
# Every step runs even after a failure, so one landing shows all that is broken.
# The last line is the count of steps that passed and failed.
CI_BUILD := build/ci
CI_STEPS := model-test check-views design-fast-check signoff-function signoff-function-base bench bench-figures \
    bench-gates bench-meet bench-meet-bad bench-edge bench-bad tap-port-check-bad cause-mutants xcheck ci-flow equiv-ci signoff-early ci-scan-capture ci-spares

.PHONY: ci ci-scan-capture ci-spares model-test design-fast-check signoff-function signoff-function-base signoff-early

# Scan capture on the detailed placement that signoff-early reads, and its failing copy
ci-scan-capture: $(FLOW_BUILD)/4_detail.odb
	$(MAKE) --no-print-directory scan-capture SCAN_STAGE=4_detail
	$(MAKE) --no-print-directory scan-capture-bad SCAN_STAGE=4_detail

# Spare clusters on the same placement, and their failing copies
ci-spares: $(FLOW_BUILD)/4_detail.odb
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(FLOW_BUILD)/4_detail.def SPARE_ARGS=--placement
	$(MAKE) --no-print-directory spare-check-bad SPARE_DEF=$(FLOW_BUILD)/4_detail.def SPARE_ARGS=--placement

model-test:
	$(PYTHON) tests/test_model.py

# The grade's design file is design.json with the grade's lane count, so the two must not drift apart
DESIGN_FAST ?= design_fast.json
DESIGN_FAST_DEFINES := RFT_LANES=112

design-fast-check: design.json $(DESIGN_FAST)
	@$(PYTHON) -c "import json, sys; \
	    base = json.load(open('design.json')); fast = json.load(open('$(DESIGN_FAST)')); \
	    defines = fast.pop('defines', None); base.pop('defines', None); \
	    faults = ['differs from design.json in ' + key for key in sorted(set(base) | set(fast)) if base.get(key) != fast.get(key)]; \
	    faults += [] if defines == '$(DESIGN_FAST_DEFINES)'.split() else ['has the defines ' + json.dumps(defines)]; \
	    print('design-fast-check ' + ('FAIL: $(DESIGN_FAST) ' + ', '.join(faults) if faults else 'PASS: design.json with $(DESIGN_FAST_DEFINES)')); \
	    sys.exit(1 if faults else 0)"

# Function groups of the grade's configuration
# SIGNOFF_JOBS=N bounds the cores that the sign-off command takes, which is otherwise its own choice.
SIGNOFF_JOBS ?=
SIGNOFF_CORES := $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff-function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff_function

# The locked testbench and the loss cause bench at 56 lanes
signoff-function-base:
	signoff run signoff/murter_rft.toml $(SIGNOFF_CORES) --only lock,design,bench --out $(CI_BUILD)/signoff_function_base
	$(MAKE) --no-print-directory bench-cause bench-cause-4state GRADE=base

# The tap rule needs legal places, so the early run reads the detailed placement, not the global one.
signoff-early: $(FLOW_BUILD)/4_detail.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_CORES) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/4_detail.def \
	    --out $(CI_BUILD)/signoff_early

ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(CI_BUILD)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; tail -25 $(CI_BUILD)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off
# Builds the grade's layout from the sources to GDS, runs the sign-off command on it, and then the project's
# own checks of what the command does not measure. Each step runs even after a failure, and every check reads
# the final stage of FLOW_BUILD.
SIGNOFF_STEPS := signoff-run xcheck scan-shift scan-capture clock-report hold-table check-floorplan spare-check \
    power-spell
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the recorded figures
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-run

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS)

signoff:
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step SCAN_STAGE=$(FINAL_STAGE) CHECK_STAGE=$(FINAL_STAGE) \
	        > build/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; tail -3 build/$$step.log; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; tail -25 build/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Mask comparison of a metal-only change
# The layouts are read, never made, so that a check cannot start the flow. Layers at li1 and below and the
# markers are always frozen, and MASK_FROZEN_EXTRA adds the metals that the change must leave alone. The
# base is the GDS beside the fix's base DEF (eco.mk), else the grade's final layout.
MASK_BASE ?= $(if $(METAL_BASE_DEF),$(METAL_BASE_DEF:.def=.gds),$(FLOW_BUILD)/final/$(TOP).gds)
MASK_NEW ?= $(METAL_FLOW)/final/$(TOP).gds
MASK_FROZEN_EXTRA ?= met4,via4,met5
MASK_TABLE := $(PYTHON) scripts/checks/mask_table.py --threads 4 --also-frozen=$(MASK_FROZEN_EXTRA)
MASK_BAD := $(CHECKS_BUILD)/mask_bad

.PHONY: mask-table mask-table-bad

mask-table: metal-parameters scripts/checks/mask_table.py
	@mkdir -p $(METAL_CHECKS_BUILD)
	$(MASK_TABLE) --base $(MASK_BASE) --new $(MASK_NEW) --out $(METAL_CHECKS_BUILD)/mask_table.rst

# One spare cell moved by a site must fail on the base layers that it changed, with exit 1 and a table.
mask-table-bad: scripts/checks/mask_table.py tests/cases/gds_move_cell.py
	@rm -rf $(MASK_BAD)
	@mkdir -p $(MASK_BAD)
	$(PYTHON) tests/cases/gds_move_cell.py --gds $(MASK_BASE) --out $(MASK_BAD)/moved_cell.gds
	@$(MASK_TABLE) --base $(MASK_BASE) --new $(MASK_BAD)/moved_cell.gds --out $(MASK_BAD)/mask_table.rst \
	    > $(MASK_BAD)/mask_table.log 2>&1; status=$$?; \
	    last=$$(tail -1 $(MASK_BAD)/mask_table.log); \
	    base=$$(awk '$$2 ~ /^[0-9]+\/[0-9]+$$/ && $$3 == "base" && $$NF == "yes" { printf "%s ", $$1 }' \
	        $(MASK_BAD)/mask_table.rst 2>/dev/null); \
	    if [ $$status -eq 1 ] && echo "$$last" | grep -q '^mask-table FAIL: frozen layers changed: ' && [ -n "$$base" ]; then \
	        echo "mask-table-bad PASS: the moved cell changed $$base"; \
	    else \
	        tail -5 $(MASK_BAD)/mask_table.log; \
	        echo "mask-table-bad FAIL: exit $$status, base layers changed: $${base:-none in a table}"; exit 1; \
	    fi

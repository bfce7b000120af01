# Release 1.1: the next_step_shift change as a functional ECO on the release 1.0 layout
#
# The released RTL, model and testbench stay as they are. The change is a patch that is applied to a copy of
# them, the copy is synthesized in full, and the changed registers' cones are built into 1.0's final routed
# database, which `make final` leaves in build/flow/final.

ECO_NAME := eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/next_step_shift.patch
ECO_REGISTERS := eco/changed_registers.txt
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv rtl/*.v)))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_RELEASE := build/flow/final
ECO_RELEASE_NETLIST := build/flow/synth/$(TOP).v
ECO_START := $(ECO_RELEASE)/$(TOP).odb
ECO_FINAL := $(ECO_BUILD)/final
ECO_LAST := 3_fix
ECO_SC_LIB := $(SC_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-source eco-synth eco-patch eco-route eco-fix eco-final

$(ECO_BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy of the RTL, model and testbench
eco-source: $(ECO_SOURCE)/applied
$(ECO_BUILD)/source.inputs: $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) $(ECO_PATCH)
$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# Synthesis of the patched design, with the release's script and constraints
# The synthesis call is the main flow's own rule in the ECO's folder, which this rule must not shadow.
eco-synth: $(ECO_NETLIST)
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
# The make of its own decides from the content of the patched sources, so it is always called.
$(ECO_NETLIST): $(ECO_SOURCE)/applied FORCE
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"
	$(MAKE) --no-print-directory $(ECO_BUILD)/layer_rc.tcl FLOW_BUILD=$(ECO_BUILD)
endif

# Cones of the changed registers
$(ECO_BUILD)/cones.tcl: $(ECO_RELEASE_NETLIST) $(ECO_NETLIST) $(ECO_REGISTERS) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(ECO_RELEASE_NETLIST) --new $(ECO_NETLIST) --registers $(ECO_REGISTERS) \
	    --lib $(ECO_SC_LIB) --lib $(VIEWS)/$(SRAM)_ss_100C_1v60.lib --prefix $(ECO_NAME) --out $@

# Netlist patch on the released layout
eco-patch: $(ECO_BUILD)/1_patch.odb
$(ECO_BUILD)/1_patch.inputs: $(ECO_RELEASE)/$(TOP).def $(ECO_BUILD)/cones.tcl flow/eco_patch.tcl flow/eco_settings.tcl flow/scan.tcl flow/setup.tcl flow/settings.tcl
$(ECO_BUILD)/1_patch.odb: export FLOW_ECO_START = $(ECO_START)
$(ECO_BUILD)/1_patch.odb: export FLOW_ECO_CONES = $(ECO_BUILD)/cones.tcl
$(ECO_BUILD)/1_patch.odb: export FLOW_ECO_PREFIX = $(ECO_NAME)
$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/1_patch.inputs
	$(call layout_stage_in,flow/eco_patch.tcl,$(ECO_BUILD),$(ECO_BUILD)/1_patch.log)

# Routing, repair and fill
eco-route: $(ECO_BUILD)/2_route.odb
$(ECO_BUILD)/2_route.inputs: $(ECO_BUILD)/1_patch.odb flow/eco_route.tcl flow/eco_common.tcl flow/eco_settings.tcl flow/setup.tcl flow/settings.tcl \
    $(SDC_FUNC) $(SDC_SHIFT)
$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/2_route.inputs
	$(call layout_stage_in,flow/eco_route.tcl,$(ECO_BUILD),$(ECO_BUILD)/2_route.log)

# Sign-off's antenna check of the routed ECO
# The router reads side-area ratios far below sign-off's, so the gates that only a buffer can cure are
# known only from sign-off's report. The check fails on them here, so its exit status is not taken, but its
# report must be there. It reads a folder of its own that holds the routed stage as the final layout.
ECO_ROUTED := $(ECO_BUILD)/routed
ECO_ANTENNA := $(ECO_BUILD)/signoff_routed/antenna/antenna.rpt

$(ECO_ANTENNA): $(ECO_BUILD)/2_route.odb
	rm -rf $(ECO_ROUTED) $(ECO_BUILD)/signoff_routed
	mkdir -p $(ECO_ROUTED)/final
	cp $(ECO_BUILD)/2_route.def $(ECO_ROUTED)/final/$(TOP).def
	ln -s ../views ../synth $(ECO_ROUTED)/
	-signoff run signoff/murter_rft_$(ECO_NAME).toml -D flow=$(ECO_ROUTED) --only antenna --out $(ECO_BUILD)/signoff_routed \
	    > $(ECO_BUILD)/signoff_routed.log 2>&1
	tail -3 $(ECO_BUILD)/signoff_routed.log
	test -f $@

# Antenna buffers and the last repair
eco-fix: $(ECO_BUILD)/3_fix.odb
$(ECO_BUILD)/3_fix.inputs: $(ECO_BUILD)/2_route.odb $(ECO_ANTENNA) flow/eco_fix.tcl flow/eco_common.tcl flow/eco_settings.tcl flow/setup.tcl \
    flow/settings.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(ECO_BUILD)/3_fix.odb: export FLOW_ECO_ANTENNA = $(ECO_ANTENNA)
$(ECO_BUILD)/3_fix.odb: $(ECO_BUILD)/3_fix.inputs
	$(call layout_stage_in,flow/eco_fix.tcl,$(ECO_BUILD),$(ECO_BUILD)/3_fix.log)

# Final files and GDS, as the release's
eco-final: $(ECO_FINAL)/$(TOP).gds
ifneq ($(FLOW_BUILD),$(ECO_BUILD))
$(ECO_FINAL)/$(TOP).def: $(ECO_BUILD)/$(ECO_LAST).odb
	@mkdir -p $(ECO_FINAL)
	cp $(ECO_BUILD)/$(ECO_LAST).def $@
	cp $(ECO_BUILD)/$(ECO_LAST).odb $(ECO_FINAL)/$(TOP).odb
	cp $(ECO_BUILD)/$(ECO_LAST).v $(ECO_FINAL)/$(TOP).v

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --out $@ \
	    $(foreach lef,$(SYNTH_LEFS),--lef $(lef)) --gds $(SC_GDS) --gds $(SRAM_GDS)
endif

# Frozen table of the sign-off configuration, from the patch stage's change list
ECO_FROZEN := signoff/murter_rft_$(ECO_NAME).frozen.toml
ECO_FROZEN_ARGS = $(ECO_BUILD)/eco_patch_changes.txt --start $(ECO_RELEASE)/$(TOP).def

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_BUILD)/1_patch.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_FROZEN)

# The committed table must be the one that this build's change list gives.
eco-frozen-check: $(ECO_BUILD)/1_patch.odb scripts/eco_frozen.py
	@$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --out $(ECO_BUILD)/frozen.toml
	@if cmp -s $(ECO_BUILD)/frozen.toml $(ECO_FROZEN); then \
	    echo "eco-frozen-check PASS: $(ECO_FROZEN) lists this build's exceptions"; \
	else \
	    diff $(ECO_FROZEN) $(ECO_BUILD)/frozen.toml | head -10; \
	    echo "eco-frozen-check FAIL: $(ECO_FROZEN) differs from this build's change list"; exit 1; \
	fi

# Sign-off of release 1.1
# Builds release 1.0 where the build folder lacks it, applies the ECO, runs the sign-off command on the
# ECO's configuration, and the project's own checks on the ECO layout and the 1.1 RTL. Each step runs even
# after a failure.
ECO_CHECKS := $(ECO_BUILD)/checks
# The checks run in a make of their own on the ECO's folder, which must see the 1.1 RTL as its sources.
ECO_CHECK_ARGS = FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" CHECKS_BUILD=$(ECO_CHECKS) CHECK_STAGE=$(ECO_LAST)
ECO_SIGNOFF_STEPS := eco-signoff-run eco-xcheck eco-scan-shift eco-clock-report eco-hold-table eco-check-floorplan \
    eco-equiv-synth eco-equiv-layout

.PHONY: eco-signoff eco-signoff-run $(filter-out eco-signoff-run,$(ECO_SIGNOFF_STEPS))

# ECO_SIGNOFF_ARGS=--record writes the figures that later runs are held to, once for a new layout.
ECO_SIGNOFF_ARGS ?=

eco-signoff-run: $(ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory eco-frozen-check
	signoff run signoff/murter_rft_$(ECO_NAME).toml $(ECO_SIGNOFF_ARGS)

eco-xcheck: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory xcheck RTL_FILES="$(ECO_RTL)" XCHECK_BUILD=$(ECO_CHECKS)/xcheck \
	    XCHECK_BENCH=$(ECO_SOURCE)/tb/murter_rft_xcheck_tb.sv

eco-scan-shift: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_ARGS) SCAN_STAGE=$(ECO_LAST) SCAN_LOG=$(ECO_BUILD)/1_patch.log

eco-clock-report: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory clock-report $(ECO_CHECK_ARGS)

eco-hold-table: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory hold-table $(ECO_CHECK_ARGS)

# The ECO keeps 1.0's floorplan (the frozen check holds outline, pins and places), so the floorplan rules
# are read from 1.0's floorplan and the chains from the ECO's final layout.
eco-check-floorplan: $(ECO_FINAL)/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $(dir $(ECO_RELEASE))1_floorplan.def --stitched $(ECO_FINAL)/$(TOP).def \
	    --lef $(ECO_BUILD)/views/$(SRAM).lef

eco-signoff:
	@mkdir -p $(ECO_BUILD)
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step > $(ECO_BUILD)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; tail -3 $(ECO_BUILD)/$$step.log; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; tail -25 $(ECO_BUILD)/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Equivalence of the 1.1 netlists with the 1.1 RTL
# The synthesized netlist and the ECO layout's netlist, each against the patched RTL, in the checks'
# folders of the ECO.
.PHONY: eco-equiv-synth eco-equiv-layout

eco-equiv-synth: $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv-synth $(ECO_CHECK_ARGS) EQUIV_BUILD=$(ECO_CHECKS)/equiv

eco-equiv-layout: $(ECO_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory equiv-ci $(ECO_CHECK_ARGS) EQUIV_BUILD=$(ECO_CHECKS)/equiv \
	    EQUIV_CI_DB=$(ECO_BUILD)/$(ECO_LAST).odb

# Hand-off views of release 1.1, and their read-back
.PHONY: eco-handoff eco-handoff-check

eco-handoff: $(ECO_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" FINAL_STAGE=$(ECO_LAST) \
	    HANDOFF=$(ECO_BUILD)/handoff

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(ECO_BUILD)/handoff HANDOFF_CHECK=$(ECO_CHECKS)/handoff

# Function checks of the ECO's configuration for CI: the patched copy, then sign-off's bench groups
.PHONY: eco-function

eco-function: $(ECO_SOURCE)/applied
	signoff run signoff/murter_rft_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants \
	    --out build/ci/signoff_$(ECO_NAME)_function

# Layout picture of release 1.1
.PHONY: eco-layout-image

eco-layout-image: doc/layout_$(ECO_NAME).png
doc/layout_$(ECO_NAME).png: $(ECO_FINAL)/$(TOP).def flow/image.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(ECO_BUILD)/views IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(ECO_BUILD)/layout_image.log 2>&1

# The new flop update_shift[1] with its scan input cut must break chain 7 on the ECO layout.
.PHONY: eco-check-floorplan-bad

eco-check-floorplan-bad: $(ECO_FINAL)/$(TOP).def tests/cases/def_cut_scan.py
	$(PYTHON) tests/cases/def_cut_scan.py $(ECO_FINAL)/$(TOP).def $(ECO_BUILD)/bad_chain.def \
	    'u_engine.update_shift\[1\]$$_DFFE_PP_'
	@$(PYTHON) scripts/check_floorplan.py --def $(dir $(ECO_RELEASE))1_floorplan.def --stitched $(ECO_BUILD)/bad_chain.def \
	    --lef $(ECO_BUILD)/views/$(SRAM).lef > $(ECO_BUILD)/bad_chain.log; status=$$?; \
	    grep '^FAIL' $(ECO_BUILD)/bad_chain.log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL scan chain 7 ' $(ECO_BUILD)/bad_chain.log; then \
	        echo "eco-check-floorplan-bad PASS: the cut chain 7 was found"; \
	    else \
	        echo "eco-check-floorplan-bad FAIL: exit $$status"; exit 1; \
	    fi

# Testbench of release 1.1 on the patched copy, and its bad inputs
# Each broken copy of the 1.1 RTL in tests/cases must fail the run named beside it.
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCE)/tb/,rft_canceller_model.sv rft_ring_master.sv murter_rft_tb.sv \
    rft_burst_phases.sv rft_gate_monitor.sv)
ECO_BENCH_RUNS := $(BENCH_RUNS) test=next_step test=next_step_ring test=next_step_reset
ECO_BENCH_BAD := next_step_wrong_words:test=next_step next_step_zero_taken:test=workload \
    next_step_live:test=next_step_ring w8_unmended:test=handshake

.PHONY: eco-bench eco-bench-bad

eco-bench: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench RTL_FILES="$(ECO_RTL)" \
	    BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-bench-bad: $(ECO_SOURCE)/applied $(BENCH_SRAM_COPY)
	@for case in $(ECO_BENCH_BAD); do \
	    name=$${case%%:*}; run=$${case#*:}; build=$(ECO_BUILD)/bench_bad/$$name; \
	    rm -rf $$build; mkdir -p $$build/rtl $$build/obj; \
	    cp $(ECO_RTL) $$build/rtl/; \
	    patch -s -p1 -d $$build/rtl < tests/cases/$$name.patch || exit 1; \
	    $(MAKE) --no-print-directory $$build/obj/V$(BENCH_TOP) BENCH_BUILD=$$build \
	        RTL_FILES="$$(ls $$build/rtl/*.sv | tr '\n' ' ')" BENCH_FILES="$(ECO_BENCH_FILES)" > $$build/make.log 2>&1 \
	        || { tail -5 $$build/make.log; exit 1; }; \
	    $$build/obj/V$(BENCH_TOP) +$$run +period_ns=$(BENCH_PERIOD_NS) > $$build/run.log 2>&1; status=$$?; \
	    verdict=$$(grep '^BENCH ' $$build/run.log | tail -1); \
	    if [ $$status -ne 0 ] && echo "$$verdict" | grep -q '^BENCH FAIL'; then \
	        echo "eco-bench-bad: $$name fails $$run as it must: $$(grep -m 1 '^ERROR' $$build/run.log | cut -c1-120)"; \
	    else \
	        echo "eco-bench-bad FAIL: $$name passed $$run (exit $$status, $${verdict:-no verdict})"; exit 1; \
	    fi; \
	done; \
	echo "eco-bench-bad PASS: every broken copy fails its run"

# murter_rft: derived views, synthesis and layout

TOP := murter_rft
FLOW_THREADS := 8

# Speed grade
# fast (release 2.0 on) has 112 lanes and takes one pair-symbol a cycle. base has the 56 lanes of
# releases 1.0 to 1.4, whose layouts are built from their release commits.
GRADE ?= fast
ifeq ($(GRADE),fast)
LANES := 112
FLOW_BUILD ?= build/fast
SIGNOFF_CONFIG := signoff/murter_rft_fast.toml
# Release 1.0's core holds the grade's synthesized cells and SRAMs at this figure (plan, Release 2.0)
PLANNED_UTILIZATION := 48.4
else ifeq ($(GRADE),base)
LANES := 56
FLOW_BUILD ?= build/flow
SIGNOFF_CONFIG := signoff/murter_rft.toml
PLANNED_UTILIZATION := 46.0
else
$(error GRADE is fast or base)
endif
RTL_DEFINES := RFT_LANES=$(LANES)
SIM_DEFINES := $(addprefix +define+,$(RTL_DEFINES))
CHECKS_BUILD := build/checks/$(GRADE)
VIEWS ?= $(FLOW_BUILD)/views
RTL_FILES ?= $(sort $(wildcard rtl/*.sv rtl/*.v))
SDC_FUNC := constraints/murter_rft.func.sdc
SDC_SHIFT := constraints/murter_rft.shift.sdc
FLOW_SDC ?= $(SDC_FUNC)
MODE_SDC_func := $(SDC_FUNC)
MODE_SDC_shift := $(SDC_SHIFT)
PYTHON ?= python3
OPENROAD ?= openroad

SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(VIEWS)/$(SRAM)_$(corner).lib) $(VIEWS)/$(SRAM).lef
SYNTH_LIBS := $(SC_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM)_ss_100C_1v60.lib
SYNTH_LEFS := $(SC_LIB_DIR)/techlef/sky130_fd_sc_hd__nom.tlef $(SC_LIB_DIR)/lef/sky130_fd_sc_hd.lef $(VIEWS)/$(SRAM).lef
NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOW_LIB := flow/setup.tcl flow/settings.tcl $(FLOW_BUILD)/layer_rc.tcl $(SRAM_VIEWS)

all: place

include tools/tools.mk
-include tb/bench.mk
-include tb/meet.mk
-include tb/edge.mk
-include tb/tap_port.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/xcheck.mk
-include checks.mk
-include eco.mk

.PHONY: all views synth floorplan scan global place cts groute route eco fix signoff-spef final handoff handoff-view handoff-check handoff-check-bad layout-image image power-idle power-idle-bad power-spell power-spell-bad ci-flow check-views check-floorplan check-floorplan-bad FORCE

# Content stamps
# A stage reruns only when the content of one of its inputs changes, not when a file is touched.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Derived SRAM views
views: $(SRAM_VIEWS)
$(FLOW_BUILD)/views.inputs: scripts/derive_sram_views.py
$(SRAM_VIEWS) &: $(FLOW_BUILD)/views.inputs
	$(PYTHON) scripts/derive_sram_views.py --out $(VIEWS)

check-views:
	$(PYTHON) tests/test_sram_views.py

$(FLOW_BUILD)/layer_rc.inputs: scripts/layer_rc.py
$(FLOW_BUILD)/layer_rc.tcl: $(FLOW_BUILD)/layer_rc.inputs
	$(PYTHON) scripts/layer_rc.py --out $@

# Synthesis
synth: $(NETLIST)
$(FLOW_BUILD)/synth.inputs: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SRAM_VIEWS)
$(NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(dir $@)
	$(call synthesize,$(FLOW_BUILD)/synth,$@)

# Floorplan
floorplan: $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/1_floorplan.inputs: $(NETLIST) $(SDC_FUNC) $(FLOW_LIB) flow/floorplan.tcl flow/pdn.tcl flow/blockages.tcl flow/outline.txt flow/macro_moves.txt
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.inputs
	$(call layout_stage,flow/floorplan.tcl,$(FLOW_BUILD)/1_floorplan.log)

# Scan swap
scan: $(FLOW_BUILD)/2_scan.odb
$(FLOW_BUILD)/2_scan.inputs: $(FLOW_BUILD)/1_floorplan.odb $(SDC_FUNC) $(FLOW_LIB) flow/scan.tcl
$(FLOW_BUILD)/2_scan.odb: FLOW_STEP = scan
$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.inputs
	$(call layout_stage,flow/scan.tcl,$(FLOW_BUILD)/2_scan.log)

# Global placement and chain stitching
global: $(FLOW_BUILD)/3_global.odb
$(FLOW_BUILD)/3_global.inputs: $(FLOW_BUILD)/2_scan.odb $(SDC_FUNC) $(FLOW_LIB) flow/scan.tcl flow/place.tcl flow/clocks.tcl
$(FLOW_BUILD)/3_global.odb: FLOW_STEP = global
$(FLOW_BUILD)/3_global.odb: $(FLOW_BUILD)/3_global.inputs
	$(call layout_stage,flow/place.tcl,$(FLOW_BUILD)/3_global.log)

# Spare cells
spares: $(FLOW_BUILD)/3_spares.odb
$(FLOW_BUILD)/3_spares.inputs: $(FLOW_BUILD)/3_global.odb $(SDC_FUNC) $(FLOW_LIB) flow/spares.tcl flow/spares.txt
$(FLOW_BUILD)/3_spares.odb: FLOW_STEP = spares
$(FLOW_BUILD)/3_spares.odb: $(FLOW_BUILD)/3_spares.inputs
	$(call layout_stage,flow/spares.tcl,$(FLOW_BUILD)/3_spares.log)

# Detailed placement
place: $(FLOW_BUILD)/4_detail.odb
$(FLOW_BUILD)/4_detail.inputs: $(FLOW_BUILD)/3_spares.odb $(SDC_FUNC) $(FLOW_LIB) flow/place.tcl flow/clocks.tcl
$(FLOW_BUILD)/4_detail.odb: FLOW_STEP = detail
$(FLOW_BUILD)/4_detail.odb: $(FLOW_BUILD)/4_detail.inputs
	$(call layout_stage,flow/place.tcl,$(FLOW_BUILD)/4_detail.log)

# Clock trees and timing repair in both modes
cts: $(FLOW_BUILD)/5_cts.odb
$(FLOW_BUILD)/5_cts.inputs: $(FLOW_BUILD)/4_detail.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB) flow/cts.tcl flow/clocks.tcl
$(FLOW_BUILD)/5_cts.odb: FLOW_STEP = cts
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.inputs
	$(call layout_stage,flow/cts.tcl,$(FLOW_BUILD)/5_cts.log)
	$(call layout_report,flow/clock_report.tcl,5_cts,func)
	$(call layout_report,flow/clock_report.tcl,5_cts,shift)

# Global route with repair and antenna diodes
groute: $(FLOW_BUILD)/6_groute.odb
$(FLOW_BUILD)/6_groute.inputs: $(FLOW_BUILD)/5_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB) flow/route.tcl
$(FLOW_BUILD)/6_groute.odb: FLOW_STEP = groute
$(FLOW_BUILD)/6_groute.odb: $(FLOW_BUILD)/6_groute.inputs
	$(call layout_stage,flow/route.tcl,$(FLOW_BUILD)/6_groute.log)

# Detailed route, fill and extraction
route: $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/7_route.inputs: $(FLOW_BUILD)/6_groute.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB) flow/route.tcl
$(FLOW_BUILD)/7_route.odb: FLOW_STEP = route
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/7_route.inputs
	$(call layout_stage,flow/route.tcl,$(FLOW_BUILD)/7_route.log)
	$(call layout_report,flow/clock_report.tcl,7_route,func)
	$(call layout_report,flow/clock_report.tcl,7_route,shift)

# ECO on the routed layout
# A sign-off run empties its folder, so `make signoff-spef` keeps its parasitics and antenna report
# with a stamp of the DEF it judged. The ECO takes them only when that DEF is the routed layout it
# starts from.
SIGNOFF_SPEF ?= $(FLOW_BUILD)/signoff_spef
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_SPEF_FILES := $(addprefix $(SIGNOFF_SPEF)/,layout.sha256 antenna.rpt \
    ss_100C_1v60.spef tt_025C_1v80.spef ff_n40C_1v95.spef)
signoff-spef:
	@mkdir -p $(SIGNOFF_SPEF)
	cp $(SIGNOFF_OUT)/parasitics/*.spef $(SIGNOFF_OUT)/antenna/antenna.rpt $(SIGNOFF_SPEF)/
	sha256sum $(FINAL)/$(TOP).def > $(SIGNOFF_SPEF)/layout.sha256

# Sign-off's antenna check and extraction of the routed stage, for the ECO
# The router reads side-area ratios far below sign-off's, so the gates that only a buffer can
# cure are known only from sign-off's report. The check fails on them here, so its exit status is
# not taken, but its report must be there.
ROUTED_SIGNOFF := $(FLOW_BUILD)/signoff_routed
$(SIGNOFF_SPEF_FILES) &: $(FLOW_BUILD)/7_route.odb
	rm -f $(FINAL)/$(TOP).def
	$(MAKE) --no-print-directory final FINAL_STAGE=7_route
	-signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --only antenna,parasitics --out $(ROUTED_SIGNOFF) \
	    > $(ROUTED_SIGNOFF).log 2>&1
	tail -4 $(ROUTED_SIGNOFF).log
	$(MAKE) --no-print-directory signoff-spef FINAL_STAGE=7_route SIGNOFF_OUT=$(ROUTED_SIGNOFF)

eco: $(FLOW_BUILD)/8_eco.odb
$(FLOW_BUILD)/8_eco.inputs: $(FLOW_BUILD)/7_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB) flow/eco.tcl flow/eco_common.tcl flow/clocks.tcl \
    $(SIGNOFF_SPEF_FILES)
$(FLOW_BUILD)/8_eco.odb: FLOW_STEP = eco
$(FLOW_BUILD)/8_eco.odb: export FLOW_SIGNOFF_SPEF = $(SIGNOFF_SPEF)
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/8_eco.inputs
	$(call layout_stage,flow/eco.tcl,$(FLOW_BUILD)/8_eco.log)
	$(call layout_report,flow/clock_report.tcl,8_eco,func)
	$(call layout_report,flow/clock_report.tcl,8_eco,shift)
	@grep '^8_eco: ' $(FLOW_BUILD)/8_eco_clock_report_func.log

# Sign-off's antenna check of the ECO layout, for the antenna fix
# Kept with a stamp of the DEF it judged, as for the routed stage. The check fails on the misses that
# it finds, so its exit status is not taken, but its report must be there.
ECO_SIGNOFF := $(FLOW_BUILD)/signoff_eco
ECO_ANTENNA := $(FLOW_BUILD)/antenna_eco
ECO_ANTENNA_FILES := $(addprefix $(ECO_ANTENNA)/,layout.sha256 antenna.rpt)
$(ECO_ANTENNA_FILES) &: $(FLOW_BUILD)/8_eco.odb
	rm -f $(FINAL)/$(TOP).def
	$(MAKE) --no-print-directory final FINAL_STAGE=8_eco
	-signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --only antenna --out $(ECO_SIGNOFF) \
	    > $(ECO_SIGNOFF).log 2>&1
	tail -3 $(ECO_SIGNOFF).log
	@mkdir -p $(ECO_ANTENNA)
	cp $(ECO_SIGNOFF)/antenna/antenna.rpt $(ECO_ANTENNA)/
	sha256sum $(FINAL)/$(TOP).def > $(ECO_ANTENNA)/layout.sha256
	rm -f $(FINAL)/$(TOP).def

# Antenna fix on the ECO layout, the final stage
fix: $(FLOW_BUILD)/9_fix.odb
$(FLOW_BUILD)/9_fix.inputs: $(FLOW_BUILD)/8_eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB) flow/antenna_fix.tcl \
    flow/eco_common.tcl $(ECO_ANTENNA_FILES)
$(FLOW_BUILD)/9_fix.odb: FLOW_STEP = fix
$(FLOW_BUILD)/9_fix.odb: export FLOW_ANTENNA_REPORT = $(ECO_ANTENNA)
$(FLOW_BUILD)/9_fix.odb: $(FLOW_BUILD)/9_fix.inputs
	$(call layout_stage,flow/antenna_fix.tcl,$(FLOW_BUILD)/9_fix.log)
	$(call layout_report,flow/clock_report.tcl,9_fix,func)
	$(call layout_report,flow/clock_report.tcl,9_fix,shift)
	@grep '^9_fix: ' $(FLOW_BUILD)/9_fix_clock_report_func.log

# Final files of the last layout stage
FINAL_STAGE ?= 9_fix
FINAL := $(FLOW_BUILD)/final
SC_GDS := $(SC_LIB_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

final: $(FINAL)/$(TOP).gds
$(FINAL)/$(TOP).def: $(FLOW_BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(FINAL)
	cp $(FLOW_BUILD)/$(FINAL_STAGE).def $@
	cp $(FLOW_BUILD)/$(FINAL_STAGE).odb $(FINAL)/$(TOP).odb
	cp $(FLOW_BUILD)/$(FINAL_STAGE).v $(FINAL)/$(TOP).v

# GDS, with the kit's cells and the SRAM streamed in from the kit at run time
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --out $@ \
	    $(foreach lef,$(SYNTH_LEFS),--lef $(lef)) --gds $(SC_GDS) --gds $(SRAM_GDS)

# Hand-off views
# Each corner's timing model is written in a session of its own, from an SDC without driving cells.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC := $(HANDOFF)/$(TOP).views.sdc
corner_lib_ss := ss_100C_1v60
corner_lib_tt := tt_025C_1v80
corner_lib_ff := ff_n40C_1v95
# A metal-only change names its change list here, so that the spare table marks the spares in use
HANDOFF_SPARE_ARGS ?=

handoff: $(FINAL)/$(TOP).gds
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_SDC)
	for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory handoff-view HANDOFF_CORNER=$$corner || exit 1; done
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_VIEWS) $(HANDOFF)/
	@mkdir -p $(HANDOFF)/constraints
	cp constraints/clock_reference.tcl $(HANDOFF)/constraints/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(FLOW_BUILD)/$(FINAL_STAGE)_$(corner).spef $(HANDOFF)/$(TOP)_$(corner_lib_$(corner)).spef;)
	$(MAKE) --no-print-directory spare-check SPARE_ARGS="$(HANDOFF_SPARE_ARGS)" SPARE_DEF=$(FINAL)/$(TOP).def > $(HANDOFF)/spare_check.log
	cp $(CHECKS_BUILD)/spare_table.rst $(HANDOFF)/$(TOP)_spares.rst
	$(MAKE) --no-print-directory hold-table CHECK_STAGE=$(FINAL_STAGE) > $(HANDOFF)/hold_table.log
	cp $(CHECKS_BUILD)/hold_table.rst $(HANDOFF)/$(TOP)_hold.rst
	ls -l $(HANDOFF)

handoff-view: FLOW_SDC = $(HANDOFF_SDC)
handoff-view: export FLOW_CORNERS = $(HANDOFF_CORNER)
handoff-view: export FLOW_HANDOFF = $(HANDOFF)
handoff-view: export FLOW_FINAL_ODB = $(FINAL)/$(TOP).odb
handoff-view: export FLOW_FINAL_SPEF = $(FLOW_BUILD)/$(FINAL_STAGE)_$(HANDOFF_CORNER).spef
handoff-view:
	$(call layout_stage,flow/views.tcl,$(HANDOFF)/views_$(HANDOFF_CORNER).log)

# Every view is read once by the tool that takes it: LEF and netlist by the router, Liberty, SPEF and SDC
# by its timer, and the GDS by KLayout. The Python step judges what the two sessions saw.
HANDOFF_CHECK ?= build/checks/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# $(1) hand-off folder, $(2) output folder
define handoff_check_run
	@rm -rf $(2)
	@mkdir -p $(2)
	@for part in design_ss design_tt design_ff abstract; do \
	    env HANDOFF_DIR=$(1) HANDOFF_PART=$$part HANDOFF_OUT=$(2) \
	        $(call view_session,scripts/checks/handoff_views.tcl,$(2)/$$part.log) || tail -5 $(2)/$$part.log; \
	done
	@$(KLAYOUT_PYTHON) scripts/checks/handoff_views.py --views $(1) --out $(2) --outline flow/outline.txt
endef

handoff-check:
	$(call handoff_check_run,$(HANDOFF),$(HANDOFF_CHECK))

# A LEF 10 um narrower than the layout, with tap_ack a track off its place, a tt SPEF cut after half of
# its nets, a hold table over its limit and a spare table without its cells must each be found.
HANDOFF_BAD := $(HANDOFF_CHECK)_bad
handoff-check-bad: tests/cases/handoff_damage.py
	@rm -rf $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_damage.py $(HANDOFF) $(HANDOFF_BAD)/views
	@$(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_BAD)/views HANDOFF_CHECK=$(HANDOFF_BAD)/check \
	    > $(HANDOFF_BAD)/judge.log 2>&1; status=$$?; \
	    grep '^FAIL' $(HANDOFF_BAD)/judge.log; \
	    if [ $$status -ne 0 ] && grep -q '^handoff-check FAIL' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL spef tt: [1-9]' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL gds: bounding box' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL lef: size .* the outline table' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL lef: 1 signal pins differ from the outline table: tap_ack$$' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL hold table: .* over the 8.0% limit' $(HANDOFF_BAD)/judge.log \
	        && grep -q '^FAIL spare table: no cell table' $(HANDOFF_BAD)/judge.log \
	        && ! grep -q '^FAIL spef \(ss\|ff\)' $(HANDOFF_BAD)/judge.log; then \
	        echo "handoff-check-bad PASS: the narrow LEF, the moved pin, the cut tt SPEF, the hold table over its limit and the spare table without cells were found"; \
	    else \
	        tail -3 $(HANDOFF_BAD)/judge.log; echo "handoff-check-bad FAIL: exit $$status"; exit 1; \
	    fi

# Layout pictures
# Release 1.0's picture is doc/layout.png, release 1.1's doc/layout_eco1.png and release 1.2's
# doc/layout_rel12.png, release 1.3's doc/layout_rel13.png, release 1.4's doc/layout_rel14.png and release 2.0's
# doc/layout_rel20.png, kept as they were.
LAYOUT_PNG ?= doc/layout_rel21.png

layout-image: $(LAYOUT_PNG)
$(LAYOUT_PNG): $(FINAL)/$(TOP).def flow/image.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(VIEWS) IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1

image: doc/layout_placed.png
doc/layout_placed.png: $(FLOW_BUILD)/4_detail.odb flow/image.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_VIEWS=$(VIEWS) IMAGE_DEF=$(FLOW_BUILD)/4_detail.def IMAGE_PNG=$@ IMAGE_DENSITY=1 \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

# Idle power
# The workload run on the final netlist dumps its first idle stretch between bursts, and the power
# report reads it at tt, the corner of sign-off's power check. The stage's files are taken as they
# are, so FLOW_BUILD can name a copy of another build.
POWER_BUILD := $(FLOW_BUILD)/power
POWER_VCD := $(POWER_BUILD)/idle.vcd
POWER_LOG := $(FLOW_BUILD)/$(FINAL_STAGE)_power_idle_func.log

$(POWER_VCD): $(BENCH_SRAM_COPY) $(BENCH_DUMP_FILES) $(BENCH_VECTORS) $(FINAL)/$(TOP).v
	@mkdir -p $(POWER_BUILD)
	$(call bench_idle_dump,$(FINAL)/$(TOP).v,$@,$(POWER_BUILD)/idle_dump.log) \
	    || { rm -f $@; grep -v warning $(POWER_BUILD)/idle_dump.log | tail -5; echo "power-idle FAIL: the netlist run stopped"; exit 1; }
	@if grep -q '^ERROR' $(POWER_BUILD)/idle_dump.log || ! grep -q '^IDLE DUMP' $(POWER_BUILD)/idle_dump.log; then \
	    rm -f $@; grep -m 5 '^ERROR' $(POWER_BUILD)/idle_dump.log; \
	    echo "power-idle FAIL: the netlist run failed before or without an idle window"; exit 1; \
	fi

power-idle: export FLOW_CORNERS = tt
power-idle: export FLOW_POWER_VCD = $(POWER_VCD)
power-idle: $(POWER_VCD) flow/power_idle.tcl
	@for file in $(FLOW_BUILD)/$(FINAL_STAGE).odb $(FLOW_BUILD)/$(FINAL_STAGE)_tt.spef; do \
	    test -f $$file || { echo "power-idle FAIL: $$file is missing"; exit 1; }; done
	$(call layout_report,flow/power_idle.tcl,$(FINAL_STAGE),func)
	@window=$$(grep '^IDLE DUMP' $(POWER_BUILD)/idle_dump.log); \
	    unannotated=$$(awk '$$1 == "unannotated" {print $$2}' $(POWER_LOG)); \
	    total=$$(awk '$$1 == "Total" && NF == 6 {printf "%.2f", $$5 * 1000}' $(POWER_LOG)); \
	    clock=$$(awk '$$1 == "Clock" && NF == 6 {printf "%.2f", $$5 * 1000}' $(POWER_LOG)); \
	    macro=$$(awk '$$1 == "Macro" && NF == 6 {printf "%.3f", $$5 * 1000}' $(POWER_LOG)); \
	    if [ -z "$$window" ] || [ -z "$$total" ] || [ -z "$$clock" ] || [ -z "$$macro" ] || [ "$$unannotated" != "0" ]; then \
	        echo "power-idle FAIL: dump '$${window:-none}', total '$${total:-none}', unannotated pins '$${unannotated:-none}'"; \
	        exit 1; \
	    fi; \
	    echo "power-idle: $$total mW at tt over the $(FINAL_STAGE) layout, $$clock mW of it the clock trees and $$macro mW the SRAMs"; \
	    echo "  $$window"

# A dump without every other net leaves pins with no activity, and the report must refuse it.
# It runs in a folder of its own, which links the stage's files.
POWER_BAD := $(POWER_BUILD)/bad

power-idle-bad: $(POWER_VCD) tests/cases/power_drop_nets.py
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/final $(POWER_BAD)/power
	ln -s $(abspath $(FINAL)/$(TOP).v) $(POWER_BAD)/final/$(TOP).v
	ln -s $(abspath $(VIEWS)) $(POWER_BAD)/views
	for file in $(FINAL_STAGE).odb $(FINAL_STAGE)_tt.spef layer_rc.tcl; do \
	    ln -s $(abspath $(FLOW_BUILD))/$$file $(POWER_BAD)/$$file; done
	$(PYTHON) tests/cases/power_drop_nets.py $(POWER_VCD) $(POWER_BAD)/power/idle.vcd
	cp $(POWER_BUILD)/idle_dump.log $(POWER_BAD)/power/
	@$(MAKE) --no-print-directory power-idle FLOW_BUILD=$(POWER_BAD) > $(POWER_BAD)/power_idle.log 2>&1; status=$$?; \
	    result=$$(grep 'power-idle FAIL' $(POWER_BAD)/power_idle.log); \
	    if [ $$status -ne 0 ] && echo "$$result" | grep -q "unannotated pins '[1-9]"; then \
	        echo "power-idle-bad PASS: $$result"; \
	    else \
	        tail -5 $(POWER_BAD)/power_idle.log; echo "power-idle-bad FAIL: exit $$status"; exit 1; \
	    fi

# Idle spell between bursts
# The power run (tb/rft_power_tb.sv) runs one eight-pass burst on the final netlist and then an idle
# spell of POWER_IDLE_US with the ring master polling. The simulator counts activity from a given time
# to the end of a run, so the stretch of POWER_STRETCH_US in the middle of the spell is the difference
# of two runs, one counted from its start and one from its end (scripts/saif_window.py). A first run
# without counts gives the time of the burst end. The runs are the same but for what they count.
POWER_IDLE_US ?= 60
# Release 1.2's target: the middle stretch at most this share of the baseline layout's (run 20)
POWER_SPELL_BASELINE_MW := 17.541
POWER_SPELL_MAX_PERCENT := 25
POWER_STRETCH_US ?= 30
POWER_RUN_FILES := tb/rft_canceller_model.sv tb/rft_burst_phases.sv tb/rft_power_tb.sv
SPELL_START_LOG := $(POWER_BUILD)/spell_start.log
SPELL_ACTIVITY := $(POWER_BUILD)/spell_middle_activity.tcl

$(SPELL_START_LOG): $(BENCH_SRAM_COPY) $(POWER_RUN_FILES) $(BENCH_VECTORS) $(FINAL)/$(TOP).v
	@mkdir -p $(POWER_BUILD)
	$(call power_run,$(FINAL)/$(TOP).v,$@.new,$(POWER_IDLE_US),) \
	    || { grep -v warning $@.new | tail -5; echo "power-spell FAIL: the power run failed"; exit 1; }
	@grep -q '^POWER RUN PASS' $@.new || { echo "power-spell FAIL: no pass line in $@.new"; exit 1; }
	mv $@.new $@

$(SPELL_ACTIVITY): $(SPELL_START_LOG) scripts/saif_window.py
	@start=$$(sed -n 's/^POWER IDLE from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\1/p' $<); \
	    end=$$(sed -n 's/^POWER IDLE from \([0-9.]*\) ns to \([0-9.]*\) ns.*/\2/p' $<); \
	    if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power-spell FAIL: no idle line in $<"; exit 1; fi; \
	    awk -v s=$$start -v e=$$end -v w=$(POWER_STRETCH_US) 'BEGIN { \
	        if (e - s < 1000 * w) { print "power-spell FAIL: the spell is shorter than the stretch"; exit 1 } \
	        m = (s + e) / 2; printf "%d %d\n", (m - 500 * w) * 1000, (m + 500 * w) * 1000 }' > $(POWER_BUILD)/spell_times.txt
	@from=$$(cut -d' ' -f1 $(POWER_BUILD)/spell_times.txt); to=$$(cut -d' ' -f2 $(POWER_BUILD)/spell_times.txt); \
	    echo "power-spell: counting activity from $$from ps and from $$to ps"; \
	    ( $(call power_run,$(FINAL)/$(TOP).v,$(POWER_BUILD)/spell_from_start.log,$(POWER_IDLE_US),$(call power_activity,$(POWER_BUILD)/spell_from_start.saif,$$from)) ) & \
	    ( $(call power_run,$(FINAL)/$(TOP).v,$(POWER_BUILD)/spell_from_end.log,$(POWER_IDLE_US),$(call power_activity,$(POWER_BUILD)/spell_from_end.saif,$$to)) ) & \
	    wait; \
	    for run in spell_from_start spell_from_end; do \
	        grep -q '^POWER RUN PASS' $(POWER_BUILD)/$$run.log || { echo "power-spell FAIL: $$run did not pass"; exit 1; }; \
	        test -s $(POWER_BUILD)/$$run.saif || { echo "power-spell FAIL: $$run wrote no activity"; exit 1; }; \
	    done
	$(PYTHON) scripts/saif_window.py --from-start $(POWER_BUILD)/spell_from_start.saif \
	    --from-end $(POWER_BUILD)/spell_from_end.saif --out $@

# $(1) activity file, $(2) output name
define power_breakdown_run
	env FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(VIEWS) FLOW_SDC=$(SDC_FUNC) FLOW_CORNERS=tt \
	    FLOW_REPORT_STAGE=$(FINAL_STAGE) FLOW_POWER_ACTIVITY=$(1) FLOW_POWER_OUT=$(POWER_BUILD)/$(2) \
	    $(call view_session,flow/power_breakdown.tcl,$(POWER_BUILD)/$(2).log) \
	    || { tail -20 $(POWER_BUILD)/$(2).log; echo "power-spell FAIL: the power report of $(2) stopped"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --cells $(POWER_BUILD)/$(2).cells --power $(POWER_BUILD)/$(2).json \
	    --log $(POWER_BUILD)/$(2).log --title "$(2)" --summary $(POWER_BUILD)/$(2)_summary.json $(3) \
	    > $(POWER_BUILD)/$(2).txt; status=$$?; cat $(POWER_BUILD)/$(2).txt; exit $$status
endef

.PHONY: power-spell
power-spell: $(SPELL_ACTIVITY) flow/power_breakdown.tcl scripts/power_breakdown.py
	@for file in $(FLOW_BUILD)/$(FINAL_STAGE).odb $(FLOW_BUILD)/$(FINAL_STAGE)_tt.spef; do \
	    test -f $$file || { echo "power-spell FAIL: $$file is missing"; exit 1; }; done
	@grep '^POWER' $(SPELL_START_LOG)
	$(call power_breakdown_run,$(SPELL_ACTIVITY),spell_middle,--baseline-mw $(POWER_SPELL_BASELINE_MW) \
	    --max-percent $(POWER_SPELL_MAX_PERCENT))
	@echo "power-spell: the middle stretch is $$(cat $(POWER_BUILD)/spell_times.txt) ps of the run"

# Energy of the eight-pass burst
# The same power run, counted from the start beat and from the burst end, gives the activity of the
# burst alone (scripts/saif_window.py), and its mean power at tt times its length is the burst's energy.
# Registers without reset are unknown until their first load in the burst, and are taken as static
# until then.
BURST_ACTIVITY := $(POWER_BUILD)/burst_activity.tcl

$(BURST_ACTIVITY): $(SPELL_START_LOG) scripts/saif_window.py
	@from=$$(sed -n 's/^POWER BURST from the start beat at \([0-9.]*\) ns.*/\1/p' $<); \
	    to=$$(sed -n 's/^POWER BURST END at \([0-9.]*\) ns.*/\1/p' $<); \
	    if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power-burst FAIL: no burst lines in $<"; exit 1; fi; \
	    from=$$(awk -v t=$$from 'BEGIN { printf "%d", t * 1000 }'); to=$$(awk -v t=$$to 'BEGIN { printf "%d", t * 1000 }'); \
	    echo "$$from $$to" > $(POWER_BUILD)/burst_times.txt; \
	    echo "power-burst: counting activity from $$from ps and from $$to ps"; \
	    ( $(call power_run,$(FINAL)/$(TOP).v,$(POWER_BUILD)/burst_from_start.log,$(POWER_IDLE_US),$(call power_activity,$(POWER_BUILD)/burst_from_start.saif,$$from)) ) & \
	    ( $(call power_run,$(FINAL)/$(TOP).v,$(POWER_BUILD)/burst_from_end.log,$(POWER_IDLE_US),$(call power_activity,$(POWER_BUILD)/burst_from_end.saif,$$to)) ) & \
	    wait; \
	    for run in burst_from_start burst_from_end; do \
	        grep -q '^POWER RUN PASS' $(POWER_BUILD)/$$run.log || { echo "power-burst FAIL: $$run did not pass"; exit 1; }; \
	        test -s $(POWER_BUILD)/$$run.saif || { echo "power-burst FAIL: $$run wrote no activity"; exit 1; }; \
	    done
	$(PYTHON) scripts/saif_window.py --from-start $(POWER_BUILD)/burst_from_start.saif \
	    --from-end $(POWER_BUILD)/burst_from_end.saif --allow-unknown --out $@

.PHONY: power-burst
power-burst: $(BURST_ACTIVITY) flow/power_breakdown.tcl scripts/power_breakdown.py
	@for file in $(FLOW_BUILD)/$(FINAL_STAGE).odb $(FLOW_BUILD)/$(FINAL_STAGE)_tt.spef; do \
	    test -f $$file || { echo "power-burst FAIL: $$file is missing"; exit 1; }; done
	@grep '^POWER BURST' $(SPELL_START_LOG)
	$(call power_breakdown_run,$(BURST_ACTIVITY),burst,)
	@$(PYTHON) -c 'import json, sys; total = json.load(open(sys.argv[1]))["total_mw"]; \
	    start, end = (int(v) for v in open(sys.argv[2]).read().split()); us = (end - start) / 1e6; \
	    print(f"power-burst: {total:.2f} mW at tt over the {us:.1f} us burst, {total * us / 1000:.1f} uJ")' \
	    $(POWER_BUILD)/burst_summary.json $(POWER_BUILD)/burst_times.txt

# The stretch and breakdown scripts must refuse activity files given the wrong way round, a cell pin
# without activity, and a cell without a class, each a copy of power-spell's own files, and the target
# must refuse the stretch against a baseline of a fifth of it.
POWER_SPELL_BAD := $(POWER_BUILD)/bad_spell

.PHONY: power-spell-bad
power-spell-bad: tests/cases/power_damage.py
	@for file in spell_from_start.saif spell_from_end.saif spell_middle.cells spell_middle.json spell_middle.log; do \
	    test -f $(POWER_BUILD)/$$file || { echo "power-spell-bad FAIL: $$file is missing, run make power-spell"; exit 1; }; done
	@rm -rf $(POWER_SPELL_BAD); mkdir -p $(POWER_SPELL_BAD)
	@if $(PYTHON) scripts/saif_window.py --from-start $(POWER_BUILD)/spell_from_end.saif \
	        --from-end $(POWER_BUILD)/spell_from_start.saif --out $(POWER_SPELL_BAD)/swapped.tcl > $(POWER_SPELL_BAD)/swapped.log 2>&1; then \
	    echo "power-spell-bad FAIL: swapped activity files were taken"; exit 1; fi
	@grep -q 'saif-window FAIL' $(POWER_SPELL_BAD)/swapped.log && cat $(POWER_SPELL_BAD)/swapped.log
	@$(PYTHON) tests/cases/power_damage.py pin $(POWER_BUILD)/spell_middle.log $(POWER_SPELL_BAD)/pin.log
	@if $(PYTHON) scripts/power_breakdown.py --cells $(POWER_BUILD)/spell_middle.cells --power $(POWER_BUILD)/spell_middle.json \
	        --log $(POWER_SPELL_BAD)/pin.log > $(POWER_SPELL_BAD)/pin.out 2>&1; then \
	    echo "power-spell-bad FAIL: a cell pin without activity was taken"; exit 1; fi
	@grep -q 'cell pins without activity' $(POWER_SPELL_BAD)/pin.out && cat $(POWER_SPELL_BAD)/pin.out
	@$(PYTHON) tests/cases/power_damage.py unclassed $(POWER_BUILD)/spell_middle.cells $(POWER_SPELL_BAD)/unclassed.cells
	@if $(PYTHON) scripts/power_breakdown.py --cells $(POWER_SPELL_BAD)/unclassed.cells --power $(POWER_BUILD)/spell_middle.json \
	        --log $(POWER_BUILD)/spell_middle.log > $(POWER_SPELL_BAD)/unclassed.out 2>&1; then \
	    echo "power-spell-bad FAIL: cells without a class were taken"; exit 1; fi
	@grep -q 'has power but no class' $(POWER_SPELL_BAD)/unclassed.out && cat $(POWER_SPELL_BAD)/unclassed.out
	@baseline=$$($(PYTHON) -c "import json; print(json.load(open('$(POWER_BUILD)/spell_middle_summary.json'))['total_mw'] / 5)"); \
	if $(PYTHON) scripts/power_breakdown.py --cells $(POWER_BUILD)/spell_middle.cells --power $(POWER_BUILD)/spell_middle.json \
	        --log $(POWER_BUILD)/spell_middle.log --baseline-mw $$baseline --max-percent $(POWER_SPELL_MAX_PERCENT) \
	        > $(POWER_SPELL_BAD)/target.out 2>&1; then \
	    echo "power-spell-bad FAIL: a stretch at five times the baseline passed the target"; exit 1; fi
	@grep 'power target: .*FAIL' $(POWER_SPELL_BAD)/target.out
	@echo "power-spell-bad PASS: each damaged input was refused"

# Checks
FLOORPLAN_ARGS := --outline flow/outline.txt --moves flow/macro_moves.txt --utilization $(PLANNED_UTILIZATION)

check-floorplan: $(FLOW_BUILD)/3_global.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/1_floorplan.def --stitched $(FLOW_BUILD)/3_global.def \
	    --lef $(VIEWS)/$(SRAM).lef $(FLOORPLAN_ARGS)

# The check must reject a floorplan with a turned SRAM and a capture pin on the wrong edge, and one
# with a tap pin moved a track along its edge.
check-floorplan-bad: $(FLOW_BUILD)/1_floorplan.odb
	$(PYTHON) tests/cases/bad_floorplan.py $(FLOW_BUILD)/1_floorplan.def $(FLOW_BUILD)/bad_floorplan.def
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/bad_floorplan.def --lef $(VIEWS)/$(SRAM).lef
	$(PYTHON) tests/cases/bad_outline.py $(FLOW_BUILD)/1_floorplan.def $(FLOW_BUILD)/bad_outline.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/bad_outline.def --lef $(VIEWS)/$(SRAM).lef \
	    $(FLOORPLAN_ARGS) > $(FLOW_BUILD)/bad_outline.out; \
	    status=$$?; grep '^FAIL' $(FLOW_BUILD)/bad_outline.out; \
	    if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL' $(FLOW_BUILD)/bad_outline.out)" -ne 1 ] \
	        || ! grep -q '^FAIL .*signal pins at the outline table.*moved: tap_ack$$' $(FLOW_BUILD)/bad_outline.out; then \
	        echo "check-floorplan-bad FAIL: the moved tap_ack was not the one failure"; exit 1; fi
	@echo "check-floorplan-bad PASS: the turned SRAM, the capture pin and the moved tap pin were refused"

# Spare cells against their plan, on the final DEF or another (SPARE_DEF=$(FLOW_BUILD)/4_detail.def).
# A stage's DEF is written with its database, so the database is what the check waits for.
.PHONY: spares spare-check spare-check-bad
SPARE_DEF ?= $(FINAL)/$(TOP).def
SPARE_SOURCE := $(if $(filter $(FLOW_BUILD)/%.def,$(filter-out $(FINAL)/%,$(SPARE_DEF))),$(SPARE_DEF:.def=.odb),$(SPARE_DEF))
# SPARE_ARGS=--placement on a placed DEF, whose area share is reported and judged on the final layout only
SPARE_ARGS ?=
SPARE_CHECK := $(PYTHON) scripts/checks/spare_check.py --plan flow/spares.txt \
    --lef $(SC_LIB_DIR)/lef/sky130_fd_sc_hd.lef --lef $(VIEWS)/$(SRAM).lef $(SPARE_ARGS)

spare-check: $(SPARE_SOURCE) scripts/checks/spare_check.py flow/spares.txt
	@mkdir -p $(CHECKS_BUILD)
	$(SPARE_CHECK) --def $(SPARE_DEF) --table $(CHECKS_BUILD)/spare_table.rst

# A copy without the cluster beside the clock muxes must fail on that place (the cells that it alone
# reached fail too), and a copy with one spare input cut from its tie net on that input alone.
SPARE_BAD := $(CHECKS_BUILD)/spares_bad

spare-check-bad: $(SPARE_SOURCE) scripts/checks/spare_check.py flow/spares.txt tests/cases/spare_damage.py
	@rm -rf $(SPARE_BAD)
	$(PYTHON) tests/cases/spare_damage.py --def $(SPARE_DEF) --out $(SPARE_BAD)
	@$(SPARE_CHECK) --def $(SPARE_BAD)/no_cluster.def > $(SPARE_BAD)/no_cluster.log 2>&1; status=$$?; \
	    grep -A1 '^FAIL places' $(SPARE_BAD)/no_cluster.log; \
	    if [ $$status -ne 1 ] || ! grep -q '^  no complete cluster within [0-9]* um of the clock muxes' $(SPARE_BAD)/no_cluster.log \
	        || grep -q '^FAIL \(plan\|ties\|outputs\|isolation\)' $(SPARE_BAD)/no_cluster.log; then \
	        tail -3 $(SPARE_BAD)/no_cluster.log; echo "spare-check-bad FAIL: the missing clock cluster was not found, exit $$status"; exit 1; fi
	@$(SPARE_CHECK) --def $(SPARE_BAD)/open_input.def > $(SPARE_BAD)/open_input.log 2>&1; status=$$?; \
	    grep -A1 '^FAIL ties' $(SPARE_BAD)/open_input.log; \
	    if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL' $(SPARE_BAD)/open_input.log)" -ne 1 ] \
	        || ! grep -q '^  spare_crossing_nand_0/A is open$$' $(SPARE_BAD)/open_input.log; then \
	        tail -3 $(SPARE_BAD)/open_input.log; echo "spare-check-bad FAIL: the open spare input was not the one failure, exit $$status"; exit 1; fi
	@echo "spare-check-bad PASS: the missing cluster and the open spare input were refused"

ci-flow: check-views $(FLOW_BUILD)/3_global.odb check-floorplan check-floorplan-bad
	$(PYTHON) scripts/check_flow_logs.py $(FLOW_BUILD)/synth/synth.log $(FLOW_BUILD)/1_floorplan.log \
	    $(FLOW_BUILD)/2_scan.log $(FLOW_BUILD)/3_global.log $(FLOW_BUILD)/3_global_check_setup.rpt


# Bench cycle figures
# The locked testbench bounds a pass by the 56-lane budget, so the grade's own goals are read from the
# workload run's FIGURE lines after make bench, and a log one cycle over the pass goal must fail.
BENCH_LIMITS := $(SIGNOFF_CONFIG:.toml=.limits.toml)

.PHONY: bench-figures bench-figures-bad
bench-figures:
	$(PYTHON) scripts/checks/bench_figures.py --limits $(BENCH_LIMITS) $(BENCH_BUILD)/logs/test_workload.log

bench-figures-bad: tests/cases/bench_figures_over.log
	@if $(PYTHON) scripts/checks/bench_figures.py --limits signoff/murter_rft_fast.limits.toml $<; then \
	    echo "bench-figures-bad FAIL: a pass of 8,701 cycles was taken"; exit 1; fi
	@echo "bench-figures-bad PASS: the pass of 8,701 cycles was refused"

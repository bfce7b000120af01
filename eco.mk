# Release 1.4: the loss cause field as a metal-only change of release 1.3's layout
# The sources in the tree stay release 1.3's. eco/*.patch turns a copy of them into release 1.4's.

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.mk) $(wildcard tests/cases/*.hex) design.json
# Links that let make run inside the copy as in the tree
ECO_LINKED := Makefile eco.mk checks.mk tools constraints flow scripts doc signoff

.PHONY: eco-sources eco-bench eco-bench-gates

$(ECO_BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy
# The copy is rebuilt whenever a patch or a copied file changes. design.json in the build folder
# names the patched files from the project's root, for sign-off.
eco-sources: $(ECO_SRC)/.patched
$(ECO_BUILD)/sources.inputs: $(ECO_PATCHES) $(ECO_COPIED)
$(ECO_SRC)/.patched: $(ECO_BUILD)/sources.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases $(ECO_SRC)/build
	cp -r rtl model tb $(ECO_SRC)/
	cp tests/cases/*.hex $(ECO_SRC)/tests/cases/
	cp design.json $(ECO_SRC)/
	for item in $(ECO_LINKED); do ln -s $(CURDIR)/$$item $(ECO_SRC)/$$item; done
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' | grep .
	$(PYTHON) -c "import json,sys; d=json.load(open('$(ECO_SRC)/design.json')); p='$(ECO_SRC)/'; \
	    d['files']=[p+f for f in d['files']]; d['bench']['files']=[p+f for f in d['bench']['files']]; \
	    d['bench']['data']=[p+f for f in d['bench']['data']]; d['model']=p+d['model']; \
	    json.dump(d,open('$(ECO_BUILD)/design.json','w'),indent=2)"
	touch $@

# Patched testbench, release 1.3's runs and the loss cause runs
eco-bench: eco-sources
	$(MAKE) -C $(ECO_SRC) bench BENCH_BUILD=build/tb

eco-bench-gates: eco-sources
	$(MAKE) -C $(ECO_SRC) bench-gates GATES_BUILD=build/bench_gates

# Synthesis of the patched RTL, the reference of sign-off's equivalence check on the changed layout
# The change's own stages run in a make call of their own on its build folder, where FLOW_BUILD,
# FINAL and the views are the change's and METAL_BASE_DEF names release 1.3's final layout.
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
METAL_BASE_DEF ?= $(FLOW_BUILD)/final/$(TOP).def
ECO_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" EQUIV_BUILD=$(ECO_BUILD)/equiv \
    METAL_BASE_DEF=$(METAL_BASE_DEF) METAL_BASE_LOG=$(METAL_BASE_LOG) FINAL_STAGE=12_metal

.PHONY: eco-synth metal metal-rewire metal-route eco-equiv eco-equiv-run

eco-synth: eco-sources
	$(ECO_MAKE) synth

# Metal-only change on release 1.3's final layout
metal-rewire: eco-sources $(METAL_BASE_DEF)
	$(ECO_MAKE) $(ECO_FLOW)/10_rewire.def

metal: eco-synth $(METAL_BASE_DEF)
	$(ECO_MAKE) final

# Stages, in the change's own make call
# The base must be the final DEF whose hash release 1.3 recorded.
METAL_BASE_SHA := 78200127a4fc6da9692348c78d085f07139dc04af83158b1d65f9048e9d66184

$(FLOW_BUILD)/10_rewire.inputs: $(METAL_BASE_DEF) eco/change_list.txt flow/metal_rewire.tcl flow/metal_settings.tcl $(FLOW_LIB)
$(FLOW_BUILD)/10_rewire.def: export FLOW_BASE_DEF = $(METAL_BASE_DEF)
$(FLOW_BUILD)/10_rewire.def: export FLOW_CHANGE_LIST = eco/change_list.txt
$(FLOW_BUILD)/10_rewire.def: $(FLOW_BUILD)/10_rewire.inputs
	@echo "$(METAL_BASE_SHA)  $(METAL_BASE_DEF)" | sha256sum --check --quiet \
	    || { echo "metal-rewire: $(METAL_BASE_DEF) is not release 1.3's final layout"; exit 1; }
	$(call layout_stage,flow/metal_rewire.tcl,$(FLOW_BUILD)/10_rewire.log)
	grep '^rewire: ' $(FLOW_BUILD)/10_rewire.log

$(FLOW_BUILD)/11_route.inputs: $(FLOW_BUILD)/10_rewire.def flow/metal_route.tcl flow/metal_settings.tcl $(FLOW_LIB)
$(FLOW_BUILD)/11_route.def: $(FLOW_BUILD)/11_route.inputs
	$(call layout_stage,flow/metal_route.tcl,$(FLOW_BUILD)/11_route.log)
	grep '^metal_route: ' $(FLOW_BUILD)/11_route.log

# The changed nets' wires spliced into the base DEF, so that every other net keeps its text
$(FLOW_BUILD)/12_metal.inputs: $(METAL_BASE_DEF) $(FLOW_BUILD)/11_route.def scripts/def_splice.py flow/metal_final.tcl eco/change_list.txt \
    flow/eco_common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB)
$(FLOW_BUILD)/12_metal.odb: FLOW_STEP = metal
$(FLOW_BUILD)/12_metal.odb: export FLOW_CHANGE_LIST = eco/change_list.txt
$(FLOW_BUILD)/12_metal.odb: $(FLOW_BUILD)/12_metal.inputs
	$(PYTHON) scripts/def_splice.py --base $(METAL_BASE_DEF) --routed $(FLOW_BUILD)/11_route.def \
	    --nets $(FLOW_BUILD)/10_rewire.nets --grown $(FLOW_BUILD)/10_rewire.grown --out $(FLOW_BUILD)/12_metal_spliced.def
	$(call layout_stage,flow/metal_final.tcl,$(FLOW_BUILD)/12_metal.log)
	$(call layout_report,flow/clock_report.tcl,12_metal,func)
	$(call layout_report,flow/clock_report.tcl,12_metal,shift)

# Equivalence of the rewired netlist with the patched RTL, before any wire is drawn
eco-equiv: eco-synth metal-rewire
	$(ECO_MAKE) eco-equiv-run

$(ECO_BUILD)/equiv/metal/in/net.v: $(ECO_FLOW)/10_rewire.def scripts/checks/drop_port.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/drop_port.py --top $(TOP) --port scan_out $(ECO_FLOW)/10_rewire.v $@

eco-equiv-run: $(ECO_BUILD)/equiv/in/ref.v $(ECO_BUILD)/equiv/in/stages/hints.lec $(ECO_BUILD)/equiv/metal/in/net.v
	$(call equiv_fresh,eco-equiv)
	$(call equiv_run,$(ECO_BUILD)/equiv/metal,0,eco-equiv)

# Release 1.3's final netlist against the patched RTL must differ (exit 1)
.PHONY: eco-equiv-bad eco-equiv-bad-run
eco-equiv-bad: eco-synth
	$(ECO_MAKE) eco-equiv-bad-run

$(ECO_BUILD)/equiv/base/in/net.v: $(METAL_BASE_DEF) scripts/checks/drop_port.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/drop_port.py --top $(TOP) --port scan_out $(basename $(METAL_BASE_DEF)).v $@

eco-equiv-bad-run: $(ECO_BUILD)/equiv/in/ref.v $(ECO_BUILD)/equiv/in/stages/hints.lec $(ECO_BUILD)/equiv/base/in/net.v
	$(call equiv_run,$(ECO_BUILD)/equiv/base,1,eco-equiv-bad)

# Loss cause bench of the copy, in Verilator and in four states
.PHONY: eco-bench-cause eco-cause-mutants

eco-bench-cause: eco-sources
	$(MAKE) -C $(ECO_SRC) bench-cause bench-cause-4state BENCH_BUILD=build/tb

# Loss cause mutants
# Each tests/cases/cause_mutant_*.patch breaks one part of the loss cause logic of the patched RTL. The
# cause bench and the patched release 1.3 bench run on a copy of the patched RTL with the mutant in it,
# and at least one run must end BENCH FAIL. A mutant that does not apply or build, or a run that ends
# without a verdict, fails the target. The two benches build side by side on two threads each.
CAUSE_MUTANTS := $(sort $(wildcard tests/cases/cause_mutant_*.patch))
CAUSE_MUTANT_BUILD := $(ECO_BUILD)/cause_mutants
CAUSE_MUTANT_THREADS := 2

eco-cause-mutants: eco-sources $(CAUSE_MUTANTS)
	@test -n "$(CAUSE_MUTANTS)" || { echo "eco-cause-mutants FAIL: no mutant in tests/cases"; exit 1; }
	@rm -rf $(CAUSE_MUTANT_BUILD)
	@failed=0; killed=0; \
	for patch_file in $(CAUSE_MUTANTS); do \
	    name=$$(basename $$patch_file .patch); build=$(abspath $(CAUSE_MUTANT_BUILD))/$$name; \
	    mkdir -p $$build; \
	    cp -r $(ECO_SRC)/rtl $$build/; \
	    if ! patch -s -p1 --no-backup-if-mismatch -d $$build < $$patch_file; then \
	        echo "eco-cause-mutants FAIL: $$name does not apply"; failed=1; continue; \
	    fi; \
	    rtl="$$(ls $$build/rtl/*.sv | tr '\n' ' ')"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -C $(ECO_SRC) bench-cause CAUSE_BUILD=$$build/cause \
	        CAUSE_THREADS=$(CAUSE_MUTANT_THREADS) RTL_FILES="$$rtl" > $$build/cause.log 2>&1 & \
	    $(MAKE) --no-print-directory -C $(ECO_SRC) bench BENCH_BUILD=$$build/tb \
	        BENCH_THREADS=$(CAUSE_MUTANT_THREADS) RTL_FILES="$$rtl" > $$build/bench.log 2>&1 & \
	    wait; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ ! -x $$build/cause/obj/Vrft_cause_tb ] || [ ! -x $$build/tb/obj/Vmurter_rft_tb ]; then \
	        tail -5 $$build/cause.log $$build/bench.log; \
	        echo "eco-cause-mutants FAIL: $$name did not build"; failed=1; continue; \
	    fi; \
	    killers=""; unjudged=""; first=""; \
	    for log in $$build/cause/logs/*.log $$build/tb/logs/*.log; do \
	        [ -f $$log ] || continue; \
	        run=$$(basename $$(dirname $$(dirname $$log))):$$(basename $$log .log); \
	        verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
	        case "$$verdict" in \
	            "BENCH PASS") ;; \
	            "BENCH FAIL"*) killers="$$killers $$run"; \
	                [ -n "$$first" ] || first=$$(grep -m 1 '^ERROR' $$log | cut -c1-220); ;; \
	            *) unjudged="$$unjudged $$run"; ;; \
	        esac; \
	    done; \
	    if [ -n "$$unjudged" ]; then \
	        echo "eco-cause-mutants FAIL: $$name left runs without a verdict:$$unjudged"; failed=1; \
	    elif [ -n "$$killers" ]; then \
	        echo "eco-cause-mutants: $$name killed in $$seconds s by$$killers"; echo "  $$first"; \
	        killed=$$((killed + 1)); \
	    else \
	        echo "eco-cause-mutants FAIL: $$name survived every run ($$seconds s)"; failed=1; \
	    fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "eco-cause-mutants PASS: $$killed of $(words $(CAUSE_MUTANTS)) mutants killed"; \
	else \
	    echo "eco-cause-mutants FAIL: $$killed of $(words $(CAUSE_MUTANTS)) mutants killed"; exit 1; \
	fi

# Project checks of the changed layout
# They run in the change's make call, on its final stage. Its chains are traced in its netlist, since
# the splices came after stitching, and the spare check takes the change list's spares as used.
METAL_CHECKS := xcheck scan-shift scan-capture clock-report hold-table spare-check power-spell \
    scan-shift-bad scan-capture-bad clock-report-bad hold-table-bad
# Chain lengths are traced in the changed netlist and must be release 1.3's plus one flop for each spare
# flop of the change list.
METAL_BASE_LOG ?= $(FLOW_BUILD)/3_global.log
METAL_ADDED_FLOPS := $(shell grep -c '^spare_[a-z0-9]*_flop_0 *Q ' eco/change_list.txt)
METAL_CHAINS = --netlist $(ECO_FLOW)/12_metal.v --liberty $(SCAN_CAPTURE_LIBERTY) --base-log $(METAL_BASE_LOG) \
    --added $(METAL_ADDED_FLOPS)
METAL_CHECK_ARGS = SCAN_STAGE=12_metal CHECK_STAGE=12_metal SCAN_LOG="$(METAL_CHAINS)" \
    SPARE_DEF=$(ECO_FLOW)/final/$(TOP).def SPARE_ARGS="--used eco/change_list.txt"

.PHONY: metal-signoff-run metal-check-floorplan $(addprefix metal-check-,$(METAL_CHECKS)) metal-check-spare-check-bad

$(addprefix metal-check-,$(METAL_CHECKS)): metal-check-%: eco-sources
	$(ECO_MAKE) $(METAL_CHECK_ARGS) $*

# The final layout keeps release 1.3's outline, pins and SRAM places; utilization is a floorplan
# figure that fill makes meaningless there, and the chains are checked by the scan shift.
metal-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --final --def $(ECO_FLOW)/final/$(TOP).def \
	    --lef $(ECO_FLOW)/views/$(SRAM).lef --outline flow/outline.txt

# A copy of the changed netlist with one splice undone must fail the chain lengths
.PHONY: metal-check-chains-bad
metal-check-chains-bad: tests/cases/undo_splice.py
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) tests/cases/undo_splice.py $(ECO_FLOW)/12_metal.v spare_area5_flop_0 $(CHECKS_BUILD)/undo_splice.v
	@$(PYTHON) scripts/checks/chain_lengths.py $(subst $(ECO_FLOW)/12_metal.v,$(CHECKS_BUILD)/undo_splice.v,$(METAL_CHAINS)) \
	    > $(CHECKS_BUILD)/undo_splice.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/undo_splice.log; \
	    if [ $$status -ne 0 ] && grep -q '^chain_lengths: chain 0: 2 scan inputs\|flops more than .*, expected $(METAL_ADDED_FLOPS)' $(CHECKS_BUILD)/undo_splice.log; then \
	        echo "metal-check-chains-bad PASS: the undone splice was found"; \
	    else echo "metal-check-chains-bad FAIL: exit $$status"; exit 1; fi

# Release 1.3's final layout against the change list must fail on the spares in use
metal-check-spare-check-bad:
	@$(SPARE_CHECK) --used eco/change_list.txt --def $(METAL_BASE_DEF) > $(CHECKS_BUILD)/spare_used_bad.log 2>&1; \
	    status=$$?; grep -A2 '^FAIL used' $(CHECKS_BUILD)/spare_used_bad.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL used: [0-9]* spares in use' $(CHECKS_BUILD)/spare_used_bad.log; then \
	        echo "metal-check-spare-check-bad PASS: the spares of the change list were found unused"; \
	    else \
	        tail -3 $(CHECKS_BUILD)/spare_used_bad.log; echo "metal-check-spare-check-bad FAIL: exit $$status"; exit 1; fi

# Sign-off of the changed layout
metal-signoff-run: metal
	signoff run signoff/murter_rft_eco.toml $(SIGNOFF_ARGS)

# Hand-off and picture of the changed layout
.PHONY: metal-handoff metal-handoff-check metal-layout-image
metal-handoff: metal
	$(ECO_MAKE) handoff HANDOFF_SPARE_ARGS="--used eco/change_list.txt"

metal-handoff-check:
	$(ECO_MAKE) handoff-check

metal-layout-image:
	$(ECO_MAKE) layout-image LAYOUT_PNG=doc/layout_rel14.png

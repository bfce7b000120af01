# Metal-only change of a signed-off layout
# A fix names its base DEF with the hash recorded at its sign-off, its gate-level change list and a
# build folder of its own, for example:
#   make metal METAL_BASE_DEF=build/fast/final/murter_rft.def METAL_BASE_SHA256=<hash> \
#       METAL_LIST=eco/change_list.txt METAL_BUILD=build/metal
# The tree's RTL must already hold the fixed function. make metal synthesizes it into the fix's folder,
# rewires and routes the base there, and the metal-check- targets run the project checks on the result.
# metal-signoff-run also takes the fix's own sign-off configuration as METAL_CONFIG.

METAL_LIST ?=
METAL_BASE_DEF ?=
METAL_BASE_SHA256 ?=
METAL_BUILD ?=
METAL_FLOW = $(METAL_BUILD)/flow
METAL_CHECKS_BUILD = $(METAL_BUILD)/checks
# Chain lengths of the base come from the log of the stage that stitched its chains
METAL_BASE_LOG ?= $(FLOW_BUILD)/3_global.log

.PHONY: metal-parameters metal-synth metal metal-rewire metal-equiv metal-equiv-run

# Every metal target stops here first, before any synthesis or layout session starts
metal-parameters:
	@missing="$(strip $(foreach name,METAL_LIST METAL_BASE_DEF METAL_BASE_SHA256 METAL_BUILD,$(if $($(name)),,$(name))))"; \
	    if [ -n "$$missing" ]; then \
	        echo "metal FAIL: $$missing not given. A metal-only fix names its change list, base DEF, the base's sha256"; \
	        echo "  and its build folder on the command line (see the head of eco.mk)"; exit 1; fi
	@test -f $(METAL_LIST) || { echo "metal FAIL: no change list $(METAL_LIST)"; exit 1; }
	@test -f $(METAL_BASE_DEF) || { echo "metal FAIL: no base DEF $(METAL_BASE_DEF)"; exit 1; }
	@echo "$(METAL_BASE_SHA256)  $(METAL_BASE_DEF)" | sha256sum --check --quiet \
	    || { echo "metal FAIL: $(METAL_BASE_DEF) does not have the sha256 $(METAL_BASE_SHA256)"; exit 1; }

# The change's own make call, where FLOW_BUILD, FINAL, the views and the checks' folders are the fix's
METAL_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(METAL_FLOW) CHECKS_BUILD=$(METAL_CHECKS_BUILD) \
    EQUIV_BUILD=$(METAL_BUILD)/equiv METAL_LIST=$(METAL_LIST) METAL_BASE_DEF=$(METAL_BASE_DEF) \
    METAL_BASE_SHA256=$(METAL_BASE_SHA256) METAL_BUILD=$(METAL_BUILD) METAL_BASE_LOG=$(METAL_BASE_LOG) \
    FINAL_STAGE=12_metal

# Synthesis of the tree's RTL, the reference of sign-off's equivalence check on the changed layout
metal-synth: metal-parameters
	$(METAL_MAKE) synth

metal-rewire: metal-parameters
	$(METAL_MAKE) $(METAL_FLOW)/10_rewire.def

metal: metal-synth
	$(METAL_MAKE) final

# Stages, defined only in the change's own make call
ifeq ($(FLOW_BUILD),$(METAL_FLOW))

$(FLOW_BUILD)/10_rewire.inputs: $(METAL_BASE_DEF) $(METAL_LIST) flow/metal_rewire.tcl flow/metal_settings.tcl $(FLOW_LIB)
$(FLOW_BUILD)/10_rewire.def: export FLOW_BASE_DEF = $(METAL_BASE_DEF)
$(FLOW_BUILD)/10_rewire.def: export FLOW_CHANGE_LIST = $(METAL_LIST)
$(FLOW_BUILD)/10_rewire.def: $(FLOW_BUILD)/10_rewire.inputs
	@echo "$(METAL_BASE_SHA256)  $(METAL_BASE_DEF)" | sha256sum --check --quiet \
	    || { echo "metal-rewire: $(METAL_BASE_DEF) does not have the sha256 $(METAL_BASE_SHA256)"; exit 1; }
	$(call layout_stage,flow/metal_rewire.tcl,$(FLOW_BUILD)/10_rewire.log)
	grep '^rewire: ' $(FLOW_BUILD)/10_rewire.log

$(FLOW_BUILD)/11_route.inputs: $(FLOW_BUILD)/10_rewire.def flow/metal_route.tcl flow/metal_settings.tcl $(FLOW_LIB)
$(FLOW_BUILD)/11_route.def: $(FLOW_BUILD)/11_route.inputs
	$(call layout_stage,flow/metal_route.tcl,$(FLOW_BUILD)/11_route.log)
	grep '^metal_route: ' $(FLOW_BUILD)/11_route.log

# The changed nets' wires spliced into the base DEF, so that every other net keeps its text
$(FLOW_BUILD)/12_metal.inputs: $(METAL_BASE_DEF) $(FLOW_BUILD)/11_route.def scripts/def_splice.py flow/metal_final.tcl $(METAL_LIST) \
    flow/eco_common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB)
$(FLOW_BUILD)/12_metal.odb: FLOW_STEP = metal
$(FLOW_BUILD)/12_metal.odb: export FLOW_CHANGE_LIST = $(METAL_LIST)
$(FLOW_BUILD)/12_metal.odb: $(FLOW_BUILD)/12_metal.inputs
	$(PYTHON) scripts/def_splice.py --base $(METAL_BASE_DEF) --routed $(FLOW_BUILD)/11_route.def \
	    --nets $(FLOW_BUILD)/10_rewire.nets --grown $(FLOW_BUILD)/10_rewire.grown --out $(FLOW_BUILD)/12_metal_spliced.def
	$(call layout_stage,flow/metal_final.tcl,$(FLOW_BUILD)/12_metal.log)
	$(call layout_report,flow/clock_report.tcl,12_metal,func)
	$(call layout_report,flow/clock_report.tcl,12_metal,shift)

$(EQUIV_BUILD)/metal/in/net.v: $(FLOW_BUILD)/10_rewire.def scripts/checks/drop_port.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/drop_port.py --top $(TOP) --port scan_out $(FLOW_BUILD)/10_rewire.v $@

metal-equiv-run: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/stages/hints.lec $(EQUIV_BUILD)/metal/in/net.v
	$(call equiv_fresh,metal-equiv)
	$(call equiv_run,$(EQUIV_BUILD)/metal,0,metal-equiv)

endif

# Equivalence of the rewired netlist with the tree's RTL, before any wire is drawn
metal-equiv: metal-synth
	$(METAL_MAKE) metal-equiv-run

# Project checks of the changed layout
# They run in the change's make call, on its final stage. Its chains are traced in its netlist, since
# the splices came after stitching, and the spare check takes the change list's spares as used.
METAL_CHECKS := xcheck scan-shift scan-capture clock-report hold-table spare-check power-spell \
    scan-shift-bad scan-capture-bad clock-report-bad hold-table-bad
# Chain lengths are traced in the changed netlist and must be the base's plus one flop for each spare
# flop of the change list.
METAL_SPARE_FLOPS = $(if $(METAL_LIST),$(shell sed -n 's/^\(spare_[a-z0-9]*_flop_0\) *Q .*/\1/p' $(METAL_LIST)))
METAL_CHAINS = --netlist $(METAL_FLOW)/12_metal.v --liberty $(SCAN_CAPTURE_LIBERTY) --base-log $(METAL_BASE_LOG) \
    --added $(words $(METAL_SPARE_FLOPS))
METAL_CHECK_ARGS = SCAN_STAGE=12_metal CHECK_STAGE=12_metal SCAN_LOG="$(METAL_CHAINS)" \
    SPARE_DEF=$(METAL_FLOW)/final/$(TOP).def SPARE_ARGS="--used $(METAL_LIST)"

.PHONY: metal-signoff-run metal-check-floorplan $(addprefix metal-check-,$(METAL_CHECKS)) metal-check-spare-check-bad \
    metal-check-chains-bad

$(addprefix metal-check-,$(METAL_CHECKS)): metal-check-%: metal-parameters
	$(METAL_MAKE) $(METAL_CHECK_ARGS) $*

# The final layout keeps the base's outline, pins and SRAM places; utilization is a floorplan figure
# that fill makes meaningless there, and the chains are checked by the scan shift.
metal-check-floorplan: metal-parameters
	$(PYTHON) scripts/check_floorplan.py --final --def $(METAL_FLOW)/final/$(TOP).def \
	    --lef $(METAL_FLOW)/views/$(SRAM).lef --outline flow/outline.txt

# A copy of the changed netlist with the first spliced flop taken out again must fail the chain lengths
metal-check-chains-bad: metal-parameters tests/cases/undo_splice.py
	@flop="$(firstword $(METAL_SPARE_FLOPS))"; \
	    test -n "$$flop" || { echo "metal-check-chains-bad FAIL: $(METAL_LIST) splices no spare flop"; exit 1; }; \
	    mkdir -p $(METAL_CHECKS_BUILD); \
	    $(PYTHON) tests/cases/undo_splice.py $(METAL_FLOW)/12_metal.v $$flop $(METAL_CHECKS_BUILD)/undo_splice.v
	@$(PYTHON) scripts/checks/chain_lengths.py $(subst $(METAL_FLOW)/12_metal.v,$(METAL_CHECKS_BUILD)/undo_splice.v,$(METAL_CHAINS)) \
	    > $(METAL_CHECKS_BUILD)/undo_splice.log 2>&1; status=$$?; cat $(METAL_CHECKS_BUILD)/undo_splice.log; \
	    if [ $$status -ne 0 ] && grep -q '^chain_lengths: chain [0-9]*: 2 scan inputs\|flops more than .*, expected $(words $(METAL_SPARE_FLOPS))' \
	        $(METAL_CHECKS_BUILD)/undo_splice.log; then \
	        echo "metal-check-chains-bad PASS: the undone splice was found"; \
	    else echo "metal-check-chains-bad FAIL: exit $$status"; exit 1; fi

# The base layout against the change list must fail on the spares in use
metal-check-spare-check-bad: metal-parameters
	@mkdir -p $(METAL_CHECKS_BUILD)
	@$(SPARE_CHECK) --used $(METAL_LIST) --def $(METAL_BASE_DEF) > $(METAL_CHECKS_BUILD)/spare_used_bad.log 2>&1; \
	    status=$$?; grep -A2 '^FAIL used' $(METAL_CHECKS_BUILD)/spare_used_bad.log; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL used: [0-9]* spares in use' $(METAL_CHECKS_BUILD)/spare_used_bad.log; then \
	        echo "metal-check-spare-check-bad PASS: the spares of the change list were found unused"; \
	    else \
	        tail -3 $(METAL_CHECKS_BUILD)/spare_used_bad.log; echo "metal-check-spare-check-bad FAIL: exit $$status"; exit 1; fi

# Sign-off of the changed layout, with a configuration of the fix's own that freezes the base
# ([frozen] start on METAL_BASE_DEF) and holds its goals on cells and rerouted nets
METAL_CONFIG ?=

metal-signoff-run:
	@test -n "$(METAL_CONFIG)" || { echo "metal-signoff-run FAIL: no METAL_CONFIG given"; exit 1; }
	$(MAKE) --no-print-directory metal
	signoff run $(METAL_CONFIG) $(SIGNOFF_ARGS)

# Hand-off and picture of the changed layout
METAL_LAYOUT_PNG ?= $(METAL_BUILD)/layout.png

.PHONY: metal-handoff metal-handoff-check metal-layout-image
metal-handoff: metal
	$(METAL_MAKE) handoff HANDOFF=$(METAL_BUILD)/handoff HANDOFF_SPARE_ARGS="--used $(METAL_LIST)"

metal-handoff-check: metal-parameters
	$(METAL_MAKE) handoff-check HANDOFF=$(METAL_BUILD)/handoff HANDOFF_CHECK=$(METAL_CHECKS_BUILD)/handoff

metal-layout-image: metal-parameters
	$(METAL_MAKE) layout-image LAYOUT_PNG=$(METAL_LAYOUT_PNG)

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
    METAL_BASE_DEF=$(METAL_BASE_DEF) FINAL_STAGE=12_metal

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
$(FLOW_BUILD)/12_metal.inputs: $(METAL_BASE_DEF) $(FLOW_BUILD)/11_route.def scripts/def_splice.py flow/metal_final.tcl \
    flow/eco_common.tcl $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB)
$(FLOW_BUILD)/12_metal.odb: FLOW_STEP = metal
$(FLOW_BUILD)/12_metal.odb: $(FLOW_BUILD)/12_metal.inputs
	$(PYTHON) scripts/def_splice.py --base $(METAL_BASE_DEF) --routed $(FLOW_BUILD)/11_route.def \
	    --nets $(FLOW_BUILD)/10_rewire.nets --out $(FLOW_BUILD)/12_metal_spliced.def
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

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

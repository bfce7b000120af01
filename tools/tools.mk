# Tool commands and the recipes that call them. The Makefile names only these variables.

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# Synthesis: $(1) output folder, $(2) netlist
define synthesize
	env SYNTH_THREADS=$(FLOW_THREADS) SYNTH_OUT_DIR=$(1) SYNTH_NETLIST=$(2) SYNTH_TOP=$(TOP) \
	    SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	    $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# Layout stage: $(1) stage script, $(2) log
define layout_stage
	env FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(VIEWS) FLOW_SDC=$(FLOW_SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	    FLOW_NETLIST=$(NETLIST) FLOW_STEP=$(FLOW_STEP) \
	    $(LAYPNR) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# Report on a saved stage in one mode, from that mode's SDC alone: $(1) script, $(2) stage, $(3) mode
define layout_report
	env FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEWS=$(VIEWS) FLOW_SDC=$(MODE_SDC_$(3)) FLOW_NETLIST=$(NETLIST) \
	    FLOW_REPORT_STAGE=$(2) FLOW_REPORT_MODE=$(3) \
	    $(LAYPNR) -exit $(1) > $(FLOW_BUILD)/$(2)_$(basename $(notdir $(1)))_$(3).log 2>&1 \
	    || (tail -30 $(FLOW_BUILD)/$(2)_$(basename $(notdir $(1)))_$(3).log; false)
endef

# Script on files outside the flow's databases, with its inputs in the environment: $(1) script, $(2) log
view_session = timeout 900 $(LAYPNR) -exit $(1) > $(2) 2>&1

# Layout stage in another build folder, from a database that a stage of the main flow saved:
# $(1) stage script, $(2) build folder, $(3) log
define layout_stage_in
	env FLOW_BUILD=$(2) FLOW_VIEWS=$(2)/views FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_STEP=$(FLOW_STEP) \
	    $(LAYPNR) -exit $(1) > $(3) 2>&1 || (tail -30 $(3); false)
endef

# Equivalence of the synthesized and stitched netlists with the RTL (eqcheck)

EQCHECK ?= eqcheck
EQUIV_BUILD := $(CHECKS_BUILD)/equiv
EQUIV_THREADS := 3
EQUIV_WALL_S := 1800
EQUIV_CLOCKS := clk_dsp clk_sym clk_ring scan_clk
EQUIV_LIBS := $(SC_LIB_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM)_ss_100C_1v60.lib
EQUIV_CI_DB := $(FLOW_BUILD)/3_global.odb

.PHONY: equiv-ci equiv-synth equiv-ci-bad

# Reference and stages
# The stitched chains end on scan_out, which the RTL ties low, so that port is left out on both sides.
$(EQUIV_BUILD)/in/ref.v: $(RTL_FILES) $(SRAM_VIEWS)
	@mkdir -p $(dir $@)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/in/findings.txt $(foreach define,$(RTL_DEFINES),-D $(define)) -o $@ $(RTL_FILES) > $(EQUIV_BUILD)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/ref.log; exit 1; }

$(EQUIV_BUILD)/in/stages/hints.lec: $(NETLIST) tools/equiv_stages.tcl
	@mkdir -p $(EQUIV_BUILD)/synth
	rm -rf $(EQUIV_BUILD)/in/stages
	env SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_OUT_DIR=$(EQUIV_BUILD)/synth SYNTH_NETLIST=$(EQUIV_BUILD)/synth/$(TOP).v \
	    SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	    SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_STAGES=$(abspath $(EQUIV_BUILD)/in/stages) \
	    $(GATESYN) tools/equiv_stages.tcl > $(EQUIV_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/synth/synth.log; exit 1; }
	@cmp -s $(EQUIV_BUILD)/synth/$(TOP).v $(NETLIST) \
	    || echo "note: the hints come from a netlist that differs from $(NETLIST)"

# Netlists under test, scan_out taken off
$(EQUIV_BUILD)/ci/in/net.v: $(EQUIV_CI_DB) scripts/checks/write_netlist.tcl scripts/checks/drop_port.py
	@mkdir -p $(dir $@)
	env CHECK_DB=$(EQUIV_CI_DB) CHECK_NETLIST=$(EQUIV_BUILD)/ci/in/stitched.v \
	    $(LAYPNR) -exit scripts/checks/write_netlist.tcl > $(EQUIV_BUILD)/ci/write_netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/ci/write_netlist.log; exit 1; }
	$(PYTHON) scripts/checks/drop_port.py --top $(TOP) --port scan_out $(EQUIV_BUILD)/ci/in/stitched.v $@

$(EQUIV_BUILD)/synth_net/in/net.v: $(NETLIST) scripts/checks/drop_port.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/drop_port.py --top $(TOP) --port scan_out $(NETLIST) $@

$(EQUIV_BUILD)/bad/in/net.v: $(EQUIV_BUILD)/ci/in/net.v tests/cases/equiv_swap_outputs.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/cases/equiv_swap_outputs.py $< $@

# The flow's content stamp holds the hashes of the RTL that the netlist was synthesized from. A make call
# that keeps the layout stages (-o) can leave them behind the RTL, and the check then fails at once.
define equiv_fresh
	@lines=$$(for file in $(RTL_FILES); do grep "  $$file$$" $(FLOW_BUILD)/synth.inputs; done); \
	    if [ $$(echo "$$lines" | grep -c .) -ne $(words $(RTL_FILES)) ] \
	        || ! echo "$$lines" | sha256sum --check --quiet > /dev/null 2>&1; then \
	        echo "$(1) FAIL: $(NETLIST) was synthesized from other RTL than $(dir $(firstword $(RTL_FILES))) holds"; exit 1; \
	    fi
endef

# Job and run: $(1) run folder, $(2) expected exit code, $(3) name of the check
# eqcheck refuses paths through the build link and inputs in its working folder, so each run works in the
# real folder with its inputs one level below. With four clocks control_rule is off, so glitches and
# crossings are left to sign-off. A proof only counts if the cells it dropped are the netlist's cells
# without pins (taps), since a cell missing from the libraries would be dropped as well.
define equiv_run
	@mkdir -p $(1)/in
	@rm -rf $(1)/in/ref.v $(1)/in/ref.v.boxes $(1)/in/stages $(1)/report.json $(1)/eqcheck.log
	@cp $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/ref.v.boxes $(1)/in/
	@cp -r $(EQUIV_BUILD)/in/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)]" | sed 's/,]$$/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(foreach clock,$(EQUIV_CLOCKS),'$(clock)',)]" | sed 's/,]$$/]/'; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@cd $(1) && cd "$$(pwd -P)" && start=$$(date +%s); \
	    $(EQCHECK) --config job.yaml > run.out 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -o 'Verdict: .*' run.out | tail -1 > verdict.txt; \
	    verdict=$$(cut -c1-120 verdict.txt); \
	    dropped=$$(sed -n 's/.*instances dropped: \([0-9]*\) in the golden, \([0-9]*\) in the candidate.*/\1 \2/p' verdict.txt); \
	    dropped=$${dropped:-0 0}; \
	    physical=$$(grep -c '^ *sky130_fd_sc_hd__[a-z0-9_]* [^ ]* *();' in/net.v); \
	    if [ $(2) -eq 0 ] && [ "$$dropped" != "0 $$physical" ]; then \
	        echo "dropped instances (golden, netlist): '$$dropped', cells without pins in the netlist: $$physical"; status=99; \
	    fi; \
	    if [ $$status -eq $(2) ] && [ -n "$$verdict" ]; then \
	        echo "$(3) PASS: exit $$status in $$seconds s, $$verdict"; \
	    else \
	        tail -5 run.out; echo "$(3) FAIL: exit $$status (expected $(2)) in $$seconds s, $$verdict"; exit 1; \
	    fi
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a crash.
equiv-ci: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/stages/hints.lec $(EQUIV_BUILD)/ci/in/net.v
	$(call equiv_fresh,equiv-ci)
	$(call equiv_run,$(EQUIV_BUILD)/ci,0,equiv-ci)

equiv-synth: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/stages/hints.lec $(EQUIV_BUILD)/synth_net/in/net.v
	$(call equiv_fresh,equiv-synth)
	$(call equiv_run,$(EQUIV_BUILD)/synth_net,0,equiv-synth)

# Two output bits swapped in the stitched netlist must be found as a difference (exit 1).
equiv-ci-bad: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/stages/hints.lec $(EQUIV_BUILD)/bad/in/net.v
	$(call equiv_fresh,equiv-ci-bad)
	$(call equiv_run,$(EQUIV_BUILD)/bad,1,equiv-ci-bad)

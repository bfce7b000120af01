# Four-state reset check of the RTL (poppy)

POPPY ?= poppy
XCHECK_BUILD := $(CHECKS_BUILD)/xcheck
XCHECK_TOP := murter_rft_xcheck_tb
XCHECK_BENCH := tb/murter_rft_xcheck_tb.sv
XCHECK_SEED := 1
XCHECK_THREADS := 3
XCHECK_TIMEOUT_S := 600
XCHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v
XCHECK_SRAM_COPY := $(XCHECK_BUILD)/$(SRAM).v
XCHECK_BAD_PATCHES := $(sort $(wildcard tests/cases/xcheck_*.patch))

.PHONY: xcheck xcheck-bad

# The kit model prints every access unless VERBOSE is 0, so the check runs a quiet copy
$(XCHECK_SRAM_COPY): $(XCHECK_SRAM_MODEL)
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Run: $(1) RTL files, $(2) log
# The kit's cell models give the clock muxes and clock gates their four-state behaviour.
define xcheck_run
	timeout $(XCHECK_TIMEOUT_S) $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads $(XCHECK_THREADS) \
	    --top $(XCHECK_TOP) --seed $(XCHECK_SEED) \
	    -v $(XCHECK_CELL_MODELS)/primitives.v -v $(XCHECK_CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(XCHECK_SRAM_COPY) $(SIM_DEFINES) $(1) $(XCHECK_BENCH) > $(2) 2>&1
endef

xcheck: $(XCHECK_SRAM_COPY) $(RTL_FILES) $(XCHECK_BENCH)
	@$(call xcheck_run,$(RTL_FILES),$(XCHECK_BUILD)/xcheck.log); status=$$?; \
	    last=$$(grep '^XCHECK ' $(XCHECK_BUILD)/xcheck.log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "XCHECK PASS" ]; then \
	        grep '^writeback' $(XCHECK_BUILD)/xcheck.log; \
	        echo "xcheck PASS: every output known once the resets have acted"; \
	    else \
	        grep -m 10 -i 'error' $(XCHECK_BUILD)/xcheck.log; \
	        echo "xcheck FAIL: exit $$status, $${last:-no result line}"; exit 1; \
	    fi

# Each patch leaves one output flop of a copy of the RTL without its reset, and the run must report
# unknown outputs.
xcheck-bad: $(XCHECK_SRAM_COPY) $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_BAD_PATCHES)
	@test -n "$(XCHECK_BAD_PATCHES)" || { echo "xcheck-bad FAIL: no patch in tests/cases"; exit 1; }
	@for patch_file in $(XCHECK_BAD_PATCHES); do \
	    case_name=$$(basename $$patch_file .patch); \
	    rtl_copy=$(XCHECK_BUILD)/$$case_name; \
	    rm -rf $$rtl_copy; mkdir -p $$rtl_copy; cp $(RTL_FILES) $$rtl_copy/; \
	    patch -s -p1 -d $$rtl_copy < $$patch_file || { echo "xcheck-bad FAIL: $$patch_file does not apply"; exit 1; }; \
	    log=$(XCHECK_BUILD)/$$case_name.log; \
	    $(call xcheck_run,$(addprefix $$rtl_copy/,$(notdir $(RTL_FILES))),$$log); status=$$?; \
	    last=$$(grep '^XCHECK ' $$log | tail -1); \
	    first=$$(grep -m 1 'unknown .* output' $$log); \
	    if [ $$status -eq 1 ] && [ -n "$$first" ] && echo "$$last" | grep -q '^XCHECK FAIL'; then \
	        echo "xcheck-bad PASS: $$case_name found, $$last"; echo "  $$first"; \
	    else \
	        tail -5 $$log; echo "xcheck-bad FAIL: $$case_name not found, exit $$status, $${last:-no result line}"; exit 1; \
	    fi; \
	done

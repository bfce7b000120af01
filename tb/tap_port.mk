# Tap SRAM port check: the bench's builds bind tb/rft_tap_port_check.sv, and a copy of the RTL whose
# update reads the word that it writes must trip it. Needs the variables of tb/bench.mk.

TAP_PORT_BAD_BUILD := $(BENCH_BUILD)/tap_port_bad

.PHONY: tap-port-check-bad

tap-port-check-bad: $(BENCH_SRAM_COPY) $(RTL_FILES) $(BENCH_FILES) tests/cases/tap_port_same_word.patch
	@rm -rf $(TAP_PORT_BAD_BUILD); mkdir -p $(TAP_PORT_BAD_BUILD)/rtl $(TAP_PORT_BAD_BUILD)/obj
	@cp $(RTL_FILES) $(TAP_PORT_BAD_BUILD)/rtl/
	@patch -s -p1 -d $(TAP_PORT_BAD_BUILD)/rtl < tests/cases/tap_port_same_word.patch \
	    || { echo "tap-port-check-bad FAIL: the patch does not apply"; exit 1; }
	@$(call bench_compile,$(TAP_PORT_BAD_BUILD),$(addprefix $(TAP_PORT_BAD_BUILD)/rtl/,$(notdir $(RTL_FILES))))
	@$(TAP_PORT_BAD_BUILD)/obj/V$(BENCH_TOP) +test=next_step +period_ns=$(BENCH_PERIOD_NS) \
	    > $(TAP_PORT_BAD_BUILD)/run.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'TAP PORT: port 1 reads word' $(TAP_PORT_BAD_BUILD)/run.log; then \
	        echo "tap-port-check-bad PASS: $$(grep -m 1 -o 'TAP PORT: port 1 reads word.*' $(TAP_PORT_BAD_BUILD)/run.log)"; \
	    else \
	        tail -3 $(TAP_PORT_BAD_BUILD)/run.log; \
	        echo "tap-port-check-bad FAIL: the copy that reads the word it writes was not caught (exit $$status)"; exit 1; \
	    fi

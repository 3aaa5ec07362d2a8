# Unit tests of the clock and reset controllers
.PHONY: occ_select occ_select_bad reset_reopen reset_reopen_bad

# The clock controller's multiplexer passes scan_clk alone under the shift select, also while the
# capture window is open (mutant 5)
occ_select:
	python3 tests/occ_select.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/occ_select

# Show that the test fails when the shift select's inverter sees 0
occ_select_bad:
	@mkdir -p $(RTL_TEST_DIR)/occ_select_bad
	@if python3 tests/occ_select.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/occ_select_bad \
	     --edit tests/cases/occ_select_stuck.sed > $(RTL_TEST_DIR)/occ_select_bad/occ_select_bad.log 2>&1; then \
	  echo "The shift multiplexer test passed RTL with a deliberate fault"; exit 1; \
	fi
	@grep -E "^early_two_at_6 +2 +6 +- +- +2 .* FAIL$$" $(RTL_TEST_DIR)/occ_select_bad/occ_select_bad.log
	@grep -E "^multiplexer: .* under the shift select 7 of [0-9]+ off scan_clk" \
	  $(RTL_TEST_DIR)/occ_select_bad/occ_select_bad.log
	@echo "The shift multiplexer test fails on tests/cases/occ_select_stuck.sed, as it should"

# A clk_smp reset asserted again soon after its release waits for clk_dec's answer to it, not the
# one left from the reset before (mutant 25)
reset_reopen:
	python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/reset_reopen

# Show that the test fails when every reader of reopening sees 0
reset_reopen_bad:
	@mkdir -p $(RTL_TEST_DIR)/reset_reopen_bad
	@if python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/reset_reopen_bad \
	     --edit tests/cases/reset_reopen_stuck.sed > $(RTL_TEST_DIR)/reset_reopen_bad/reset_reopen_bad.log 2>&1; then \
	  echo "The reopening test passed RTL with a deliberate fault"; exit 1; \
	fi
	@grep -E "^gap_2 +[0-9]+ +6 .* FAIL$$" $(RTL_TEST_DIR)/reset_reopen_bad/reset_reopen_bad.log
	@grep -E "^gap_2: smp_reset rose [0-9]+ edges after the fall, before the earliest answer" \
	  $(RTL_TEST_DIR)/reset_reopen_bad/reset_reopen_bad.log
	@echo "The reopening test fails on tests/cases/reset_reopen_stuck.sed, as it should"

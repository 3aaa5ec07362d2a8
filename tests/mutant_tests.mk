# Unit tests of the clock and reset controllers
.PHONY: occ_select occ_select_bad reset_reopen reset_reopen_bad reset_reopen_dec_short_gap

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

# A clk_smp reset waits for clk_dec's answer to this assertion, not the one left from the assertion
# before (mutant 25), and rises within the bound of doc/spec.rst at every clock phase of both grades
reset_reopen:
	python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/reset_reopen

# Show that the test fails when every reader of reopening sees 0, and when closed answers a quick
# reassertion one clk_dec cycle late
REOPEN_BAD_DIR = $(RTL_TEST_DIR)/reset_reopen_bad
reset_reopen_bad:
	@mkdir -p $(REOPEN_BAD_DIR)
	@if python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(REOPEN_BAD_DIR)/stuck \
	     --edit tests/cases/reset_reopen_stuck.sed > $(REOPEN_BAD_DIR)/stuck.log 2>&1; then \
	  echo "The reopening test passed RTL with reopening stuck at 0"; exit 1; \
	fi
	@grep -E "^gap_2 +14 +5 +5 .* [0-9]+ FAIL$$" $(REOPEN_BAD_DIR)/stuck.log
	@grep -m 1 -E "^gap_2, clk_smp 0.941176 ns, .*: smp_reset rose on clk_smp edge 4 after the fall, before the earliest answer on edge [0-9]+$$" \
	  $(REOPEN_BAD_DIR)/stuck.log
	@echo "The reopening test fails on tests/cases/reset_reopen_stuck.sed, as it should"
	@if python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(REOPEN_BAD_DIR)/late \
	     --edit tests/cases/reset_reopen_late_answer.sed > $(REOPEN_BAD_DIR)/late.log 2>&1; then \
	  echo "The reopening test passed RTL whose answer comes one clk_dec cycle late"; exit 1; \
	fi
	@grep -E "^gap_1 +(15|17) .* [0-9]+ FAIL$$" $(REOPEN_BAD_DIR)/late.log
	@grep -m 1 -E "^gap_1, clk_smp 0.941176 ns, .*: the clk_smp registers are reset on clk_smp edge 1[6-9] after the fall, above the bound of 15$$" \
	  $(REOPEN_BAD_DIR)/late.log
	@grep -m 1 -E "^gap_1, clk_smp 0.888889 ns, .*: the clk_smp registers are reset on clk_smp edge 1[89] after the fall, above the bound of 17$$" \
	  $(REOPEN_BAD_DIR)/late.log
	@echo "The reopening test fails on tests/cases/reset_reopen_late_answer.sed, as it should"

# rst_smp_n asserted again 1 to 5 clk_smp cycles after its release while rst_dec_n is asserted, or
# falls shortly before or after it. This fails on the released RTL, where smp_reset rises on the
# answer to the assertion before and falls again.
reset_reopen_dec_short_gap:
	python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/reset_reopen_dec_short_gap \
	  --rounds tests/cases/reset_reopen_dec_short_gap.txt

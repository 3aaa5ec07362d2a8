# Unit tests of the clock and reset controllers
.PHONY: occ_select occ_select_bad reset_reopen reset_reopen_bad reset_reopen_dec_short_gap rtl_unknowns rtl_unknowns_bad

# Release whose reset controller the reset tests judge: empty for releases 1.0 to 1.3, which share
# one, or 1.4
RESET_RELEASE ?=
REOPEN = python3 tests/reset_reopen.py --rtl $(RTL_FILES) --models $(RTL_MODELS) $(if $(RESET_RELEASE),--release $(RESET_RELEASE))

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
	$(REOPEN) --out $(RTL_TEST_DIR)/reset_reopen

# Show that the test fails when every reader of reopening sees 0, and when closed answers a quick
# reassertion one clk_dec cycle late. Release 1.4 has its own cases for these, since its controller
# reads differently, and must also fail with the controller of 1.0 to 1.3 and when clk_dec never sees
# reopening (mutant 12 of its sign-off, which its testbench does not catch).
REOPEN_BAD_DIR = $(RTL_TEST_DIR)/reset_reopen_bad
ifeq ($(RESET_RELEASE),1.4)
REOPEN_STUCK = tests/cases/reset_reopen_stuck_1_4.sed
REOPEN_LATE = tests/cases/reset_reopen_late_answer_1_4.sed
else
REOPEN_STUCK = tests/cases/reset_reopen_stuck.sed
REOPEN_LATE = tests/cases/reset_reopen_late_answer.sed
endif
reset_reopen_bad:
	@mkdir -p $(REOPEN_BAD_DIR)
	@if $(REOPEN) --out $(REOPEN_BAD_DIR)/stuck --edit $(REOPEN_STUCK) > $(REOPEN_BAD_DIR)/stuck.log 2>&1; then \
	  echo "The reopening test passed RTL with reopening stuck at 0"; exit 1; \
	fi
	@grep -E "^gap_2 +14 +5 +5 .* [0-9]+ FAIL$$" $(REOPEN_BAD_DIR)/stuck.log
	@grep -m 1 -E "^gap_2, clk_smp 0.941176 ns, .*: smp_reset rose on clk_smp edge 4 after the fall, before the earliest answer on edge [0-9]+$$" \
	  $(REOPEN_BAD_DIR)/stuck.log
	@echo "The reopening test fails on $(REOPEN_STUCK), as it should"
	@if $(REOPEN) --out $(REOPEN_BAD_DIR)/late --edit $(REOPEN_LATE) > $(REOPEN_BAD_DIR)/late.log 2>&1; then \
	  echo "The reopening test passed RTL whose answer comes one clk_dec cycle late"; exit 1; \
	fi
	@grep -E "^gap_1 +(15|17) .* [0-9]+ FAIL$$" $(REOPEN_BAD_DIR)/late.log
	@grep -m 1 -E "^gap_1, clk_smp 0.941176 ns, .*: the clk_smp registers are reset on clk_smp edge 1[6-9] after the fall, above the bound of 15$$" \
	  $(REOPEN_BAD_DIR)/late.log
	@grep -m 1 -E "^gap_1, clk_smp 0.888889 ns, .*: the clk_smp registers are reset on clk_smp edge 1[89] after the fall, above the bound of 17$$" \
	  $(REOPEN_BAD_DIR)/late.log
	@echo "The reopening test fails on $(REOPEN_LATE), as it should"
ifeq ($(RESET_RELEASE),1.4)
	@if $(REOPEN) --out $(REOPEN_BAD_DIR)/unfixed --edit tests/cases/reset_reopen_unfixed.sed > $(REOPEN_BAD_DIR)/unfixed.log 2>&1; then \
	  echo "The reopening test passed the reset controller of releases 1.0 to 1.3"; exit 1; \
	fi
	@grep -E "^dec_held_gap_1 +15 .* [0-9]+ FAIL$$" $(REOPEN_BAD_DIR)/unfixed.log
	@grep -m 1 -E "^dec_held_gap_1, clk_smp 0.941176 ns, .*: smp_reset rose 2 times, first on edge 4 and last on edge [0-9]+$$" \
	  $(REOPEN_BAD_DIR)/unfixed.log
	@grep -m 1 -E "^dec_held_gap_1, clk_smp 0.941176 ns, .*: smp_reset rose on clk_smp edge 4 after the fall, before closed's answer crossed on edge [0-9]+$$" \
	  $(REOPEN_BAD_DIR)/unfixed.log
	@echo "The reopening test fails on tests/cases/reset_reopen_unfixed.sed, as it should"
	@if $(REOPEN) --out $(REOPEN_BAD_DIR)/seen_stuck --edit tests/cases/reset_reopening_seen_stuck.sed > $(REOPEN_BAD_DIR)/seen_stuck.log 2>&1; then \
	  echo "The reopening test passed RTL whose clk_dec side never sees reopening"; exit 1; \
	fi
	@grep -m 1 -E "^gap_1, clk_smp 0.941176 ns, .*: closed gave no answer to this fall$$" $(REOPEN_BAD_DIR)/seen_stuck.log
	@grep -m 1 -E "^gap_1, clk_smp 0.941176 ns, .*: the clk_smp registers are reset on clk_smp edge 1[6-9] after the fall, above the bound of 15$$" \
	  $(REOPEN_BAD_DIR)/seen_stuck.log
	@echo "The reopening test fails on tests/cases/reset_reopening_seen_stuck.sed, as it should"
endif

# rst_smp_n asserted again 1 to 5 clk_smp cycles after its release while rst_dec_n is asserted, or
# falls shortly before or after it. This fails on releases 1.0 to 1.3, where smp_reset rises on the
# answer to the assertion before and falls again, and passes on 1.4.
reset_reopen_dec_short_gap:
	$(REOPEN) --out $(RTL_TEST_DIR)/reset_reopen_dec_short_gap --rounds tests/cases/reset_reopen_dec_short_gap.txt

# The whole block's RTL from X, at the clk_smp period of 1.0 and of the 1.125 GHz grade, with both
# resets asserted at time 0 and with rst_dec_n falling after clk_smp edge 20. No control output may
# be unknown after the resets and a sector of traffic.
UNKNOWNS_PERIODS = 0.941176 0.888889
UNKNOWNS_DEC_EDGES = 0 20
UNKNOWNS = python3 tests/netlist_unknowns.py --rtl $(RTL_FILES) --models $(RTL_MODELS)
rtl_unknowns:
	@for edge in $(UNKNOWNS_DEC_EDGES); do \
	  for period in $(UNKNOWNS_PERIODS); do \
	    run="$(UNKNOWNS) --smp-period $$period --dec-fall-edge $$edge --out $(RTL_TEST_DIR)/unknowns/$${period}_$$edge"; \
	    echo "$$run"; \
	    $$run || exit 1; \
	  done; \
	done

# Show that the test fails when the reset controller can't settle from X. In 1.4 that is when the
# count no longer ends reopening, or counts only while both resets are seen and rst_dec_n falls late.
# In 1.0 to 1.3 it is when rst_dec_n seen in clk_smp no longer raises closing.
ifeq ($(RESET_RELEASE),1.4)
UNKNOWNS_CASES = tests/cases/reset_count_removed.sed:0 tests/cases/reset_count_both.sed:20
else
UNKNOWNS_CASES = tests/cases/reset_closing_unforced.sed:0
endif
UNKNOWNS_SYMPTOM ?= ^unknown outputs: .*eqw_valid
UNKNOWNS_BAD_DIR = $(RTL_TEST_DIR)/unknowns_bad
rtl_unknowns_bad:
	@mkdir -p $(UNKNOWNS_BAD_DIR)
	@for entry in $(UNKNOWNS_CASES); do \
	  edit=$${entry%%:*}; edge=$${entry#*:}; name=$$(basename $$edit .sed); \
	  for period in $(UNKNOWNS_PERIODS); do \
	    out=$(UNKNOWNS_BAD_DIR)/$${name}_$$period; \
	    if $(UNKNOWNS) --smp-period $$period --dec-fall-edge $$edge --out $$out --edit $$edit > $$out.log 2>&1; then \
	      echo "The unknown-output test passed RTL with $$edit at clk_smp $$period ns"; exit 1; \
	    fi; \
	    grep -E "$(UNKNOWNS_SYMPTOM)" $$out.log || exit 1; \
	  done; \
	  echo "The unknown-output test fails on $$edit at both periods, as it should"; \
	done

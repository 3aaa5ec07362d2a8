# Release 1.8 held-back sector starts: runs of the testbench on the patched sources

BACKLOG_BENCH = python3 tests/eco_bench.py --design eco/backlog/design.json --src $(BACKLOG_SOURCES)

# One run of the bench, by its name and seed
BACKLOG_TEST ?= pairing
BACKLOG_SEED ?= 6
.PHONY: backlog_run
backlog_run: $(BACKLOG_SOURCES)/applied
	$(BACKLOG_BENCH) --out $(BACKLOG_BUILD)/run_$(BACKLOG_TEST)_$(BACKLOG_SEED) \
	  --plusargs "+test=$(BACKLOG_TEST) +seed=$(BACKLOG_SEED)"

# The layout of release 1.8, built as 1.7's from its own synthesis
BACKLOG_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(BACKLOG_FLOW_BUILD) DESIGN_JSON=$(BACKLOG_DESIGN_JSON)
BACKLOG_SIGNOFF_OUT ?= build/signoff/tae_1_8
.PHONY: backlog_layout backlog_drop
backlog_layout: backlog_sources
	$(BACKLOG_MAKE) finish

# The drop of release 1.8 at the two shifted bump offsets
backlog_drop:
	$(MAKE) --no-print-directory bump_drop DROP_CONFIG=signoff/tae_1_8.toml DROP_OUT=$(BACKLOG_SIGNOFF_OUT)

# The twelve runs of the bench that sign-off makes, on the patched sources, then each failing case
# in BACKLOG_BENCH_CASES on an edited copy, which must fail its run as listed
BACKLOG_BENCH_CASES := tests/cases/backlog_tb_cases.txt
.PHONY: backlog_bench_bad
backlog_bench_bad: $(BACKLOG_SOURCES)/applied $(BACKLOG_BENCH_CASES)
	@rm -rf $(BACKLOG_BUILD)/bad && mkdir -p $(BACKLOG_BUILD)/bad
	@python3 -c 'import json; print("\n".join(json.load(open("$(BACKLOG_DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BACKLOG_BUILD)/bad/runs.txt
	@[ $$(wc -l < $(BACKLOG_BUILD)/bad/runs.txt) -ge 12 ] || { echo "$(BACKLOG_DESIGN_JSON) names fewer than 12 runs"; exit 1; }
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BACKLOG_BUILD)/bad/unedited_$$run.log; \
	  $(BACKLOG_BENCH) --out $(BACKLOG_BUILD)/bad/unedited_$$run --plusargs "$$plusargs" > $$log 2>&1 || \
	    { tail -n 12 $$log; echo "$$plusargs fails on the patched sources"; exit 1; }; \
	  echo "$$plusargs on the patched sources: PASS"; \
	done < $(BACKLOG_BUILD)/bad/runs.txt
	@wrong=0; total=0; \
	while read -r name test seed pattern; do \
	  [[ -z "$$name" || "$$name" == \#* ]] && continue; \
	  total=$$((total + 1)); log=$(BACKLOG_BUILD)/bad/$$name.log; \
	  if [ ! -f tests/cases/$$name.sed ]; then \
	    echo "$$name: no tests/cases/$$name.sed"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  if $(BACKLOG_BENCH) --out $(BACKLOG_BUILD)/bad/$$name --edit tests/cases/$$name.sed \
	       --plusargs "+test=$$test +seed=$$seed" > $$log 2>&1; then \
	    echo "$$name: the $$test run passed"; wrong=$$((wrong + 1)); \
	  elif ! grep -qE "$$pattern" $$log $(BACKLOG_BUILD)/bad/$$name/*.log; then \
	    echo "$$name: the $$test run failed, but without \"$$pattern\""; tail -n 5 $$log; wrong=$$((wrong + 1)); \
	  else \
	    echo "$$name: the $$test run fails: $$(grep -h -m 1 -oE "$$pattern.*" $$log $(BACKLOG_BUILD)/bad/$$name/*.log | head -n 1 | cut -c 1-100)"; \
	  fi; \
	done < $(BACKLOG_BENCH_CASES); \
	[ $$total -gt 0 ] || { echo "$(BACKLOG_BENCH_CASES) lists no case"; exit 1; }; \
	[ $$wrong = 0 ] || { echo "$$wrong of $$total failing cases were not caught as listed"; exit 1; }; \
	echo "All $$total failing cases in $(BACKLOG_BENCH_CASES) fail their runs, as they should"

# The routed 1.8 with the registers of its sector numbering and its spare cells, for its record
BACKLOG_PICTURE_CELLS = u_history/sector_count* u_history/gate_before* u_history/word_count* u_link_rx/known* \
  u_link_rx/lost* u_link_rx/last_number* u_link_rx/behind* u_link_rx/clear_before* u_link_rx/stale_*
.PHONY: backlog_picture
backlog_picture: $(BACKLOG_FLOW_BUILD)/results/final.def flow/spare_picture.tcl
	@mkdir -p $(BACKLOG_FLOW_BUILD)/reports
	PICTURE_FIX="$(BACKLOG_PICTURE_CELLS)" PICTURE_DEF=$(BACKLOG_FLOW_BUILD)/results/final.def PICTURE_SVG=$(BACKLOG_FLOW_BUILD)/reports/spares.svg \
	  $(OPENROAD) -no_init -no_splash -exit flow/spare_picture.tcl
	convert $(BACKLOG_FLOW_BUILD)/reports/spares.svg -resize 400x -colors 64 PNG8:runs/images/backlog-1.8.png

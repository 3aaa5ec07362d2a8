# Release 1.7 sector numbering: runs of the testbench on the patched sources

PAIRING_BENCH = python3 tests/eco_bench.py --design eco/pairing/design.json --src $(PAIRING_SOURCES)

# One run of the bench, by its name and seed
PAIRING_TEST ?= pairing
PAIRING_SEED ?= 6
.PHONY: pairing_run
pairing_run: $(PAIRING_SOURCES)/applied
	$(PAIRING_BENCH) --out $(PAIRING_BUILD)/run_$(PAIRING_TEST)_$(PAIRING_SEED) \
	  --plusargs "+test=$(PAIRING_TEST) +seed=$(PAIRING_SEED)"

# The layout of release 1.7, built as 1.5's from its own synthesis
PAIRING_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(PAIRING_FLOW_BUILD) DESIGN_JSON=$(PAIRING_DESIGN_JSON)
PAIRING_SIGNOFF_OUT ?= build/signoff/tae_1_7
.PHONY: pairing_layout pairing_drop
pairing_layout: pairing_sources
	$(PAIRING_MAKE) finish

# The drop of release 1.7 at the two shifted bump offsets
pairing_drop:
	$(MAKE) --no-print-directory compact_drop DROP_CONFIG=signoff/tae_1_7.toml DROP_OUT=$(PAIRING_SIGNOFF_OUT)

# The twelve runs of the bench that sign-off makes, on the patched sources, then each failing case
# in PAIRING_BENCH_CASES on an edited copy, which must fail its run as listed
PAIRING_BENCH_CASES := tests/cases/pairing_tb_cases.txt
.PHONY: pairing_bench_bad
pairing_bench_bad: $(PAIRING_SOURCES)/applied $(PAIRING_BENCH_CASES)
	@rm -rf $(PAIRING_BUILD)/bad && mkdir -p $(PAIRING_BUILD)/bad
	@python3 -c 'import json; print("\n".join(json.load(open("$(PAIRING_DESIGN_JSON)"))["bench"]["plusargs"]))' > $(PAIRING_BUILD)/bad/runs.txt
	@[ $$(wc -l < $(PAIRING_BUILD)/bad/runs.txt) -ge 12 ] || { echo "$(PAIRING_DESIGN_JSON) names fewer than 12 runs"; exit 1; }
	@run=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(PAIRING_BUILD)/bad/unedited_$$run.log; \
	  $(PAIRING_BENCH) --out $(PAIRING_BUILD)/bad/unedited_$$run --plusargs "$$plusargs" > $$log 2>&1 || \
	    { tail -n 12 $$log; echo "$$plusargs fails on the patched sources"; exit 1; }; \
	  echo "$$plusargs on the patched sources: PASS"; \
	done < $(PAIRING_BUILD)/bad/runs.txt
	@wrong=0; total=0; \
	while read -r name test seed pattern; do \
	  [[ -z "$$name" || "$$name" == \#* ]] && continue; \
	  total=$$((total + 1)); log=$(PAIRING_BUILD)/bad/$$name.log; \
	  if [ ! -f tests/cases/$$name.sed ]; then \
	    echo "$$name: no tests/cases/$$name.sed"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  if $(PAIRING_BENCH) --out $(PAIRING_BUILD)/bad/$$name --edit tests/cases/$$name.sed \
	       --plusargs "+test=$$test +seed=$$seed" > $$log 2>&1; then \
	    echo "$$name: the $$test run passed"; wrong=$$((wrong + 1)); \
	  elif ! grep -qE "$$pattern" $$log $(PAIRING_BUILD)/bad/$$name/*.log; then \
	    echo "$$name: the $$test run failed, but without \"$$pattern\""; tail -n 5 $$log; wrong=$$((wrong + 1)); \
	  else \
	    echo "$$name: the $$test run fails: $$(grep -h -m 1 -oE "$$pattern.*" $$log $(PAIRING_BUILD)/bad/$$name/*.log | head -n 1 | cut -c 1-100)"; \
	  fi; \
	done < $(PAIRING_BENCH_CASES); \
	[ $$total -gt 0 ] || { echo "$(PAIRING_BENCH_CASES) lists no case"; exit 1; }; \
	[ $$wrong = 0 ] || { echo "$$wrong of $$total failing cases were not caught as listed"; exit 1; }; \
	echo "All $$total failing cases in $(PAIRING_BENCH_CASES) fail their runs, as they should"

# The routed 1.7 with the registers of its sector numbering and its spare cells, for its record
PAIRING_PICTURE_CELLS = u_history/sector_count* u_history/gate_before* u_history/word_count* u_link_rx/known* \
  u_link_rx/number_offset* u_link_rx/boundary* u_link_rx/stale_*
.PHONY: pairing_picture
pairing_picture: $(PAIRING_FLOW_BUILD)/results/final.def flow/spare_picture.tcl
	@mkdir -p $(PAIRING_FLOW_BUILD)/reports
	PICTURE_FIX="$(PAIRING_PICTURE_CELLS)" PICTURE_DEF=$(PAIRING_FLOW_BUILD)/results/final.def PICTURE_SVG=$(PAIRING_FLOW_BUILD)/reports/spares.svg \
	  $(OPENROAD) -no_init -no_splash -exit flow/spare_picture.tcl
	convert $(PAIRING_FLOW_BUILD)/reports/spares.svg -resize 400x -colors 64 PNG8:runs/images/pairing-1.7.png

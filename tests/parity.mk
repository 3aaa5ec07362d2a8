# Release 1.6 parity error injection: the unit test and the failing cases of the testbench

PARITY_BENCH = python3 tests/eco_bench.py --design $(PARITY_DESIGN_JSON) --src $(PARITY_SOURCES)
PARITY_UNIT = python3 tests/parity_inject.py --src $(PARITY_SOURCES)
PARITY_BENCH_CASES := tests/cases/parity_tb_cases.txt

# The configuration and history units alone, cycle by cycle: which words are stored with bit 50
# inverted, and the reader's count of them
.PHONY: parity_unit parity_bench_bad
parity_unit: $(PARITY_SOURCES)/applied
	$(PARITY_UNIT) --out $(PARITY_BUILD)/parity_unit

# The config run and the unit test on the patched sources, then each failing case in
# $(PARITY_BENCH_CASES) on an edited copy, which must fail its run as listed
parity_bench_bad: $(PARITY_SOURCES)/applied $(PARITY_BENCH_CASES)
	@rm -rf $(PARITY_BUILD)/bad && mkdir -p $(PARITY_BUILD)/bad
	@$(PARITY_BENCH) --out $(PARITY_BUILD)/bad/unedited_config > $(PARITY_BUILD)/bad/unedited_config.log 2>&1 || \
	  { tail -n 12 $(PARITY_BUILD)/bad/unedited_config.log; echo "The config run fails on the patched sources"; exit 1; }
	@echo "config run on the patched sources: PASS ($$(grep -m 1 -oE 'simulated in [0-9.]+ s' $(PARITY_BUILD)/bad/unedited_config.log))"
	@$(PARITY_UNIT) --out $(PARITY_BUILD)/bad/unedited_unit > $(PARITY_BUILD)/bad/unedited_unit.log 2>&1 || \
	  { tail -n 12 $(PARITY_BUILD)/bad/unedited_unit.log; echo "The unit test fails on the patched sources"; exit 1; }
	@echo "unit test on the patched sources: PASS"
	@wrong=0; total=0; \
	while read -r name run pattern; do \
	  [[ -z "$$name" || "$$name" == \#* ]] && continue; \
	  total=$$((total + 1)); log=$(PARITY_BUILD)/bad/$$name.log; \
	  case $$run in \
	    config) check="$(PARITY_BENCH)" ;; \
	    unit) check="$(PARITY_UNIT)" ;; \
	    *) echo "$$name: unknown run $$run"; wrong=$$((wrong + 1)); continue ;; \
	  esac; \
	  if [ ! -f tests/cases/$$name.sed ]; then \
	    echo "$$name: no tests/cases/$$name.sed"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  if $$check --out $(PARITY_BUILD)/bad/$$name --edit tests/cases/$$name.sed > $$log 2>&1; then \
	    echo "$$name: the $$run run passed"; wrong=$$((wrong + 1)); \
	  elif ! grep -qE "$$pattern" $$log $(PARITY_BUILD)/bad/$$name/*.log; then \
	    echo "$$name: the $$run run failed, but without \"$$pattern\""; tail -n 5 $$log; wrong=$$((wrong + 1)); \
	  else \
	    echo "$$name: the $$run run fails: $$(grep -h -m 1 -oE "$$pattern.*" $$log $(PARITY_BUILD)/bad/$$name/*.log | head -n 1 | cut -c 1-100)"; \
	  fi; \
	done < $(PARITY_BENCH_CASES); \
	[ $$total -gt 0 ] || { echo "$(PARITY_BENCH_CASES) lists no case"; exit 1; }; \
	[ $$wrong = 0 ] || { echo "$$wrong of $$total failing cases were not caught as listed"; exit 1; }; \
	echo "All $$total failing cases in $(PARITY_BENCH_CASES) fail their runs, as they should"

# Show that no locked testbench file reads or writes address 0x11, by a search of tb/ and the two
# locked patches for the address in any hexadecimal form. The same search must find the address in
# the 1.6 patch, which uses it.
PARITY_ADDRESS := (8'h|'h|0x)0*11\b
.PHONY: parity_address_unused
parity_address_unused:
	@if grep -rniE "$(PARITY_ADDRESS)" tb/ eco/tb.patch eco/reset/tb.patch; then \
	  echo "The locked testbench uses address 0x11"; exit 1; \
	fi
	@echo "No 0x11 in tb/, eco/tb.patch or eco/reset/tb.patch ($$(find tb -type f | wc -l) files and 2 patches searched)"
	@grep -niE "$(PARITY_ADDRESS)" eco/parity/tb.patch | head -n 1 || \
	  { echo "The search misses 0x11 in eco/parity/tb.patch, so it can't be trusted"; exit 1; }
	@echo "The search finds 0x11 in eco/parity/tb.patch, as it should"

# Show that the decode search fails on a copy of the 1.5 netlist in which the decoder's byte strobe
# reads cfg_header instead of its inverse
.PHONY: parity_decode_bad
parity_decode_bad: $(RESPIN_FLOW_BUILD)/results/final.v eco/parity/decode_search.py
	@mkdir -p $(PARITY_BUILD)/decode_bad
	@sed -f tests/cases/parity_decode_missing.sed $(RESPIN_FLOW_BUILD)/results/final.v > $(PARITY_BUILD)/decode_bad/final.v
	@if cmp -s $(RESPIN_FLOW_BUILD)/results/final.v $(PARITY_BUILD)/decode_bad/final.v; then \
	  echo "tests/cases/parity_decode_missing.sed changed nothing"; exit 1; \
	fi
	@if python3 eco/parity/decode_search.py --netlist $(PARITY_BUILD)/decode_bad/final.v --liberty-dir $(LIB_DIR) \
	     --out $(PARITY_BUILD)/decode_bad/decode.txt > $(PARITY_BUILD)/decode_bad/decode.log 2>&1; then \
	  echo "The decode search passed a netlist with a broken byte strobe"; exit 1; \
	fi
	@grep -h "^FAIL" $(PARITY_BUILD)/decode_bad/decode.log | head -n 2
	@echo "The decode search fails on tests/cases/parity_decode_missing.sed, as it should"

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

# Release 1.7: its layout, whose pins, outline and abstract release 1.8 keeps

PAIRING_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(PAIRING_FLOW_BUILD) DESIGN_JSON=$(PAIRING_DESIGN_JSON)
.PHONY: pairing_layout
pairing_layout: pairing_sources
	$(PAIRING_MAKE) finish

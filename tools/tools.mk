# Tool commands of the flow

THREADS ?= 8

# Synthesis: the script reads its settings from the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_SUMMARY = \[FLOW-040\]

# Layout: each stage script runs in a fresh session
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Equivalence: the reference is written from the RTL, the job by tools/eqcheck_job.tcl
EQ_REFERENCE = gatesyn ref --threads $(THREADS)
EQCHECK = eqcheck

# Messages that stop a stage: constraints that name or do nothing, exceptions lost with their
# cells, an old command name, and endpoints that no constraint or clock reaches
SYNTH_STOP = SDC-002
PNR_STOP = STA-0349|STA-0471|STA-3294|STA-0415|unconstrained endpoints|unclocked register|combinational loops|multiple clocks
stop_on = if grep -E '$(1)' $(2); then echo "$(2): stopped by the messages above"; exit 1; fi

# Equivalence of the placed netlist with the RTL, in two proofs: the RTL against a netlist
# synthesized without inferred clock gates, then that netlist against the placed one. The checker
# finds no relation for inferred gates against the RTL, but reads them as enables where registers
# pair by name. The second synthesis builds its operators as the first did, which keeps the
# second proof short. A spare flip-flop that holds a register takes its name in the proof's copy of
# the netlist, where EQ_NAMES lists them, since the second proof pairs registers by name. The
# checker refuses a path through a link and inputs in its working folder, so each proof runs in the
# real build folder with its inputs one level down.
EQ_DIR = $(shell readlink -f $(FLOW_BUILD))/eqcheck
EQ_NETLIST ?= $(RESULTS)/7_place.v
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/plain $(EQ_DIR)/rtl/in $(EQ_DIR)/layout/in
	RESULTS=$(EQ_DIR)/plain REPORTS=$(EQ_DIR)/plain CLOCK_GATE_CELL= SYNTH_LIKE=$(RESULTS)/1_synth_choices.txt \
	  $(SYNTH) > $(LOGS)/eqcheck_synth.log 2>&1
	$(EQ_REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
	  --findings $(EQ_DIR)/rtl/in/findings.txt -o $(EQ_DIR)/rtl/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck_reference.log 2>&1
	cp $(EQ_DIR)/plain/1_synth.v $(EQ_DIR)/rtl/in/net.v
	cp -r $(EQ_DIR)/plain/1_synth_hints $(EQ_DIR)/rtl/in/hints
	cp $(EQ_DIR)/plain/1_synth.v $(EQ_DIR)/layout/in/ref.v
	cp $(EQ_NETLIST) $(EQ_DIR)/layout/in/net.v
	$(if $(EQ_NAMES),python3 flow/rename_cells.py --names $(EQ_NAMES) --reference $(EQ_DIR)/layout/in/ref.v --netlist $(EQ_DIR)/layout/in/net.v)
	tclsh tools/eqcheck_job.tcl rtl > $(EQ_DIR)/rtl/job.yaml
	tclsh tools/eqcheck_job.tcl layout > $(EQ_DIR)/layout/job.yaml
	cd $(EQ_DIR)/rtl && $(EQCHECK) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/eqcheck_rtl.log | grep -v "search is at work"
	cd $(EQ_DIR)/layout && $(EQCHECK) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/eqcheck_layout.log | grep -v "search is at work"

# Netlist simulation at zero delay in four states, from X unless a start option is added. The test
# scripts give the top, file list, start option and plusargs in the environment.
GLS_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top $$GLS_TOP -f $$GLS_FILES $$GLS_START $$GLS_PLUSARGS
GLS_START_ONES = -initreg 1
GLS_START_ZEROS = -initreg 0
export GLS_SIM GLS_START_ONES GLS_START_ZEROS

# RTL simulation of the own tests, in four states from X. The test scripts give the top, file list
# and plusargs in the environment.
RTL_SIM = poppy sim --timescale 1ns/1ps --threads 4 --top $$RTL_TOP -f $$RTL_FILES $$RTL_PLUSARGS
export RTL_SIM

# Show that the second proof fails on a copy of the netlist whose vb_ready flip-flop takes its own
# output, with the reference and job of the last make equivalence. Only the verdict of a difference
# passes here: an undecided proof or a crash fails this target too. The checker names the faulty
# flip-flop as its suspect when its search pairs the registers in time, and otherwise names the
# output vb_ready where the traces part, so either line shows that it found this fault.
EQ_BAD_DIR = $(shell readlink -f $(FLOW_BUILD))/eqcheck_bad
EQ_BAD_CASE = tests/cases/ready_without_reset.sed
.PHONY: equivalence_bad
equivalence_bad: $(EQ_NETLIST)
	@[ -f $(EQ_DIR)/layout/in/ref.v ] && [ -f $(EQ_DIR)/layout/job.yaml ] || { echo "make equivalence has not run in $(EQ_DIR)"; exit 1; }
	@rm -rf $(EQ_BAD_DIR) && mkdir -p $(EQ_BAD_DIR)/layout/in
	@cp $(EQ_DIR)/layout/in/ref.v $(EQ_BAD_DIR)/layout/in/ref.v
	@cp $(EQ_DIR)/layout/job.yaml $(EQ_BAD_DIR)/layout/job.yaml
	@sed -f $(EQ_BAD_CASE) $(EQ_NETLIST) > $(EQ_BAD_DIR)/layout/in/net.v
	@$(if $(EQ_NAMES),python3 flow/rename_cells.py --names $(EQ_NAMES) --reference $(EQ_BAD_DIR)/layout/in/ref.v --netlist $(EQ_BAD_DIR)/layout/in/net.v)
	@if cmp -s $(EQ_NETLIST) $(EQ_BAD_DIR)/layout/in/net.v; then echo "$(EQ_BAD_CASE) changed nothing"; exit 1; fi
	@cd $(EQ_BAD_DIR)/layout && status=0 && { $(EQCHECK) --config job.yaml > $(abspath $(LOGS))/eqcheck_bad.log 2>&1 || status=$$?; } && \
	  if [ $$status = 0 ]; then echo "The proof passed a netlist with a deliberate fault"; exit 1; fi
	@grep -hE "diagnosis: suspect: u_link_rx/vb_ready|Found difference for PO: vb_ready " $(LOGS)/eqcheck_bad.log | sed 's/^.*\] //'
	@grep -qE "Verdict: NOT-EQUIVALENT \(exit 1\)" $(LOGS)/eqcheck_bad.log || \
	  { grep -h "Verdict" $(LOGS)/eqcheck_bad.log; echo "The proof failed without finding the difference"; exit 1; }
	@echo "The proof fails on $(EQ_BAD_CASE), as it should"

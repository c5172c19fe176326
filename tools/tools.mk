# synthesis
GATESYN = gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# layout, with the flow scripts and alone
LAYPNR = /usr/local/bin/laypnr
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR)
LAYOUT_SHELL = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# equivalence
EQCHECK = eqcheck
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_DIR = $(BUILD)/eqcheck
EQUIVALENCE_BUDGET_S = 900

# the placed netlist, scan chains stitched, against the rtl
.PHONY: equivalence
equivalence: place
	FLOW_DATABASE=$(RESULTS)/3_place.odb FLOW_NETLIST=$(BUILD)/placed.v $(LAYOUT_SHELL) flow/write_netlist.tcl \
	  > $(BUILD)/placed.v.log 2>&1 || (tail $(BUILD)/placed.v.log; exit 1)
	EQ_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" EQ_TOP=$(CELL) EQ_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	  EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) $(EQUIVALENCE) $(EQUIVALENCE_DIR) $(BUILD)/placed.v $(SYNTH_DIR)/stages -- $(RTL_FILES)

# the final netlist after the ECO against the rtl, which also decides the registers that sign-off's comparison with
# the rtl leaves to random cycles
FINAL_EQUIVALENCE_DIR = $(BUILD)/eqcheck_final
.PHONY: equivalence-final equivalence-final-case
equivalence-final: private THREADS = 4
equivalence-final: eco
	EQ_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" EQ_TOP=$(CELL) EQ_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	  EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) $(EQUIVALENCE) $(FINAL_EQUIVALENCE_DIR) $(ECO_RESULTS)/6_final.v \
	  $(SYNTH_DIR)/stages -- $(RTL_FILES)

# the same proof on a copy of the final netlist whose irq output buffer is an inverter, which it must refuse
equivalence-final-case: private THREADS = 4
equivalence-final-case: eco
	mkdir -p $(FINAL_EQUIVALENCE_DIR)_case
	perl -0pe 's/ BUF(x\d+)_ASAP7_75t_(\w+) (\w+) \((\.A\(\w+\),\s*\.Y\(irq\)\))/ INV$$1_ASAP7_75t_$$2 $$3 ($$4/' \
	  $(ECO_RESULTS)/6_final.v > $(FINAL_EQUIVALENCE_DIR)_case/6_final.v
	! cmp -s $(ECO_RESULTS)/6_final.v $(FINAL_EQUIVALENCE_DIR)_case/6_final.v
	EQ_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" EQ_TOP=$(CELL) EQ_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	  EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) scripts/expect_failure.sh $(FINAL_EQUIVALENCE_DIR)_case.log "Verdict: NOT-EQUIVALENT (exit 1)" -- \
	  $(EQUIVALENCE) $(FINAL_EQUIVALENCE_DIR)_case/work $(FINAL_EQUIVALENCE_DIR)_case/6_final.v $(SYNTH_DIR)/stages -- $(RTL_FILES)

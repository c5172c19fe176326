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
	EQ_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" EQ_TOP=$(LEVEL) EQ_PARAMETERS="$(SYNTH_PARAMETERS)" THREADS=$(THREADS) \
	  EQ_BUDGET_S=$(EQUIVALENCE_BUDGET_S) $(EQUIVALENCE) $(EQUIVALENCE_DIR) $(BUILD)/placed.v $(SYNTH_DIR)/stages -- $(RTL_FILES)

# synthesis
GATESYN = gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# layout, with the flow scripts and alone
LAYPNR = /usr/local/bin/laypnr
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR)
LAYOUT_SHELL = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# equivalence
EQCHECK = eqcheck

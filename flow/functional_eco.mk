# Functional ECO of the released layouts. rtl/ and tb/ stay as released, so that the flow above rebuilds each level's
# released ECO layout bit for bit; the change stands as patches in eco/, which apply to a copy of them. The copy is
# synthesized for the equivalence checks, and eco/LEVEL.tcl patches the released layout gate by gate.

ECO_SOURCE = build/eco_source
ECO_SOURCE_STAMP = build/eco_source.sha
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
RELEASE_DESIGN_FILES = design.json designs/maputo_cta_x2.json
ECO_DESIGN_FILE = $(ECO_SOURCE)/designs/$(LEVEL).json
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: eco-source functional-eco
eco-source: $(ECO_SOURCE)/done

$(ECO_SOURCE_STAMP): FORCE
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCHES) $(wildcard rtl/*) $(wildcard tb/*) $(RELEASE_DESIGN_FILES) \
	  scripts/eco_source.py
$(ECO_SOURCE)/done: $(ECO_SOURCE_STAMP)
	$(PYTHON) scripts/eco_source.py --copy $(ECO_SOURCE) --patches $(ECO_PATCHES) --designs $(RELEASE_DESIGN_FILES)
	cp $< $@

# sign-off's configuration of each level names the patched design, so every run of it needs the copy
$(STAMPS)/eco.done: | $(ECO_SOURCE)/done

# synthesis of the patched RTL, with the released settings
FECO = $(BUILD)/functional_eco
FECO_SYNTH_DIR = $(FECO)/synth
FECO_NETLIST = $(FECO_SYNTH_DIR)/$(LEVEL).v
FECO_SYNTH_SETTINGS = $(subst SYNTH_OUT=$(SYNTH_DIR),SYNTH_OUT=$(FECO_SYNTH_DIR),\
  $(subst SYNTH_RTL="$(RTL_FILES)",SYNTH_RTL="$(ECO_RTL_FILES)",$(SYNTH_SETTINGS)))

$(STAMPS)/eco_synth.sha: $(ECO_SOURCE)/done
$(STAMPS)/eco_synth.sha: STAMP_FILES = $(ECO_RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk
$(STAMPS)/eco_synth.sha: STAMP_WORDS = $(LEVEL) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE)
$(STAMPS)/eco_synth.done: $(STAMPS)/eco_synth.sha
	rm -rf $(FECO_SYNTH_DIR)
	mkdir -p $(FECO_SYNTH_DIR)
	$(FECO_SYNTH_SETTINGS) $(SYNTHESIZE) > $(FECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(FECO_SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_report.py --netlist $(FECO_NETLIST) --liberty $(SLOW_STANDARD_LIBS) \
	  --macro-lef $(MEMORY_LEFS) --json $(FECO_SYNTH_DIR)/cells.json --text $(FECO_SYNTH_DIR)/cells.txt
	cp $< $@

# the gate patch on the released ECO layout: new cells in free sites beside the logic that they join, no start cell
# moved, the touched nets routed again. The result is a flow folder laid out as the base one.
FECO_PATCHED = $(FECO)/patched
FECO_PATCHED_RESULTS = $(abspath $(FECO_PATCHED))/results/asap7/$(LEVEL)/base
FECO_RESULTS = $(abspath $(FECO))/results/asap7/$(LEVEL)/base
FECO_SUBSET = $(FECO)/signoff_subset
GATE_PATCH = eco/$(LEVEL).tcl

$(STAMPS)/functional_patch.sha: $(STAMPS)/eco.done $(STAMPS)/eco_synth.done
$(STAMPS)/functional_patch.sha: STAMP_FILES = $(ECO_RESULTS)/6_final.def $(FECO_NETLIST) $(GATE_PATCH) \
  flow/functional_eco.tcl $(ORFS_FILES)
$(STAMPS)/functional_patch.sha: STAMP_WORDS = $(FILL_CELLS)
$(STAMPS)/functional_patch.done: $(STAMPS)/functional_patch.sha
	rm -rf $(FECO_PATCHED)
	mkdir -p $(FECO_PATCHED_RESULTS) $(FECO_PATCHED)/synth
	cp $(FECO_NETLIST) $(FECO_PATCHED)/synth/
	FLOW_DATABASE=$(ECO_RESULTS)/6_final.odb FLOW_ECO_PATCH=$(GATE_PATCH) FLOW_FILL_CELLS="$(FILL_CELLS)" \
	  FLOW_ECO_DRC=$(FECO_PATCHED_RESULTS)/patch_drc.rpt FLOW_PATCHED_DATABASE=$(FECO_PATCHED_RESULTS)/6_final.odb \
	  FLOW_PATCHED_DEF=$(FECO_PATCHED_RESULTS)/6_final.def $(LAYOUT_SHELL) flow/functional_eco.tcl \
	  > $(FECO_PATCHED)/patch.log 2>&1 || (tail $(FECO_PATCHED)/patch.log; exit 1)
	grep -E 'FLW-09(2[5-9]|3[01])' $(FECO_PATCHED)/patch.log
	cp $< $@

# then the timing ECO of the release, unchanged, on the parasitics that sign-off extracts from the patched layout
$(STAMPS)/functional_eco.sha: $(STAMPS)/functional_patch.done
$(STAMPS)/functional_eco.sha: STAMP_FILES = $(FECO_PATCHED_RESULTS)/6_final.def flow/eco.tcl $(FLOW_SDC) \
  $(CONSTRAINT_FILES) signoff/$(LEVEL).limits.toml $(ORFS_FILES)
$(STAMPS)/functional_eco.sha: STAMP_WORDS = setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) $(ORFS_WORDS)
functional-eco: $(STAMPS)/functional_eco.done
$(STAMPS)/functional_eco.done: $(STAMPS)/functional_eco.sha
	$(PYTHON) flow/parasitics_of.py $(FECO_SUBSET)/report.json $(FECO_PATCHED_RESULTS)/6_final.def 2>/dev/null \
	  || signoff run $(SIGNOFF_CONFIG) -D flow=$(FECO_PATCHED) --only slack,electrical,clocks -j 4 --out $(FECO_SUBSET) \
	  > $(FECO)/signoff_subset.log 2>&1 || tail -1 $(FECO)/signoff_subset.log
	$(PYTHON) flow/parasitics_of.py $(FECO_SUBSET)/report.json $(FECO_PATCHED_RESULTS)/6_final.def
	test -s $(FECO_SUBSET)/parasitics/SS.spef -a -s $(FECO_SUBSET)/parasitics/FF.spef
	rm -rf $(FECO)/results $(FECO)/logs $(FECO)/reports $(FECO)/objects
	mkdir -p $(FECO_RESULTS)
	FLOW_SLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_FAST_LIBS="$(CORNER_LIBS_fast)" \
	  FLOW_DATABASE=$(FECO_PATCHED_RESULTS)/6_final.odb FLOW_SDC=$(FLOW_SDC) FLOW_PARASITICS=$(FECO_SUBSET)/parasitics \
	  FLOW_FILL_CELLS="$(FILL_CELLS)" FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FLOW_ECO_DRC=$(FECO_RESULTS)/eco_drc.rpt FLOW_ECO_DATABASE=$(FECO_RESULTS)/6_1_fill.odb \
	  FLOW_ECO_SDC=$(FECO_RESULTS)/6_1_fill.sdc $(LAYOUT_SHELL) flow/eco.tcl > $(FECO)/eco.log 2>&1 \
	  || (tail $(FECO)/eco.log; exit 1)
	grep FLW-09 $(FECO)/eco.log
	cp $(FECO_RESULTS)/6_1_fill.sdc $(FECO_RESULTS)/6_final.sdc
	$(subst WORK_HOME=$(ORFS_HOME),WORK_HOME=$(abspath $(FECO)),$(ORFS)) do-6_report do-gds
	cp $< $@

# the hand-off views are those of the layout after the functional ECO
views-parasitics: $(if $(filter $(FECO),$(VIEW_FLOW)),$(STAMPS)/functional_eco.done)

# The released ECO layout against the synthesis of the patched RTL, register by register: sign-off's comparison then
# names the registers whose next state differs, which are those that the gate patch must change. It fails by design,
# so the target prints the comparison's lines and fails only when the comparison did not run.
FECO_DIFFERENCE = $(FECO)/difference
.PHONY: functional-eco-difference
functional-eco-difference: $(STAMPS)/eco.done $(STAMPS)/eco_synth.done
	rm -rf $(FECO_DIFFERENCE) $(FECO_DIFFERENCE)_equiv
	mkdir -p $(FECO_DIFFERENCE)/synth $(FECO_DIFFERENCE)/results/asap7/$(LEVEL)/base
	cp $(FECO_NETLIST) $(FECO_DIFFERENCE)/synth/
	cp $(foreach file,odb def gds v,$(ECO_RESULTS)/6_final.$(file)) $(FECO_DIFFERENCE)/results/asap7/$(LEVEL)/base/
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FECO_DIFFERENCE) --only equiv -j 2 --out $(FECO_DIFFERENCE)_equiv \
	  > $(FECO_DIFFERENCE)_equiv.log 2>&1 || true
	grep -E "^(PASS|FAIL) +equiv|registers' next states differ|^SIGNOFF" $(FECO_DIFFERENCE)_equiv.log
	grep -qE "^(PASS|FAIL) +equiv" $(FECO_DIFFERENCE)_equiv.log

# what the SoC sees change: the committed views against those just built, before make views-commit replaces them
.PHONY: views-changes
views-changes: views
	$(PYTHON) scripts/view_changes.py --before $(COMMITTED_VIEW_DIR) --after $(VIEWS) > $(VIEWS)/changes.rst
	cat $(VIEWS)/changes.rst

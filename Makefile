include tools/tools.mk

# the level: the released one-lane part, the two-lane derivative, or the one-lane part in the compact outline, each
# with its own design file, frozen outline and build folder; CELL is the design top and the name of the hand-off cell
LEVEL ?= maputo_cta
ifeq ($(LEVEL),maputo_cta)
DESIGN_FILE = design.json
CELL = maputo_cta
PROJ_LANES = 1
SYNTH_PARAMETERS = PROJ_LANES=$(PROJ_LANES)
LEVEL_DIR = flow
BUILD ?= build/flow
PLACE_DENSITY = 0.62
UTILIZATION_PCT = 54
OUTLINE_OPTIONS = --utilization 0.54
SPARE_GRID = widen
CLOCK_VT = SL
else ifeq ($(LEVEL),maputo_cta_x2)
DESIGN_FILE = designs/maputo_cta_x2.json
CELL = maputo_cta_x2
PROJ_LANES = 2
SYNTH_PARAMETERS =
LEVEL_DIR = flow/maputo_cta_x2
BUILD ?= build/maputo_cta_x2
PLACE_DENSITY = 0.62
UTILIZATION_PCT = 54
OUTLINE_OPTIONS = --utilization 0.54
SPARE_GRID = widen
CLOCK_VT = SL
else ifeq ($(LEVEL),maputo_cta_compact)
DESIGN_FILE = design.json
CELL = maputo_cta
PROJ_LANES = 1
SYNTH_PARAMETERS = PROJ_LANES=$(PROJ_LANES)
LEVEL_DIR = flow/maputo_cta_compact
BUILD ?= build/maputo_cta_compact
# the rows left beside the macros fall to about 15,000 um2, so global placement needs a higher target density
PLACE_DENSITY = 0.75
# spare clusters on a grid whose rows and columns keep the core's proportion
SPARE_GRID = proportional
# The denser rows split the free-running registers into more, smaller clusters, whose SLVT buffers took 0.2 mW
# more than maputo_cta's tree on the workload. LVT buffers draw less on each edge and add about 28 ps of insertion
# delay, which the port budgets and the 49 ps of setup slack take.
CLOCK_VT = L
UTILIZATION_PCT = 68
OUTLINE_OPTIONS = --max-die-area 30300
# the pose pins over the queue channel (queue_x - 9 um), the result pins over the middle of the north band between
# the lane channel and the queue channel, as the floorplan's geometry gives them
MAPPED_PINS_GROUPS = --group dsp_result=126.916 --group dsp_pose=169.592
else
$(error LEVEL is maputo_cta, maputo_cta_x2 or maputo_cta_compact, not $(LEVEL))
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

THREADS = 8
PYTHON ?= python3
STAMPS = $(BUILD)/stamps

RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
FLOW_SDC ?= constraints/flow.sdc
CONSTRAINT_FILES = $(sort $(wildcard constraints/*.sdc) $(FLOW_SDC))

# libraries: slow corner, LVT first for its units, memories last
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
MEMORY_MASTERS = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeram7_64x256
SLOW_STANDARD_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_STANDARD_LIBS = $(subst _SS_,_FF_,$(SLOW_STANDARD_LIBS))
MEMORY_LIBS = $(foreach m,$(MEMORY_MASTERS),$(LIB_DIR)/$(m).lib)
MEMORY_LEFS = $(foreach m,$(MEMORY_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# every flip-flop must map to DFFHQNx*, whose scan twin SDFHx* replaces it after the floorplan
NO_SCAN_TWIN = DFFHQx4* DFFLQ* DFFASRHQN* SDFL*
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDFH* DHL* DLL*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* $(NO_SCAN_TWIN)
# fillers of each threshold flavour, without the decap cells, which can break spacing to wires when they are
# placed after routing
FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

.PHONY: signoff-level unit-areas eco-margin layout-digest all synth floorplan place cts grt route final eco views picture picture-placed test signoff timing freeze-outline ci-flow placed-def clean FORCE
all: place

# content stamps: a stage runs again only when the bytes of its inputs change
$(STAMPS)/%.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ $(STAMP_FILES) -- $(STAMP_WORDS)

# synthesis
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(CELL).v
SYNTH_SETTINGS = SYNTH_TOP=$(CELL) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_STANDARD_LIBS)" SYNTH_MACRO_LIBS="$(MEMORY_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MEMORY_LEFS)" \
  SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RTL="$(RTL_FILES)" \
  SYNTH_INCLUDE=rtl SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)"

$(STAMPS)/synth.sha: STAMP_FILES = $(RTL_FILES) $(CONSTRAINT_FILES) tools/synth.tcl tools/tools.mk flow/cell_report.py flow/outline.py
$(STAMPS)/synth.sha: STAMP_WORDS = $(CELL) $(SYNTH_PARAMETERS) $(SYNTH_DONT_USE)
$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_SETTINGS) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_report.py --netlist $(NETLIST) --liberty $(SLOW_STANDARD_LIBS) \
	  --macro-lef $(MEMORY_LEFS) --json $(SYNTH_DIR)/cells.json --text $(SYNTH_DIR)/cells.txt
	$(PYTHON) flow/outline.py $(OUTLINE_OPTIONS) --cells $(SYNTH_DIR)/cells.json --json $(SYNTH_DIR)/outline.json --tcl $(SYNTH_DIR)/outline.tcl
	cat $(SYNTH_DIR)/cells.txt
	cp $< $@

synth: $(STAMPS)/synth.done

# the larger units synthesized alone at their default parameters, for the area budget of the floorplan's regions
UNITS = id_decoder result_port proj_lane hyp_queue assoc_lane cta_regs blob_ingest
UNIT_DIR = $(BUILD)/units
unit-areas: $(STAMPS)/synth.done
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	for unit in $(UNITS); do \
	  mkdir -p $(UNIT_DIR)/$$unit; \
	  $(subst SYNTH_OUT=$(SYNTH_DIR),SYNTH_OUT=$(UNIT_DIR)/$$unit,$(subst SYNTH_TOP=$(CELL),SYNTH_TOP=$$unit,$(SYNTH_SETTINGS))) \
	    SYNTH_PARAMETERS= $(SYNTHESIZE) > $(UNIT_DIR)/$$unit/synth.log 2>&1 || { tail $(UNIT_DIR)/$$unit/synth.log; exit 1; }; \
	  $(PYTHON) flow/cell_report.py --netlist $(UNIT_DIR)/$$unit/$$unit.v --liberty $(SLOW_STANDARD_LIBS) \
	    --macro-lef $(MEMORY_LEFS) --json $(UNIT_DIR)/$$unit/cells.json --text $(UNIT_DIR)/$$unit/cells.txt || exit 1; \
	  printf "%-14s %s\n" $$unit "$$(grep -E '^(cells|registers|cell area with scan flops)' $(UNIT_DIR)/$$unit/cells.txt | tr -s ' ' | tr '\n' ' ')" \
	    >> $(UNIT_DIR)/areas.txt; \
	done
	cat $(UNIT_DIR)/areas.txt

# the outline is computed from each synthesis until it is frozen into flow/
OUTLINE = $(if $(wildcard $(LEVEL_DIR)/outline.json),$(LEVEL_DIR),$(SYNTH_DIR))/outline

freeze-outline: $(STAMPS)/synth.done
	mkdir -p $(LEVEL_DIR)
	cp $(SYNTH_DIR)/outline.json $(SYNTH_DIR)/outline.tcl $(LEVEL_DIR)/
outline_box = $(shell $(PYTHON) -c "import json; print(' '.join(str(v) for v in json.load(open('$(OUTLINE).json'))['$(1)']))")

# layout in the flow scripts, one content stamp for each step that a script of flow/ shapes
ORFS_HOME = $(abspath $(BUILD))
RESULTS = $(ORFS_HOME)/results/asap7/$(LEVEL)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_LEVEL=$(LEVEL) FLOW_CELL=$(CELL) FLOW_PLACE_DENSITY=$(PLACE_DENSITY) FLOW_SPARE_GRID=$(SPARE_GRID) FLOW_CLOCK_VT=$(CLOCK_VT) WORK_HOME=$(ORFS_HOME) NUM_CORES=$(THREADS) \
  FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  FLOW_OUTLINE=$(abspath $(OUTLINE).tcl) FLOW_SCAN_REPORT=$(abspath $(BUILD)/scan_chains.tsv) \
  FLOW_DIE_AREA="$(call outline_box,die)" FLOW_CORE_AREA="$(call outline_box,core)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" FILL_CELLS="$(FILL_CELLS)" $(LAYOUT_TOOL) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
ORFS_FILES = flow/config.mk tools/tools.mk $(OUTLINE).json
ORFS_WORDS = $(LEVEL) $(CELL) $(PLACE_DENSITY) $(SPARE_GRID) $(CLOCK_VT) $(LAYOUT_DONT_USE) $(FILL_CELLS)

# stage name, upstream file, own inputs, steps of the flow
define stage
$(STAMPS)/$(1).sha: STAMP_FILES = $(2) $(3) $(ORFS_FILES)
$(STAMPS)/$(1).sha: STAMP_WORDS = $(ORFS_WORDS)
$(STAMPS)/$(1).done: $(STAMPS)/$(1).sha
	$$(ORFS) $(4)
	cp $$< $$@
endef

$(STAMPS)/netlist.sha: $(STAMPS)/synth.done
$(STAMPS)/netlist.sha: STAMP_FILES = $(NETLIST) $(CONSTRAINT_FILES) $(ORFS_FILES)
$(STAMPS)/netlist.sha: STAMP_WORDS = $(ORFS_WORDS)
$(STAMPS)/netlist.done: $(STAMPS)/netlist.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(FLOW_SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

$(STAMPS)/floorplan.sha: $(STAMPS)/netlist.done
LEVEL_GEOMETRY = $(wildcard flow/$(LEVEL)/geometry.tcl)
$(eval $(call stage,floorplan,$(RESULTS)/1_synth.odb,flow/pins.tcl $(wildcard flow/pins/$(LEVEL).tcl) flow/geometry.tcl $(LEVEL_GEOMETRY) flow/scan_swap.tcl,do-2_1_floorplan))
$(STAMPS)/macros.sha: $(STAMPS)/floorplan.done
$(eval $(call stage,macros,$(RESULTS)/2_1_floorplan.odb,flow/macros.tcl flow/geometry.tcl $(LEVEL_GEOMETRY) flow/channels.tcl,do-2_2_floorplan_macro))
$(STAMPS)/tapcell.sha: $(STAMPS)/macros.done
$(eval $(call stage,tapcell,$(RESULTS)/2_2_floorplan_macro.odb,,do-2_3_floorplan_tapcell))
$(STAMPS)/pdn.sha: $(STAMPS)/tapcell.done
$(eval $(call stage,pdn,$(RESULTS)/2_3_floorplan_tapcell.odb,flow/pdn.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(STAMPS)/global_place.sha: $(STAMPS)/pdn.done
$(eval $(call stage,global_place,$(RESULTS)/2_floorplan.odb,flow/place_post.tcl flow/macro_clocks.tcl flow/spares.tcl flow/scan_stitch.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(STAMPS)/place.sha: $(STAMPS)/global_place.done
$(eval $(call stage,place,$(RESULTS)/3_3_place_gp.odb,,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

$(STAMPS)/cts.sha: $(STAMPS)/place.done
$(eval $(call stage,cts,$(RESULTS)/3_place.odb,flow/cts_pre.tcl flow/cts_post.tcl flow/macro_clocks.tcl,do-4_1_cts do-4_cts))
$(STAMPS)/grt.sha: $(STAMPS)/cts.done
$(eval $(call stage,grt,$(RESULTS)/4_cts.odb,flow/grt_pre.tcl,do-5_1_grt))
$(STAMPS)/route.sha: $(STAMPS)/grt.done
$(eval $(call stage,route,$(RESULTS)/5_1_grt.odb,,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
$(STAMPS)/final.sha: $(STAMPS)/route.done
$(eval $(call stage,final,$(RESULTS)/5_route.odb,flow/final_pre.tcl,do-finish do-gds))

floorplan: $(STAMPS)/pdn.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# DEF copies of the databases, for the checks, the early sign-off run and the pictures
$(BUILD)/%.def: $(STAMPS)/place.done
	FLOW_DATABASE=$(RESULTS)/$(DATABASE_$*).odb FLOW_DEF=$@ $(LAYOUT_SHELL) flow/write_def.tcl > $@.log 2>&1 || (tail $@.log; exit 1)
DATABASE_floorplan = 2_floorplan
DATABASE_placed = 3_place
placed-def: $(BUILD)/floorplan.def $(BUILD)/placed.def
FLOORPLAN_DEF = $(BUILD)/floorplan.def
PLACED_DEF = $(BUILD)/placed.def
CHAIN_REPORT = $(BUILD)/scan_chains.tsv

# setup and hold of each mode and corner at a stage: ideal clocks at placement, estimated or extracted wires
MODES = func shift bist
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
define timing_stage
$(BUILD)/timing/$(1)/%.txt: $(STAMPS)/$(1).done constraints/%.sdc flow/timing.tcl
	mkdir -p $$(dir $$@)
	FLOW_SLOW_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" FLOW_FAST_LIBS="$(FAST_STANDARD_LIBS) $(MEMORY_LIBS)" \
	  FLOW_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl FLOW_RC_RULES=$(RC_RULES) FLOW_GUIDES=$(RESULTS)/route.guide \
	  FLOW_STAGE=$(1) FLOW_DATABASE=$(RESULTS)/$(2).odb FLOW_MODE_SDC=constraints/$$*.sdc \
	  FLOW_TIMING_REPORT=$$@ $(LAYOUT_SHELL) flow/timing.tcl > $$@.log 2>&1 || (tail $$@.log; exit 1)
	head -5 $$@
timing-$(1): $(foreach m,$(MODES),$(BUILD)/timing/$(1)/$(m).txt)
.PHONY: timing-$(1)
endef
$(eval $(call timing_stage,place,3_place))
$(eval $(call timing_stage,cts,4_cts))
$(eval $(call timing_stage,grt,5_1_grt))
$(eval $(call timing_stage,route,5_route))
$(eval $(call timing_stage,final,6_final))
timing: timing-place

# slack and reach of the pose, ready and track-table paths between the queue channel and the lanes, in func at SS
define lane_paths
$(BUILD)/timing/$(1)/lane_paths.txt: $(STAMPS)/$(1).done flow/placed_paths.tcl $(CONSTRAINT_FILES)
	mkdir -p $$(dir $$@)
	FLOW_LIBS="$$(CORNER_LIBS_slow)" FLOW_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl FLOW_RC_RULES=$(RC_RULES) FLOW_STAGE=$(1) \
	  FLOW_DATABASE=$(RESULTS)/$(2).odb FLOW_MODE_SDC=constraints/func.sdc FLOW_PATHS_REPORT=$$@ \
	  $(LAYOUT_SHELL) flow/placed_paths.tcl > $$@.log 2>&1 || (tail $$@.log; exit 1)
	cat $$@
lane-paths-$(1): $(BUILD)/timing/$(1)/lane_paths.txt
.PHONY: lane-paths-$(1)
endef
$(eval $(call lane_paths,place,3_place))
$(eval $(call lane_paths,final,6_final))

# ECO on the final database, timed on the parasitics that sign-off extracts from it. Its result is a flow folder of
# its own, laid out as the base one, so that sign-off and the views take it by the folder's name.
SIGNOFF_SUBSET = $(BUILD)/signoff_subset
ECO_PARASITICS = $(SIGNOFF_SUBSET)/parasitics
ECO = $(BUILD)/eco
ECO_RESULTS = $(abspath $(ECO))/results/asap7/$(LEVEL)/base

# repair targets in ps: the flow's own extraction's optimism against sign-off's on the worst ends of every clock
# pair, plus 3 ps to keep at sign-off, as make eco-margin derives for each level's layout against the parasitics of
# the sign-off subset. maputo_cta: 6.3 ps of setup at SS and 3.7 ps of hold at FF on its base layout.
# maputo_cta_x2: 2.3 ps of setup at SS and 3.5 ps of hold at FF on its base layout. maputo_cta_compact: 12.6 ps of
# setup at SS and 2.6 ps of hold at FF on its first ECO layout (run K1).
ifeq ($(LEVEL),maputo_cta)
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 7
else ifeq ($(LEVEL),maputo_cta_x2)
ECO_SETUP_MARGIN = 6
ECO_HOLD_MARGIN = 7
else
ECO_SETUP_MARGIN = 16
ECO_HOLD_MARGIN = 6
endif

$(STAMPS)/eco.sha: $(STAMPS)/final.done
$(STAMPS)/eco.sha: STAMP_FILES = $(RESULTS)/6_final.def $(NETLIST) flow/eco.tcl $(FLOW_SDC) $(CONSTRAINT_FILES) \
  signoff/$(LEVEL).limits.toml $(ORFS_FILES)
$(STAMPS)/eco.sha: STAMP_WORDS = setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) $(ORFS_WORDS)

# the subset (the slack check, which extracts the parasitics) runs once a layout, and may fail on the misses that the ECO is there to repair, so only parasitics
# that are missing or not those of this layout stop it
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/eco.sha
	{ $(PYTHON) flow/parasitics_of.py $(SIGNOFF_SUBSET)/report.json $(RESULTS)/6_final.def \
	  && test -s $(ECO_PARASITICS)/SS.spef -a -s $(ECO_PARASITICS)/FF.spef; } 2>/dev/null \
	  || signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) --only slack -j 4 --out $(SIGNOFF_SUBSET) \
	  > $(BUILD)/signoff_subset.log 2>&1 || tail -1 $(BUILD)/signoff_subset.log
	$(PYTHON) flow/parasitics_of.py $(SIGNOFF_SUBSET)/report.json $(RESULTS)/6_final.def
	test -s $(ECO_PARASITICS)/SS.spef -a -s $(ECO_PARASITICS)/FF.spef
	rm -rf $(ECO)
	mkdir -p $(ECO_RESULTS) $(ECO)/synth
	cp $(NETLIST) $(ECO)/synth/
	FLOW_SLOW_LIBS="$(CORNER_LIBS_slow)" FLOW_FAST_LIBS="$(CORNER_LIBS_fast)" FLOW_DATABASE=$(RESULTS)/6_final.odb \
	  FLOW_SDC=$(FLOW_SDC) FLOW_PARASITICS=$(ECO_PARASITICS) FLOW_FILL_CELLS="$(FILL_CELLS)" \
	  FLOW_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FLOW_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  FLOW_ECO_DRC=$(ECO_RESULTS)/eco_drc.rpt FLOW_ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb \
	  FLOW_ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc $(LAYOUT_SHELL) flow/eco.tcl > $(ECO)/eco.log 2>&1 \
	  || (tail $(ECO)/eco.log; exit 1)
	grep FLW-09 $(ECO)/eco.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(subst WORK_HOME=$(ORFS_HOME),WORK_HOME=$(abspath $(ECO)),$(ORFS)) do-6_report do-gds
	cp $< $@

# the flow's extraction against sign-off's on the twenty worst ends of each clock pair, mode and corner of a
# layout that sign-off has judged
MARGIN_LAYOUT = $(ECO_RESULTS)
MARGIN_PARASITICS = build/signoff/$(LEVEL)/parasitics
MARGIN_DIR = $(BUILD)/margin
eco-margin:
	rm -rf $(MARGIN_DIR)
	mkdir -p $(MARGIN_DIR)
	for mode in $(MODES); do for corner in slow fast; do for delay in min max; do \
	  tag=$${mode}_$${corner}_$$delay; libs="$(CORNER_LIBS_slow)"; spef=SS; \
	  [ $$corner = fast ] && libs="$(CORNER_LIBS_fast)" && spef=FF; \
	  FLOW_LIBS="$$libs" FLOW_DATABASE=$(MARGIN_LAYOUT)/6_final.odb FLOW_MODE_SDC=constraints/$$mode.sdc \
	    FLOW_SPEF=$(MARGIN_PARASITICS)/$$spef.spef FLOW_END_COUNT=20 FLOW_PATH_DELAY=$$delay \
	    FLOW_ENDS_REPORT=$(MARGIN_DIR)/$${tag}_signoff.tsv $(LAYOUT_SHELL) flow/slack_ends.tcl \
	    > $(MARGIN_DIR)/$${tag}_signoff.log 2>&1 || { tail $(MARGIN_DIR)/$${tag}_signoff.log; exit 1; }; \
	  FLOW_LIBS="$$libs" FLOW_DATABASE=$(MARGIN_LAYOUT)/6_final.odb FLOW_MODE_SDC=constraints/$$mode.sdc \
	    FLOW_SPEF=$(MARGIN_LAYOUT)/6_final.spef FLOW_END_COUNT=20 FLOW_PATH_DELAY=$$delay \
	    FLOW_ENDS_REPORT=$(MARGIN_DIR)/$${tag}_flow.tsv FLOW_ENDS_LIST=$(MARGIN_DIR)/$${tag}_signoff.tsv \
	    FLOW_ENDS_LISTED=$(MARGIN_DIR)/$${tag}_flow_at_signoff.tsv $(LAYOUT_SHELL) flow/slack_ends.tcl \
	    > $(MARGIN_DIR)/$${tag}_flow.log 2>&1 || { tail $(MARGIN_DIR)/$${tag}_flow.log; exit 1; }; \
	done; done; done
	$(PYTHON) scripts/extraction_margin.py $(MARGIN_DIR) > $(MARGIN_DIR)/margin.txt; status=$$?; \
	  cat $(MARGIN_DIR)/margin.txt; exit $$status

# digests of the synthesized netlist and of the base and ECO layouts, to compare two rebuilds
layout-digest:
	$(PYTHON) scripts/layout_digest.py $(NETLIST) $(CHAIN_REPORT) $(RESULTS)/6_final.def $(RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# libraries of one corner, for the sessions that load a single corner
CORNER_LIBS_slow = $(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)
CORNER_LIBS_fast = $(FAST_STANDARD_LIBS) $(MEMORY_LIBS)

# pictures, hand-off views and timing tables of the layout
include flow/picture.mk
include flow/views.mk
include scripts/tables.mk

# quick checks: each unit testbench, the reference model's tests, and the faulty layouts and inputs that the target
# check and the own scripts must reject; every one counts, and a check that cannot run counts as failed
UNIT_BENCHES = $(basename $(notdir $(wildcard tests/unit/*.f)))
TEST_LOGS = $(BUILD)/test
test:
	@mkdir -p $(TEST_LOGS); passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  log=$(TEST_LOGS)/$$bench.log; \
	  if $(SIMULATE) $${bench}_tb tests/unit/$$bench.f > $$log 2>&1 \
	    && grep -E '^(PASS|FAIL)' $$log | tail -1 | grep -q '^PASS'; then \
	    echo "pass $$bench"; passed=$$((passed + 1)); \
	  else echo "FAIL $$bench, see $$log"; failed=$$((failed + 1)); fi; \
	done; \
	log=$(TEST_LOGS)/model.log; $(PYTHON) tests/model/run_tests.py > $$log 2>&1; status=$$?; \
	counts=$$(tail -1 $$log | sed -n 's/^\([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p'); \
	if [ -n "$$counts" ]; then set -- $$counts; else set -- 0 1; fi; \
	if [ $$status -ne 0 ] && [ $$2 -eq 0 ]; then set -- $$1 1; fi; \
	echo "model: $$1 passed, $$2 failed, see $$log"; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	log=$(TEST_LOGS)/targets.log; $(MAKE) --no-print-directory -s check-targets-cases > $$log 2>&1; status=$$?; \
	good=$$(grep -c '^pass ' $$log); bad=$$(grep -c '^FAIL ' $$log); \
	if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then bad=1; fi; \
	echo "layout target cases: $$good passed, $$bad failed, see $$log"; passed=$$((passed + good)); failed=$$((failed + bad)); \
	log=$(TEST_LOGS)/scripts.log; $(MAKE) --no-print-directory -s scripts-cases > $$log 2>&1; status=$$?; \
	good=$$(grep -c '^pass ' $$log); bad=$$(grep -c '^FAIL ' $$log); \
	if [ $$status -ne 0 ] && [ $$bad -eq 0 ]; then bad=1; fi; \
	echo "own script cases: $$good passed, $$bad failed, see $$log"; passed=$$((passed + good)); failed=$$((failed + bad)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# sign-off of the layout after the ECO: every stage, the ECO and the views, then the command and the project's own
# checks of what it does not measure; a check is added to the run by adding its make target to SIGNOFF_SCRIPTS
SIGNOFF_SCRIPTS = scan-sim xcheck xcheck-layout bist-paths vt-share equivalence-final equivalence-final-case \
  macro-activity macro-clock-netlist
SIGNOFF_FAILED = $(BUILD)/signoff.failed
SIGNOFF_JOBS = 8
# --record renews runs/signoff.csv after a change that moves the figures; --release judges the release bars
SIGNOFF_FLAGS =
signoff-level: $(STAMPS)/eco.done $(VIEWS)/views.done
	rm -f $(SIGNOFF_FAILED)
	signoff run $(SIGNOFF_CONFIG) -D flow=$(ECO) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
	  FINAL_DEF=$(ECO_RESULTS)/6_final.def || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)

# every level in turn, each in its own build folder; the derivative runs even when the released part fails
LEVELS = maputo_cta maputo_cta_x2 maputo_cta_compact
signoff:
	status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; exit $$status

CHECK_DIR = $(BUILD)/checks

# the clock tree hooks' check that every macro clock pin is driven by its own gate, on the placed layout and on a
# copy in which one macro pin is moved onto the free-running clock net, which it must refuse
macro-gates-case: $(STAMPS)/place.done
	mkdir -p $(CHECK_DIR)
	FLOW_DATABASE=$(RESULTS)/3_place.odb $(LAYOUT_SHELL) flow/macro_gates_case.tcl > $(CHECK_DIR)/macro_gates_case.log 2>&1 \
	  || { tail -3 $(CHECK_DIR)/macro_gates_case.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(CHECK_DIR)/macro_gates_case.log

# the table of regions of a level with its own arrangement: the rows left in each region of the floorplan, the cells
# of the units planned there from maputo_cta's placed layout, and the cells that this level's placement put there
REGIONS = $(LEVEL_DIR)/regions.json
REGION_SOURCE = build/flow/results/asap7/maputo_cta/base/3_place.odb
REGION_DIR = $(BUILD)/regions
REGION_TABLE = doc/regions$(LEVEL_SUFFIX).rst
region-table: placed-def
	$(MAKE) --no-print-directory place LEVEL=maputo_cta
	mkdir -p $(REGION_DIR)
	FLOW_DATABASE=$(REGION_SOURCE) FLOW_UNIT_CELLS=$(REGION_DIR)/maputo_cta_placed.tsv $(LAYOUT_SHELL) flow/unit_cells.tcl \
	  > $(REGION_DIR)/maputo_cta_placed.log 2>&1 || { tail -3 $(REGION_DIR)/maputo_cta_placed.log; exit 1; }
	FLOW_DATABASE=$(RESULTS)/3_place.odb FLOW_UNIT_CELLS=$(REGION_DIR)/placed.tsv $(LAYOUT_SHELL) flow/unit_cells.tcl \
	  > $(REGION_DIR)/placed.log 2>&1 || { tail -3 $(REGION_DIR)/placed.log; exit 1; }
	$(PYTHON) scripts/region_table.py --floorplan $(FLOORPLAN_DEF) $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS)) \
	  --regions $(REGIONS) --units $(REGION_DIR)/maputo_cta_placed.tsv --placed $(REGION_DIR)/placed.tsv \
	  --density $(PLACE_DENSITY) --output $(REGION_TABLE)
.PHONY: region-table

# the same table with the whole ID decoder planned in the history channel, which it must refuse
region-table-case: region-table
	$(PYTHON) -c "import json, sys; plan = json.load(open(sys.argv[1])); \
	  [region['units'].update({'u_id_decoder': 1.0}) if 'u_id_decoder' in region['units'] and region['units']['u_id_decoder'] < 0.5 \
	  else region['units'].pop('u_id_decoder', None) for region in plan['regions']]; \
	  json.dump(plan, open(sys.argv[2], 'w'))" $(REGIONS) $(REGION_DIR)/case.json
	scripts/expect_failure.sh $(REGION_DIR)/case.log "FAIL history channel" "FAIL region table: 1 regions lie above" -- \
	  $(PYTHON) scripts/region_table.py --floorplan $(FLOORPLAN_DEF) $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS)) \
	  --regions $(REGION_DIR)/case.json --units $(REGION_DIR)/maputo_cta_placed.tsv --density $(PLACE_DENSITY) \
	  --output $(REGION_DIR)/case.rst
.PHONY: region-table-case

# the floorplan's check that every macro pin edge faces a clear channel, on the floorplan as built and on a copy in
# which the model copy stands in the queue's pin channel, which it must refuse
channels-case: $(STAMPS)/pdn.done
	mkdir -p $(CHECK_DIR)
	FLOW_DATABASE=$(RESULTS)/2_floorplan.odb FLOW_OUTLINE=$(abspath $(OUTLINE).tcl) FLOW_LEVEL=$(LEVEL) \
	  $(LAYOUT_SHELL) flow/channels_case.tcl > $(CHECK_DIR)/channels_case.log 2>&1 \
	  || { tail -3 $(CHECK_DIR)/channels_case.log; exit 1; }
	grep -E '^(pass|FAIL) ' $(CHECK_DIR)/channels_case.log
.PHONY: channels-case

# continuous integration: synthesis to placement, held to its constraints, macros and supplies
ci-flow: $(STAMPS)/place.done placed-def
	mkdir -p $(CHECK_DIR)
	for sdc in $(FLOW_SDC) $(foreach m,$(MODES),constraints/$(m).sdc); do \
	  FLOW_SLOW_LIBS="$(SLOW_STANDARD_LIBS) $(MEMORY_LIBS)" FLOW_DATABASE=$(RESULTS)/3_place.odb FLOW_CHECK_SDC=$$sdc \
	    FLOW_CHECK_DIR=$(CHECK_DIR) $(LAYOUT_SHELL) flow/check_constraints.tcl > $(CHECK_DIR)/$$(basename $$sdc .sdc).log 2>&1 \
	    || { grep FAIL $(CHECK_DIR)/$$(basename $$sdc .sdc).log; cat $(CHECK_DIR)/$$(basename $$sdc .sdc).setup.txt; exit 1; }; \
	done
	FLOW_DATABASE=$(RESULTS)/3_place.odb FLOW_CHECK_DIR=$(CHECK_DIR) $(LAYOUT_SHELL) flow/check_layout.tcl \
	  > $(CHECK_DIR)/layout.log 2>&1 || { grep FAIL $(CHECK_DIR)/layout.log; exit 1; }
	cat $(SYNTH_DIR)/cells.txt $(BUILD)/scan_chains.tsv

print-%:
	@echo $($*)

clean:
	rm -rf $(BUILD)
include scripts/scripts.mk
include tests/macro_clock/macro_clock.mk
include tests/survivors/survivors.mk
include scripts/targets.mk

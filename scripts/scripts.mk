# the project's own checks of what sign-off does not measure
.PHONY: scan-sim xcheck xcheck-rtl xcheck-synth xcheck-layout bist-paths vt-share scripts-cases \
  scan-sim-case xcheck-case bist-paths-case vt-share-case pin-map-case drc-draws drc-draws-case view-changes-case \
  macro-activity macro-activity-case

SCRIPTS_DIR = $(if $(filter maputo_cta,$(LEVEL)),build/scripts,$(BUILD)/scripts)
SCRIPTS_THREADS = 3
SIMULATE ?= tools/simulate.sh
MACRO_MODELS = $(sort $(wildcard sim/macros/*.sv))
RTL_CELL_MODELS = $(sort $(wildcard sim/cells/*.sv))
CELL_MODELS = $(SCRIPTS_DIR)/cells/asap7_cells.v
LEF_OPTIONS = $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS))

# eight blob buffers, four track tables, four histories, the queue and a model copy a lane
MACRO_COUNT = $(shell expr 17 + $(PROJ_LANES))
SLVT_MAX_PCT = 35

# The derivative's top holds maputo_cta as u_cta, so every instance name of its netlist and layout starts with
# that prefix, and its benches take the design file's define that instantiates it.
INSTANCE_PREFIX ?= $(if $(filter maputo_cta,$(CELL)),,u_cta.)
BENCH_DEFINES ?= $(shell $(PYTHON) -c "import json, sys; \
  print(' '.join(json.load(open(sys.argv[1]))['bench'].get('defines', [])))" $(DESIGN_FILE))
DEFINE_OPTIONS = $(addprefix --define ,$(BENCH_DEFINES))

# the final netlist and DEF once the flow has written them, else the placed ones
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_DEF = $(RESULTS)/6_final.def
PLACED_NETLIST = $(SCRIPTS_DIR)/placed.v
LAYOUT_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
LAYOUT_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))

$(PLACED_NETLIST): private THREADS = $(SCRIPTS_THREADS)
$(PLACED_NETLIST): $(STAMPS)/place.done flow/write_netlist.tcl
	mkdir -p $(dir $@)
	FLOW_DATABASE=$(RESULTS)/3_place.odb FLOW_NETLIST=$@ $(LAYOUT_SHELL) flow/write_netlist.tcl > $@.log 2>&1 \
	  || (tail $@.log; exit 1)

# run-time copy of the kit's cell models, one set for each threshold flavour
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit-dir $(PLATFORM_DIR)/verilog/stdcell --output $@

# scan shift through every chain, both clocks at the shift period
scan-sim: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --netlist $(LAYOUT_NETLIST) --chains $(CHAIN_REPORT) \
	  --models $(CELL_MODELS) $(MACRO_MODELS) $(DEFINE_OPTIONS) --simulator "$(SIMULATE)" \
	  --work $(SCRIPTS_DIR)/scan_shift --threads $(SCRIPTS_THREADS)

# no control output unknown after reset, in four states from an unknown start
xcheck: xcheck-rtl xcheck-synth

xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --label rtl --files $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) \
	  $(DEFINE_OPTIONS) --simulator "$(SIMULATE)" --work $(SCRIPTS_DIR)/xcheck --threads $(SCRIPTS_THREADS)

xcheck-synth: $(STAMPS)/synth.done $(CELL_MODELS)
	$(PYTHON) scripts/xcheck.py --label synth --files $(NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  $(DEFINE_OPTIONS) --simulator "$(SIMULATE)" --work $(SCRIPTS_DIR)/xcheck --threads $(SCRIPTS_THREADS)

xcheck-layout: $(LAYOUT_NETLIST) $(CELL_MODELS)
	$(PYTHON) scripts/xcheck.py --label layout --files $(LAYOUT_NETLIST) $(CELL_MODELS) $(MACRO_MODELS) \
	  $(DEFINE_OPTIONS) --simulator "$(SIMULATE)" --work $(SCRIPTS_DIR)/xcheck --threads $(SCRIPTS_THREADS)

# functional memory paths without a register stage of BIST
bist-paths: $(LAYOUT_NETLIST)
	$(PYTHON) scripts/bist_paths.py $(LAYOUT_NETLIST) --macros $(MACRO_COUNT) --bist-scope $(INSTANCE_PREFIX)u_mbist \
	  $(LEF_OPTIONS)

vt-share: $(LAYOUT_NETLIST)
	$(PYTHON) scripts/vt_share.py $(LAYOUT_NETLIST) --max-slvt-pct $(SLVT_MAX_PCT)

# macro clock cycles, chip-enable duty and workload power of a whole sign-off run; MACRO_ACTIVITY_RST also writes
# the tables for a run record
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
MACRO_ACTIVITY_LABEL ?= $(SIGNOFF_OUT)
macro-activity:
	$(PYTHON) scripts/macro_activity.py $(SIGNOFF_OUT) --limits signoff/$(LEVEL).limits.toml --macros $(MACRO_COUNT) \
	  $(if $(MACRO_ACTIVITY_RST),--rst $(MACRO_ACTIVITY_RST) --label "$(MACRO_ACTIVITY_LABEL)")

# each check on a small faulty input, where it must fail and name the fault
scripts-cases: scan-sim-case xcheck-case bist-paths-case vt-share-case pin-map-case views-readback-case drc-draws-case \
  view-changes-case macro-activity-case

CASE_LOGS = $(SCRIPTS_DIR)/cases

# The precision cases run a copy of each bench at the cell models' 10 ps precision, which rounds the 0.625 ns half
# period of a 1.25 ns clock to 0.63 ns, so the measured periods must fail. The shift copy runs at 1.25 ns, because
# the 10 ns shift period is exact at 10 ps, and the reset copy runs on the rtl, where only the clocks are wrong.
PRECISION_CASE = sed 's/timeprecision 1ps;/timeprecision 10ps;/'

scan-sim-case: $(CELL_MODELS)
	scripts/expect_failure.sh $(CASE_LOGS)/scan_shift.log "CHAIN 2 FAIL" "reads as length 2" \
	  "CHAIN 9 FAIL" "stream of scan_in[10]" "CHAIN 10 FAIL" "CHAIN 12 FAIL" "length 3, non-inverting" \
	  "CHAIN 5 PASS" "12 of 16 chains passed" -- \
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_faults/maputo_cta.sv \
	  --chains tests/cases/scan_shift_faults/chains.tsv --models $(CELL_MODELS) --simulator "$(SIMULATE)" \
	  --work $(CASE_LOGS)/scan_shift --threads 1
	mkdir -p $(CASE_LOGS)/scan_shift_precision
	$(PRECISION_CASE) scripts/scan_shift_tb.sv > $(CASE_LOGS)/scan_shift_precision/scan_shift_tb.sv
	! cmp -s scripts/scan_shift_tb.sv $(CASE_LOGS)/scan_shift_precision/scan_shift_tb.sv
	scripts/expect_failure.sh $(CASE_LOGS)/scan_shift_precision.log "CLOCK clk period 1.260 ns" \
	  "FAIL scan_shift: clk period 1.260 ns, not 1.250 ns" "FAIL scan_shift: aclk period 1.260 ns, not 1.250 ns" -- \
	  $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_faults/maputo_cta.sv \
	  --chains tests/cases/scan_shift_faults/chains.tsv --models $(CELL_MODELS) --simulator "$(SIMULATE)" \
	  --work $(CASE_LOGS)/scan_shift_precision --threads 1 --period-ns 1.25 \
	  --bench $(CASE_LOGS)/scan_shift_precision/scan_shift_tb.sv

xcheck-case:
	scripts/expect_failure.sh $(CASE_LOGS)/xcheck.log "XCHECK FAIL irq unknown" \
	  "XCHECK FAIL dsp_result_data while dsp_result_valid unknown" -- \
	  $(PYTHON) scripts/xcheck.py --label unreset --files tests/cases/xcheck_unreset/maputo_cta.sv \
	  --simulator "$(SIMULATE)" --work $(CASE_LOGS)/xcheck --threads 1
	mkdir -p $(CASE_LOGS)/xcheck_precision
	$(PRECISION_CASE) scripts/xcheck_tb.sv > $(CASE_LOGS)/xcheck_precision/xcheck_tb.sv
	! cmp -s scripts/xcheck_tb.sv $(CASE_LOGS)/xcheck_precision/xcheck_tb.sv
	scripts/expect_failure.sh $(CASE_LOGS)/xcheck_precision.log "rtl: XCHECK PASS" \
	  "FAIL xcheck rtl: clk period 1.260 ns, not 1.250 ns" "FAIL xcheck rtl: aclk period 2.520 ns, not 2.500 ns" -- \
	  $(PYTHON) scripts/xcheck.py --label rtl --files $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) \
	  $(DEFINE_OPTIONS) --simulator "$(SIMULATE)" --work $(CASE_LOGS)/xcheck_precision --threads 1 \
	  --bench $(CASE_LOGS)/xcheck_precision/xcheck_tb.sv

bist-paths-case:
	scripts/expect_failure.sh $(CASE_LOGS)/bist_paths.log "PASS u_good_mem.u_macro" \
	  "FAIL u_staged_mem.u_macro (fakeram7_256x32): register u_staged_mem.address_stage" \
	  "register u_staged_mem.read_stage stands between u_unit.staged_data and rd_out[0]" \
	  "FAIL u_bare_mem.u_macro (fakeram7_256x32): no bist_mode multiplexer" -- \
	  $(PYTHON) scripts/bist_paths.py tests/cases/bist_paths_staged.v --macros 3 --bist-scope u_mbist $(LEF_OPTIONS)

vt-share-case:
	scripts/expect_failure.sh $(CASE_LOGS)/vt_share.log "FAIL slvt_share: 40.0% of 5 cells" -- \
	  $(PYTHON) scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v --max-slvt-pct $(SLVT_MAX_PCT)

pin-map-case:
	scripts/expect_failure.sh $(CASE_LOGS)/pin_map.log "pins without a location in the DEF: scan_out[7]" -- \
	  $(PYTHON) scripts/pin_map.py --chains tests/cases/pin_map_missing_pin/chains.tsv \
	  --def tests/cases/pin_map_missing_pin/layout.def --output $(CASE_LOGS)/pin_map.rst

# further draws of sign-off's DRC windows on the ECO layout, beside the draw of the last whole
# sign-off run, each run once a layout; the tally fails when a draw's drc check failed or its windows cannot be placed
DRC_SEEDS = 2 3 4
DRC_DRAWS_DIR = $(BUILD)/drc_draws
DRC_DEFAULT_RUN ?= build/signoff/$(LEVEL)
DRC_PYTHON = $(or $(PYTHON_EXE),python3)
drc-draws: $(STAMPS)/eco.done
	mkdir -p $(DRC_DRAWS_DIR)
	for seed in $(DRC_SEEDS); do \
	  $(PYTHON) flow/parasitics_of.py $(DRC_DRAWS_DIR)/seed$$seed/report.json $(ECO_RESULTS)/6_final.def 2>/dev/null \
	    || signoff run $(SIGNOFF_CONFIG) -D flow=$(ECO) --only drc --seed $$seed -j 4 --out $(DRC_DRAWS_DIR)/seed$$seed \
	    > $(DRC_DRAWS_DIR)/seed$$seed.log 2>&1; tail -1 $(DRC_DRAWS_DIR)/seed$$seed.log; \
	done
	$(DRC_PYTHON) scripts/drc_windows.py --def $(ECO_RESULTS)/6_final.def --run default=$(DRC_DEFAULT_RUN) \
	  $(foreach seed,$(DRC_SEEDS),--run seed$(seed)=$(DRC_DRAWS_DIR)/seed$(seed)) --table $(DRC_DRAWS_DIR)/draws.rst \
	  --title "DRC window draws of $(LEVEL)"

view-changes-case:
	scripts/expect_failure.sh $(CASE_LOGS)/view_changes.log "after/block_func.sdc is missing" -- \
	  $(PYTHON) scripts/view_changes.py --before tests/cases/view_changes_missing/before \
	  --after tests/cases/view_changes_missing/after

drc-draws-case:
	scripts/expect_failure.sh $(CASE_LOGS)/drc_windows.log "0 window layouts for 2 windows run" -- \
	  $(DRC_PYTHON) scripts/drc_windows.py --def tests/cases/drc_windows_missing/layout.def \
	  --run short=tests/cases/drc_windows_missing

macro-activity-case:
	scripts/expect_failure.sh $(CASE_LOGS)/macro_activity.log "no activity line for u_track_mem_c2.u_macro.clk" -- \
	  $(PYTHON) scripts/macro_activity.py tests/cases/macro_activity_missing_clock \
	  --limits signoff/maputo_cta.limits.toml --macros 18

# the spare cells of the ECO layout, for the integration notes
SPARE_LIST = doc/spares$(LEVEL_SUFFIX).rst
spare-list: $(STAMPS)/eco.done
	$(PYTHON) scripts/spare_list.py $(ECO_RESULTS)/6_final.def --cell $(LEVEL) \
	  --command "make spare-list$(if $(LEVEL_SUFFIX), LEVEL=$(LEVEL))" > $(SPARE_LIST).new
	mv $(SPARE_LIST).new $(SPARE_LIST)
.PHONY: spare-list

# the released pins of a level, from the LEF abstract of a release, for the floorplan of a new layout
FROZEN_PINS_RELEASE = 48385f2
FROZEN_PINS_LEF = views/$(if $(LEVEL_SUFFIX),$(LEVEL)/)$(LEVEL).lef
frozen-pins:
	mkdir -p build/scripts
	git show $(FROZEN_PINS_RELEASE):$(FROZEN_PINS_LEF) > build/scripts/$(LEVEL).released.lef
	$(PYTHON) scripts/frozen_pins.py build/scripts/$(LEVEL).released.lef \
	  --source "release $(FROZEN_PINS_RELEASE)'s $(FROZEN_PINS_LEF)" > flow/pins/$(LEVEL).tcl
.PHONY: frozen-pins

# a level in another outline takes maputo_cta's released pins, each on its edge and layer and in its order, the
# north interfaces moved as blocks to the centres that the level's floorplan gives them
MAPPED_PINS_LEF = views/maputo_cta.lef
mapped-pins:
	$(PYTHON) scripts/mapped_pins.py $(MAPPED_PINS_LEF) --released-outline flow/outline.json --outline $(OUTLINE).json \
	  $(MAPPED_PINS_GROUPS) --source "maputo_cta's $(MAPPED_PINS_LEF), mapped onto $(OUTLINE).json" \
	  > flow/pins/$(LEVEL).tcl
.PHONY: mapped-pins

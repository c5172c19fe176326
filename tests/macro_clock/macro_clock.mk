# macro clocks of the released level: a checker bound to every memory wrapper, the bench's workload and BIST runs,
# gate enables held open and closed, and the macro models' BIST order and stall checks on planted faults
.PHONY: macro-clock macro-clock-cases macro-order-cases

MACRO_CLOCK_DIR = build/scripts/macro_clock
MACRO_CLOCK_SOURCES = $(RTL_CELL_MODELS) \
  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/maputo_cta_tb.sv
MACRO_CLOCK_BENCH = $(PYTHON) tests/macro_clock/macro_clock.py --simulator "$(SIMULATE)" --threads 1 --macros 18 \
  --top macro_clock_harness --models $(MACRO_MODELS) \
  --files $(MACRO_CLOCK_SOURCES) tests/macro_clock/macro_clock_check.sv tests/macro_clock/macro_clock_harness.sv
MACRO_ORDER_BENCH = $(PYTHON) scripts/patched_bench.py --simulator "$(SIMULATE)" --threads 1 \
  --models $(MACRO_MODELS) --files $(MACRO_CLOCK_SOURCES)
MACRO_CLOCK_PERIOD = +period_ns=1.25

# every macro clocked exactly in the cycles that select it, in func and in bist; then the march checks with the
# models under a picosecond timescale, since they judge idle time and not idle edges
macro-clock:
	$(MACRO_CLOCK_BENCH) --work $(MACRO_CLOCK_DIR)/clean \
	  --run "+test=workload $(MACRO_CLOCK_PERIOD)" --run "+test=bist +bist_order $(MACRO_CLOCK_PERIOD)"
	$(MACRO_ORDER_BENCH) --work $(MACRO_CLOCK_DIR)/timescale --models-timescale 1ps/1ps \
	  --run "+test=bist +bist_order $(MACRO_CLOCK_PERIOD)" \
	  --run "+test=probes +part=memory +bist_sweep=all $(MACRO_CLOCK_PERIOD)"

# the track table's gate enable held open and held closed in each mode, which the checker must flag
macro-clock-cases:
	$(MACRO_CLOCK_BENCH) --work $(MACRO_CLOCK_DIR)/held --held u_track_mem_c0 \
	  --run "+test=workload +gate_held=open $(MACRO_CLOCK_PERIOD)" \
	  --run "+test=workload +gate_held=closed $(MACRO_CLOCK_PERIOD)" \
	  --run "+test=bist +bist_order +gate_held=open $(MACRO_CLOCK_PERIOD)" \
	  --run "+test=bist +bist_order +gate_held=closed $(MACRO_CLOCK_PERIOD)"

# the macro models' order check on the histories' BIST address bit 5 inverted, and their stall check on a march
# that holds for 2,000 cycles, each on a patched copy; the models run under a picosecond timescale in the second
macro-order-cases:
	$(MACRO_ORDER_BENCH) --work $(MACRO_CLOCK_DIR)/order --patch tests/macro_clock/march_order.patch \
	  --expect-fail 'u_hist_mem_c[0-3]\.u_macro: BIST .* where March C- begins' \
	  --run "+test=bist +bist_order $(MACRO_CLOCK_PERIOD)"
	$(MACRO_ORDER_BENCH) --work $(MACRO_CLOCK_DIR)/stall --patch tests/macro_clock/march_stall.patch \
	  --models-timescale 1ps/1ps --expect-fail 'the BIST march stopped in element 2 .* idle for 2000 cycles' \
	  --run "+test=bist +bist_order $(MACRO_CLOCK_PERIOD)"

# own count of the macro clock edges on a netlist, in the power window of a sign-off run, against that run's clock
# pin activity; NETLIST already names the synthesized netlist, so the netlist counted is MACRO_COUNT_NETLIST
.PHONY: macro-clock-netlist macro-clock-netlist-case

MACRO_COUNT_NETLIST ?= $(ECO_RESULTS)/6_final.v
MACRO_COUNT_DIR = $(MACRO_CLOCK_DIR)/netlist_$(LEVEL)
MACRO_COUNT_RST ?= $(MACRO_COUNT_DIR)/macro_count.rst
MACRO_COUNT_LABEL ?= $(SIGNOFF_OUT)
MACRO_COUNT_THREADS = 4

# release 1.2's macro clock cycles in its power window (run record B1)
ifeq ($(CELL),maputo_cta)
MACRO_CLOCK_RELEASE_1_2 = 1368360
else
MACRO_CLOCK_RELEASE_1_2 = 1437958
endif

# The kit's cell models set a 10 ps precision, which the locked bench does not override, so they are compiled last.
# Ahead of the bench they would round its 0.625 ns half period to 0.63 ns and stretch the workload past sign-off's
# window.
MACRO_COUNT_FILES = tb/maputo_cta_tb.sv tests/macro_clock/macro_clock_count.sv $(MACRO_COUNT_NETLIST) $(MACRO_MODELS) \
  $(CELL_MODELS)

macro-clock-netlist: $(CELL_MODELS)
	mkdir -p $(MACRO_COUNT_DIR)
	$(PYTHON) tests/macro_clock/compare_count.py run --signoff-out $(SIGNOFF_OUT) --netlist $(MACRO_COUNT_NETLIST) \
	  --files $(MACRO_COUNT_FILES) $(DEFINE_OPTIONS) --macros $(MACRO_COUNT) --simulator "$(SIMULATE)" \
	  --threads $(MACRO_COUNT_THREADS) --work $(MACRO_COUNT_DIR) --counts $(MACRO_COUNT_DIR)/counts.json
	$(PYTHON) tests/macro_clock/compare_count.py compare --counts $(MACRO_COUNT_DIR)/counts.json \
	  --signoff-out $(SIGNOFF_OUT) --macros $(MACRO_COUNT) --release-cycles $(MACRO_CLOCK_RELEASE_1_2) \
	  --rst $(MACRO_COUNT_RST) --label "$(MACRO_COUNT_LABEL)"

# the counts of the last netlist run, else a committed set, against an activity that agrees with them, which must
# pass, and against a copy with the first track table's clock rate times 5, which must fail on that macro and the
# total; MACRO_COUNT_CASE_SIGNOFF copies a sign-off run's activity in place of the one written from the counts
MACRO_COUNT_CASE_COUNTS ?= $(firstword $(wildcard $(MACRO_COUNT_DIR)/counts.json) \
  tests/macro_clock/cases/netlist_counts.json)
MACRO_COUNT_CASE_SIGNOFF ?=
MACRO_COUNT_CASE_DIR = $(MACRO_CLOCK_DIR)/netlist_case_$(LEVEL)
MACRO_COUNT_CASE_MACRO = u_track_mem_c0
MACRO_COUNT_DOCTOR = $(PYTHON) tests/macro_clock/compare_count.py doctor --counts $(MACRO_COUNT_CASE_COUNTS) \
  --macro $(MACRO_COUNT_CASE_MACRO) $(if $(MACRO_COUNT_CASE_SIGNOFF),--signoff-out $(MACRO_COUNT_CASE_SIGNOFF))
MACRO_COUNT_COMPARE = $(PYTHON) tests/macro_clock/compare_count.py compare --counts $(MACRO_COUNT_CASE_COUNTS) \
  --release-cycles $(MACRO_CLOCK_RELEASE_1_2)

macro-clock-netlist-case:
	rm -rf $(MACRO_COUNT_CASE_DIR)
	$(MACRO_COUNT_DOCTOR) --factor 1 --out $(MACRO_COUNT_CASE_DIR)/agreeing
	$(MACRO_COUNT_COMPARE) --signoff-out $(MACRO_COUNT_CASE_DIR)/agreeing > $(MACRO_COUNT_CASE_DIR)/agreeing.log \
	  || { cat $(MACRO_COUNT_CASE_DIR)/agreeing.log; exit 1; }
	$(MACRO_COUNT_DOCTOR) --factor 5 --out $(MACRO_COUNT_CASE_DIR)/doctored
	scripts/expect_failure.sh $(MACRO_COUNT_CASE_DIR)/doctored.log "$(MACRO_COUNT_CASE_MACRO).u_macro: " \
	  "FAIL total: " -- $(MACRO_COUNT_COMPARE) --signoff-out $(MACRO_COUNT_CASE_DIR)/doctored

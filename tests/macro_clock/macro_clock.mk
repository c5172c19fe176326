# macro clocks of the released level: a checker bound to every memory wrapper, the bench's workload and BIST runs,
# gate enables held open and closed, and the macro models' BIST order and stall checks on planted faults
.PHONY: macro-clock macro-clock-cases macro-order-cases

MACRO_CLOCK_DIR = build/scripts/macro_clock
MACRO_CLOCK_SOURCES = $(RTL_CELL_MODELS) \
  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/maputo_cta_tb.sv
MACRO_CLOCK_BENCH = $(PYTHON) tests/macro_clock/macro_clock.py --simulator "$(SIMULATE)" --threads 1 --macros 18 \
  --top macro_clock_harness --models $(MACRO_MODELS) \
  --files $(MACRO_CLOCK_SOURCES) tests/macro_clock/macro_clock_check.sv tests/macro_clock/macro_clock_harness.sv
MACRO_ORDER_BENCH = $(PYTHON) scripts/verilator_bench.py --simulator "$(SIMULATE)" --threads 1 \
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

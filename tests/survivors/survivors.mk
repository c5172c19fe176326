# answers to mutant survivors of the seed draws that an own test catches: each case must fail on its change
.PHONY: survivor-cases

SURVIVOR_DIR ?= build/scripts/survivors
SURVIVOR_GATE_BENCH = $(PYTHON) tests/macro_clock/macro_clock.py --simulator "$(SIMULATE)" --threads 1 --macros 18 \
  --top macro_gate_open_harness --models $(MACRO_MODELS) \
  --files $(MACRO_CLOCK_SOURCES) tests/macro_clock/macro_clock_check.sv tests/survivors/macro_gate_open.sv
SURVIVOR_LANE_BENCH = $(PYTHON) scripts/patched_bench.py --simulator "$(SIMULATE)" --threads 1 --top assoc_lane_tb \
  --files $(shell cat tests/unit/assoc_lane.f)

# macro gate enables stuck open (maputo_cta, seed 2 mutant 18 and seed 3 mutant 19); then the association
# lane with row 76's live bit inverted (maputo_cta_x2, seed 3 mutant 26), which the unit bench's table check
# sees, with the history word built in every cycle (maputo_cta_x2, seed 2 mutant 97), which only the
# build gate's assertion sees, since the word written is the same, and with bit 6 of the best distance stuck
# at 0 (maputo_cta, run F11 mutant 30), which keeps the first blob of frame 4 against a nearer later one
survivor-cases:
	for wrapper in u_blob_mem_c3_b1 u_hist_mem_c3; do \
	  $(SURVIVOR_GATE_BENCH) --define OPEN_WRAPPER=$$wrapper --held $$wrapper --work $(SURVIVOR_DIR)/$$wrapper \
	    --run "+test=workload $(MACRO_CLOCK_PERIOD)" || exit 1; \
	done
	$(SURVIVOR_LANE_BENCH) --work $(SURVIVOR_DIR)/live_row_76 --patch tests/survivors/live_row_76.patch \
	  --expect-fail 'row 76 is [0-9a-f]+, expected 0+$$' --expect-fail 'FAIL: assoc_lane_tb' --run ""
	$(SURVIVOR_LANE_BENCH) --work $(SURVIVOR_DIR)/history_build --patch tests/survivors/history_build.patch \
	  --expect-fail 'rtl/assoc_lane\.sv:4[0-9][0-9]:' --expect-fail '^PASS: assoc_lane_tb' --run ""
	$(SURVIVOR_LANE_BENCH) --work $(SURVIVOR_DIR)/best_distance_bit6 --patch tests/survivors/best_distance_bit6.patch \
	  --expect-fail 'frame 4 association: row 0 is [0-9a-f]+, expected [0-9a-f]+$$' --expect-fail 'FAIL: assoc_lane_tb' --run ""

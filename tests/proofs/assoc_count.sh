#!/bin/sh
# equivalence of the association lane and its copy with count loaded in every idle cycle: [OUT]
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/assoc_count}
lanes=${PROJ_LANES:-1}
rm -rf "$out"
mkdir -p "$out/count" "$out/control"

# Both copies get an output that shows count outside IDLE. It adds no logic
# to the lane, and it gives the signal correspondence a point at which the
# two counts agree, without which the induction does not close.
view() {
  sed -e 's/^  output logic                        busy,$/  output logic                        busy,\n  output logic [8:0]                  count_view,/' \
      -e "s/^endmodule\$/  assign count_view = state == IDLE ? 9'd0 : count;\n\nendmodule/" rtl/assoc_lane.sv
}

# a copy whose idle state also loads REGISTER from SOURCE while frame_valid is low
# The load moved from the idle arm of the sequence into the frame group's
# next value, whose gate then opens in every idle cycle so that it can land.
mutant() {
  view | sed -e 's/^module assoc_lane$/module assoc_lane_mutant/' \
             -e 's/^  assign frame_enable = frame_start || /  assign frame_enable = state == IDLE || /' \
             -e "s/^    merge_led_next = merge_led;\$/    merge_led_next = merge_led;\n    if (state == IDLE) begin\n      $1_next = $2;\n    end/"
}

# miter of the lane and one copy from a start of zeros, proved in abc; the
# x of unreachable case arms and out-of-range selects reads as 0 in both
# The clock gates' latches and gated clocks are turned into logic on one
# global step, so every clock cycle takes two frames of the proof.
prove() {
  name=$1
  mutant "$2" "$3" > "$out/$name/assoc_lane_mutant.sv"
  if [ "$(grep -c "^      $2_next = $3;\$" "$out/$name/assoc_lane_mutant.sv")" != 2 ] \
      || ! grep -q '^  assign frame_enable = state == IDLE || ' "$out/$name/assoc_lane_mutant.sv" \
      || ! grep -q count_view "$out/$name/assoc_lane_mutant.sv"; then
    echo "FAIL: the copy of rtl/assoc_lane.sv for $name did not take its change"
    exit 1
  fi
  cat > "$out/$name/miter.ys" <<YOSYS
read_slang --ignore-assertions -G PROJ_LANES=$lanes --top assoc_lane --top assoc_lane_mutant rtl/maputo_cta_pkg.sv sim/cells/ICGx1_ASAP7_75t_R.sv rtl/cta_clock_gate.sv rtl/assoc_distance.sv $out/assoc_lane.sv $out/$name/assoc_lane_mutant.sv
proc
setattr -mod -unset top
flatten
opt_clean
miter -equiv -flatten assoc_lane assoc_lane_mutant miter
hierarchy -top miter
flatten
clk2fflogic
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
delete t:\$scopeinfo
setundef -zero
opt_clean
write_aiger -zinit $out/$name/miter.aig
YOSYS
  if ! yosys -q -l "$out/$name/miter.log" -s "$out/$name/miter.ys" > /dev/null 2>&1; then
    echo "FAIL: no miter for $name, see $out/$name/miter.log"
    exit 1
  fi
  yosys-abc -c "read_aiger $out/$name/miter.aig; print_stats; dprove -v" > "$out/$name/proof.log" 2>&1 || true
}

view > "$out/assoc_lane.sv"

# the surviving mutant: proved equivalent
prove count count frame_count
if grep -q "^Networks are equivalent" "$out/count/proof.log"; then
  echo "pass: count loaded in every idle cycle changes no output (PROJ_LANES=$lanes)"
else
  echo "FAIL: no proof that count loaded in every idle cycle changes no output, see $out/count/proof.log"
  exit 1
fi

# control: cur_frame is an output, so the same proof must fail
prove control cur_frame frame_number
if grep -q "^Networks are not equivalent" "$out/control/proof.log" && grep -q "was asserted in frame" "$out/control/proof.log"; then
  echo "pass: cur_frame loaded in every idle cycle fails the same proof, $(grep -o 'asserted in frame [0-9]*' "$out/control/proof.log")"
else
  echo "FAIL: the proof did not fail with cur_frame loaded in every idle cycle, see $out/control/proof.log"
  exit 1
fi

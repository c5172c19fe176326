#!/bin/sh
# equivalence of the association lane and its copy that loads own_addr in ROW_WRITE only while waiting for its slot: [OUT]
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/assoc_write_address}
lanes=${PROJ_LANES:-1}
rm -rf "$out"
mkdir -p "$out/write" "$out/control"

# Both copies take init_busy only until the first frame after a reset, as
# at the top, where blob_ready opens after the initialization pass. Both
# also show address_view, which is 1 where own_addr differs from row from
# ROW_SCAN to ROW_WRITE or a frame runs without that rule. It adds no logic
# to the lane and gives the induction the lane's own invariant.
view() {
  sed -e 's/^  input  logic                        init_busy,$/  input  logic                        init_request,/' \
      -e 's/^  output logic                        busy,$/  output logic                        busy,\n  output logic                        address_view,/' \
      -e 's/^  state_t        state;$/  state_t        state;\n  logic          init_busy;\n  logic          started;/' \
      -e 's/^endmodule$/  always_ff @(posedge clk) begin\n    if (rst) begin\n      started <= 1'"'"'b0;\n    end else if (frame_valid) begin\n      started <= 1'"'"'b1;\n    end\n  end\n\n  assign init_busy = init_request \&\& !started;\n  assign address_view = (state != IDLE \&\& !started)\n                        || (state inside {ROW_SCAN, ROW_FETCH, ROW_VELOCITY, ROW_BUILD, ROW_WRITE} \&\& own_addr != row);\n\nendmodule/' \
      rtl/assoc_lane.sv
}

# a copy whose STATE loads own_addr from row while own_next is low and holds
# it in the cycle of the write
mutant() {
  view | sed -e 's/^module assoc_lane$/module assoc_lane_mutant/' \
             -e "/^      $1: begin\$/,/^      end\$/{/^          own_addr <= row;\$/d;}" \
             -e "s/^      $1: begin\$/      $1: begin\n        if (!own_next) begin\n          own_addr <= row;\n        end/"
}

# miter of the lane and one copy from a start of zeros, proved in abc; the
# x of unreachable case arms and out-of-range selects reads as 0 in both
# The clock gates' latches and gated clocks are turned into logic on one
# global step, so every clock cycle takes two frames of the proof.
prove() {
  name=$1
  mutant "$2" > "$out/$name/assoc_lane_mutant.sv"
  if [ "$(grep -c '^        if (!own_next) begin$' "$out/$name/assoc_lane_mutant.sv")" != 1 ] \
      || [ "$(grep -c '^          own_addr <= row;$' "$out/$name/assoc_lane_mutant.sv")" != 3 ] \
      || ! grep -q address_view "$out/$name/assoc_lane_mutant.sv"; then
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
  # abc writes an undecided miter into its working folder
  (cd "$out/$name" && yosys-abc -c "read_aiger miter.aig; print_stats; $3" > proof.log 2>&1) || true
}

view > "$out/assoc_lane.sv"

# the surviving mutant: proved equivalent
prove write ROW_WRITE "dprove -v"
if grep -q "^Networks are equivalent" "$out/write/proof.log"; then
  echo "pass: own_addr loaded in ROW_WRITE only while waiting for the slot changes no output (PROJ_LANES=$lanes)"
else
  echo "FAIL: no proof that own_addr loaded in ROW_WRITE only while waiting changes no output, see $out/write/proof.log"
  exit 1
fi

# control: NEW_WRITE enters with the address of the last access, so the same
# change there must fail. Its counterexample needs a frame of 127 empty rows
# ahead of the first new track, and pdr finds it where dprove gives up.
prove control NEW_WRITE "pdr -T 600"
if grep -q "was asserted in frame" "$out/control/proof.log"; then
  echo "pass: the same change in NEW_WRITE fails the proof, $(grep -o 'asserted in frame [0-9]*' "$out/control/proof.log")"
else
  echo "FAIL: the proof did not fail with the change in NEW_WRITE, see $out/control/proof.log"
  exit 1
fi

#!/bin/sh
# equivalence of the reciprocal and its copy with bit 5 of the newton correction inverted in the rounding: [OUT]
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/proj_recip_round}
rm -rf "$out"
mkdir -p "$out/round" "$out/control"

# The rounding term asks whether the low 31 bits of the correction
# y0 * (m * y0 - 2^31) are zero. Those bits equal m * y0 * y0 modulo 2^31,
# and for no normalized depth m (2^15 to 2^16 - 1) with its table seed y0
# are they 0 or 32, so inverting bit 5 never changes the answer. From a start
# of zeros the pipeline does hold a correction of 0 until the first depth
# has passed its five stages, so the outputs are compared from the fifth
# edge on; the lanes use the reciprocal only for an LED read at least 16
# cycles after reset.
mutant() {
  sed -e 's/^module proj_recip ($/module proj_recip_mutant (/' -e "$1" rtl/proj_recip.sv
}

prove() {
  name=$1
  mutant "$2" > "$out/$name/proj_recip_mutant.sv"
  if [ "$(diff rtl/proj_recip.sv "$out/$name/proj_recip_mutant.sv" | grep -c '^>')" != 2 ]; then
    echo "FAIL: the copy of rtl/proj_recip.sv for $name did not take its change"
    exit 1
  fi
  cat > "$out/$name/pair.sv" <<'VERILOG'
module recip_pair (
  input  logic               clk,
  input  logic signed [21:0] depth,
  output logic               differ
);

  logic [4:0]  shift [2];
  logic        positive [2];
  logic [15:0] recip [2];
  logic [2:0]  filled;

  proj_recip u_design (.clk(clk), .depth(depth), .shift(shift[0]), .positive(positive[0]), .recip(recip[0]));
  proj_recip_mutant u_mutant (.clk(clk), .depth(depth), .shift(shift[1]), .positive(positive[1]), .recip(recip[1]));

  always_ff @(posedge clk) begin
    if (filled != 3'd5) begin
      filled <= filled + 3'd1;
    end
  end

  assign differ = filled == 3'd5 && {shift[0], positive[0], recip[0]} != {shift[1], positive[1], recip[1]};

endmodule
VERILOG
  cat > "$out/$name/pair.ys" <<YOSYS
read_slang --top recip_pair rtl/proj_recip.sv $out/$name/proj_recip_mutant.sv $out/$name/pair.sv
proc
flatten
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
delete t:\$scopeinfo
setundef -zero
opt_clean
write_aiger -zinit $out/$name/pair.aig
YOSYS
  if ! yosys -q -l "$out/$name/pair.log" -s "$out/$name/pair.ys" > /dev/null 2>&1; then
    echo "FAIL: no model for $name, see $out/$name/pair.log"
    exit 1
  fi
  (cd "$out/$name" && yosys-abc -c "read_aiger pair.aig; print_stats; dprove -v" > proof.log 2>&1) || true
}

# the surviving mutant: proved equivalent
prove round 's/correction\[30:0\] != 31'"'"'d0/(correction[30:0] ^ 31'"'"'d32) != 31'"'"'d0/'
if grep -q "^Networks are equivalent" "$out/round/proof.log"; then
  echo "pass: bit 5 of the correction inverted in the rounding changes no output from the fifth edge on"
else
  echo "FAIL: no proof that bit 5 of the correction inverted in the rounding changes no output, see $out/round/proof.log"
  exit 1
fi

# control: bit 21 of the low product stuck at 1 moves the quotient for 17 mantissas
prove control 's/43'"'"'(newton_low) + /43'"'"'(newton_low | 29'"'"'(1 << 21)) + /'
if grep -qi "^Networks are not equivalent" "$out/control/proof.log" && grep -q "was asserted in frame" "$out/control/proof.log"; then
  echo "pass: bit 21 of the low product stuck at 1 fails the same proof, $(grep -o 'asserted in frame [0-9]*' "$out/control/proof.log")"
else
  echo "FAIL: the proof did not fail with bit 21 of the low product stuck at 1, see $out/control/proof.log"
  exit 1
fi

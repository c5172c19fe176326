#!/bin/sh
# equivalence of the ID decoder and its copy whose walk ends in the unused state 10 instead of REST: [OUT]
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/proofs/id_decoder_rest}
rm -rf "$out"
mkdir -p "$out/rest" "$out/control"

# The codebook's clock gates are modelled as the clock enables they are,
# because the miter steps every register on one clock. Both copies share
# the model.
sed -e '/^    cta_clock_gate u_gate (/,/^    );/d' \
    -e 's/^    always_ff @(posedge word_clock) begin$/    always_ff @(posedge clk) if (rst | (code_we \&\& code_addr == 7'"'"'(w)) | scan_en) begin/' \
    rtl/id_codebook.sv > "$out/id_codebook.sv"
if grep -q "cta_clock_gate\|posedge word_clock" "$out/id_codebook.sv"; then
  echo "FAIL: the codebook model kept its clock gates"
  exit 1
fi

# a copy with one line of the walk changed from OLD to NEW
mutant() {
  awk -v old="$1" -v new="$2" '
    /^module id_decoder \($/ { sub(/id_decoder/, "id_decoder_mutant") }
    $0 == old && !done { $0 = new; done = 1 }
    { print }' rtl/id_decoder.sv
}

# miter of the decoder and one copy from a start of zeros, proved in abc
prove() {
  name=$1
  mutant "$2" "$3" > "$out/$name/id_decoder_mutant.sv"
  if [ "$(diff rtl/id_decoder.sv "$out/$name/id_decoder_mutant.sv" | grep -c '^>')" != 2 ]; then
    echo "FAIL: the copy of rtl/id_decoder.sv for $name did not take its change"
    exit 1
  fi
  cat > "$out/$name/miter.ys" <<YOSYS
read_slang --top id_decoder --top id_decoder_mutant $out/id_codebook.sv rtl/id_decoder.sv $out/$name/id_decoder_mutant.sv
proc
setattr -mod -unset top
flatten
opt_clean
miter -equiv -flatten id_decoder id_decoder_mutant miter
hierarchy -top miter
flatten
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

# the surviving mutant: state 10 falls to IDLE through the default arm, as REST does
prove rest "          state <= REST;" "          state <= state_t'(4'd10);"
if grep -q "^Networks are equivalent" "$out/rest/proof.log"; then
  echo "pass: the walk ending in state 10 instead of REST changes no output"
else
  echo "FAIL: no proof that the walk ending in state 10 changes no output, see $out/rest/proof.log"
  exit 1
fi

# control: hist_rd_addr is an output, so the same proof must fail
prove control "          hist_rd_addr <= row;" "          hist_rd_addr <= ~row;"
if grep -q "^Networks are not equivalent" "$out/control/proof.log" && grep -q "was asserted in frame" "$out/control/proof.log"; then
  echo "pass: the history read of the inverted row fails the same proof, $(grep -o 'asserted in frame [0-9]*' "$out/control/proof.log")"
else
  echo "FAIL: the proof did not fail with the history read of the inverted row, see $out/control/proof.log"
  exit 1
fi

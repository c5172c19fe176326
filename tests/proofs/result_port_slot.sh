#!/bin/sh
# equivalence of the result port and its copy with the slot counter running 0, 3, 2, 1: [OUT]
set -eu
cd "$(dirname "$0")/../.."
out=$(realpath -m "${1:-build/proofs/result_port_slot}")
lanes=${PROJ_LANES:-1}
rm -rf "$out"
mkdir -p "$out/down" "$out/control"

# a copy whose slot counter takes SUM for slot + 1
mutant() {
  sed -e 's/^module result_port$/module result_port_mutant/' \
      -e "s/^      slot <= slot + 2'd1;\$/      slot <= $1;/" rtl/result_port.sv
}

# The proof runs in two steps on both copies. First the counter's fanout is
# listed: slot must be read by its own increment and by one compare with 2
# (the observation reads' slot), and by nothing else. Then everything outside
# the input cone of that compare is deleted, the compare becomes the only
# output, and the two cones are proved equal in abc from a start of zeros.
# The cone holds no gated clock, so no clock needs to be turned into logic.
cut() {
  cat <<YOSYS
cd $1
select -assert-count 2 w:slot %co1 c:* %i
select -assert-count 1 w:slot %co1 t:\$add %i
select -assert-count 1 w:slot %co1 t:\$eq %i
select -set compare w:slot %co1 t:\$eq %i
tee -o $out/\$name/$1.compare dump @compare
select -set cone @compare %ci*
select -set outside w:* c:* %u @cone %d
delete @outside
select -set two @compare %co1 w:* %i
rename -enumerate -pattern slot_is_two_% @two
expose w:slot_is_two_*
cd ..
YOSYS
}

prove() {
  name=$1
  mutant "$2" > "$out/$name/result_port_mutant.sv"
  if [ "$(grep -c "^      slot <= $2;\$" "$out/$name/result_port_mutant.sv")" != 1 ]; then
    echo "FAIL: the copy of rtl/result_port.sv for $name did not take its change"
    exit 1
  fi
  {
    echo "read_slang --ignore-assertions -G PROJ_LANES=$lanes --top result_port --top result_port_mutant rtl/maputo_cta_pkg.sv sim/cells/ICGx1_ASAP7_75t_R.sv rtl/cta_clock_gate.sv rtl/result_obs.sv rtl/result_port.sv $out/$name/result_port_mutant.sv"
    echo "proc"
    echo "setattr -mod -unset top"
    echo "flatten"
    echo "opt_clean"
    cut result_port | sed "s/\\\$name/$name/"
    cut result_port_mutant | sed "s/\\\$name/$name/"
    cat <<YOSYS
miter -equiv -flatten result_port result_port_mutant miter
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
  } > "$out/$name/miter.ys"
  if ! yosys -q -l "$out/$name/miter.log" -s "$out/$name/miter.ys" > /dev/null 2>&1; then
    echo "FAIL: no miter for $name, see $out/$name/miter.log"
    exit 1
  fi
  for copy in result_port result_port_mutant; do
    if ! grep -q "connect .B 2'10" "$out/$name/$copy.compare"; then
      echo "FAIL: the compare that reads slot in $copy is not a compare with 2, see $out/$name/$copy.compare"
      exit 1
    fi
  done
  (cd "$out/$name" && yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > proof.log 2>&1) || true
}

# the surviving mutant: slot is 2 in the same cycles
prove down "(slot + 2'd1) ^ 2'b10"
if grep -q "^Networks are equivalent" "$out/down/proof.log"; then
  echo "pass: the slot counter running 0, 3, 2, 1 changes no output (PROJ_LANES=$lanes)"
else
  echo "FAIL: no proof that the slot counter running 0, 3, 2, 1 changes no output, see $out/down/proof.log"
  exit 1
fi

# control: with bit 0 inverted the counter stays at 0 and slot 2 never comes
prove control "(slot + 2'd1) ^ 2'b01"
if grep -q "^Networks are not equivalent" "$out/control/proof.log" && grep -q "was asserted in frame" "$out/control/proof.log"; then
  echo "pass: the slot counter held at 0 fails the same proof, $(grep -o 'asserted in frame [0-9]*' "$out/control/proof.log")"
else
  echo "FAIL: the proof did not fail with the slot counter held at 0, see $out/control/proof.log"
  exit 1
fi

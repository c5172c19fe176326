#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 4

# eqcheck refuses links in its path and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done

# a top parameter only where the level's top does not fix it
parameters=()
for parameter in ${EQ_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
gatesyn ref --top "$EQ_TOP" --threads "$THREADS" "${parameters[@]}" "${libs[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# an x that the rtl leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi
sed -e "s|@LIBS@|$(echo $EQ_LIBS | sed 's/ /, /g')|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@TOP@|$EQ_TOP|" \
  -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$EQ_BUDGET_S|" tools/eqcheck.yaml.in > "$work/job.yaml"

# only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out
exit $status

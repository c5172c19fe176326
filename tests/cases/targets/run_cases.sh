#!/usr/bin/env bash
# scripts/check_targets.py must pass on good/ and fail each case in faults.txt on the check named there
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0

pick() {
  if [ -f "$here/$1/$2" ]; then echo "$here/$1/$2"; else echo "$here/good/$2"; fi
}

run() {
  python3 "$root/scripts/check_targets.py" --placed "$(pick "$1" placed.def)" --floorplan "$(pick "$1" floorplan.def)" \
    --settings "$(pick "$1" config.mk)" --chains "$(pick "$1" chains.txt)" --level "${2:-maputo_cta}"
}

if output=$(run good); then
  echo "pass good"
  passed=$((passed + 1))
else
  echo "FAIL good: the check does not pass on the good layout"
  echo "$output"
  failed=$((failed + 1))
fi

while read -r name check level; do
  case "$name" in ''|'#'*|case) continue ;; esac
  output=$(run "$name" "$level")
  status=$?
  if [ "$status" -eq 1 ] && grep -q "^FAIL $check:" <<<"$output"; then
    echo "pass $name (fails $check)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected a failure of $check"
    echo "$output"
    failed=$((failed + 1))
  fi
done < "$here/faults.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

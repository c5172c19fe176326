#!/bin/sh
# LOG PATTERN... -- COMMAND...: the command must fail as a check (exit 1) and print every pattern
set -u
log=$1
shift
patterns=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns="$patterns$1
"
  shift
done
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
missing=$(printf "%s" "$patterns" | while IFS= read -r pattern; do
  grep -qF -- "$pattern" "$log" || echo "$pattern"
done)

if [ "$status" -eq 1 ] && [ -z "$missing" ]; then
  echo "pass $log: the check failed as expected"
  exit 0
fi
echo "FAIL $log: exit $status (1 expected)"
[ -n "$missing" ] && printf "  not printed: %s\n" "$missing"
tail -20 "$log"
exit 1

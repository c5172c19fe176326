#!/bin/sh
# Builds and runs the unit testbenches in Verilator from the repository root.
set -u

out=build/mem/unit
threads=2
failed=0

build() {
  name=$1
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal \
      --top-module "${name}_tb" -Mdir "$out/$name" -f "tests/unit/$name.f" \
      -o "${name}_tb" > "$out/$name/build.log" 2>&1; then
    echo "FAIL: $name does not build, see $out/$name/build.log"
    failed=1
    return 1
  fi
}

run() {
  name=$1
  shift
  log="$out/$name/run$(echo "$*" | tr -c 'a-zA-Z0-9_\n' '_').log"
  timeout 60 "$out/$name/${name}_tb" "$@" > "$log" 2>&1
  status=$?
  last=$(grep -E '^(PASS|FAIL)|FAIL:' "$log" | tail -1)
  case "$status:$last" in
    0:PASS*) echo "$last $*" ;;
    *) echo "FAIL: $name $* (exit $status), see $log"; failed=1 ;;
  esac
}

build sram_unit && run sram_unit
build cells_unit && run cells_unit
if build mbist_unit; then
  run mbist_unit
  for name in u_blob_mem_c0_b0 u_blob_mem_c2_b1 u_track_mem_c3 u_hist_mem_c1 u_queue_mem u_model_mem_l1; do
    run mbist_unit "+bist_corrupt=$name"
  done
fi

exit $failed

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_reset_events.sh
# Builds and runs the reset event testbench of the whole block
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_reset_events
rtl=$root/rtl

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) echo "usage: run_reset_events.sh [--rtl DIR] [--build DIR]" >&2; exit 2 ;;
  esac
done

mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                      "$root/design.json")
if [ ${#design[@]} -eq 0 ]; then
  echo "FAIL reset_events (no RTL files in design.json)"
  exit 1
fi

sources=("$root/tests/models/ICGx1_ASAP7_75t_R.v" "$rtl/macros/fakeram_256x64.v")
for file in "${design[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=("$root/tests/unit/reset_events_tb.sv")

mkdir -p "$build"
log=$build/reset_events.log
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module reset_events_tb \
     -Mdir "$build/obj" -o reset_events_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL reset_events (build, see $build/build.log)"
  exit 1
fi

timeout 900 "$build/obj/reset_events_tb" +verilator+rand+reset+2 > "$log" 2>&1
code=$?
summary=$(grep -E '^reset_events_tb: [0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
if [ $code -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed' \
   && ! grep -qE '^(ERROR|%Error)' "$log"; then
  echo "PASS $summary"
  exit 0
fi
echo "FAIL ${summary:-no summary} (see $log)"
grep -E '^(ERROR|FAIL|%Error)' "$log" | head -n 24
exit 1

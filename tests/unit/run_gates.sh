#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_gates.sh
# Builds and runs the clock-gate unit testbench
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_gates
rtl=$root/rtl
lanes_list="3 4 5 6"

while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes_list="$2"; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) echo "usage: run_gates.sh [--lanes \"3 4\"] [--rtl DIR] [--build DIR]" >&2; exit 2 ;;
  esac
done

# Another RTL folder (--rtl) is how a mutated copy is run against the checks.
sources=(
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
  "$rtl/cpm_clock_gate.sv"
  "$rtl/cpm_quarter_wave_rom.sv"
  "$rtl/cpm_lane.sv"
  "$rtl/cpm_lane_bank.sv"
  "$rtl/cpm_update.sv"
  "$root/tests/unit/gate_tb.sv"
)

mkdir -p "$build"
status=0
for lanes in $lanes_list; do
  work=$build/lanes$lanes
  log=$build/lanes$lanes.log
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gate_tb \
       -GLANES="$lanes" -Mdir "$work" -o gate_tb "${sources[@]}" > "$work.build.log" 2>&1; then
    echo "FAIL lanes $lanes (build, see $work.build.log)"
    status=1
    continue
  fi
  timeout 300 "$work/gate_tb" +seed="${SEED:-1}" > "$log" 2>&1
  code=$?
  summary=$(grep -E '^gate_tb: [0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed' \
     && ! grep -qE '^(ERROR|%Error)' "$log"; then
    echo "PASS lanes $lanes: $summary"
  else
    echo "FAIL lanes $lanes: ${summary:-no summary} (see $log)"
    grep -E '^(ERROR|FAIL|%Error)' "$log" | head -n 12
    status=1
  fi
done
exit $status

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_cdc_sweep.sh
# Builds and runs the crossing reset sweep testbench
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_cdc_sweep
rtl=$root/rtl

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) echo "usage: run_cdc_sweep.sh [--rtl DIR] [--build DIR]" >&2; exit 2 ;;
  esac
done

sources=(
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
  "$rtl/cpm_clock_gate.sv"
  "$rtl/cpm_sync.sv"
  "$rtl/cpm_reset_sync.sv"
  "$rtl/cpm_cdc_snapshot.sv"
  "$rtl/cpm_cdc_records.sv"
  "$root/tests/unit/cdc_sweep_tb.sv"
)

mkdir -p "$build"
log=$build/cdc_sweep.log
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cdc_sweep_tb \
     -Mdir "$build/obj" -o cdc_sweep_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL cdc_sweep (build, see $build/build.log)"
  exit 1
fi

status=0
for seed in ${SEEDS:-1 2 3}; do
  timeout 600 "$build/obj/cdc_sweep_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log.$seed" 2>&1
  code=$?
  summary=$(grep -E '^cdc_sweep_tb: [0-9]+ passed, [0-9]+ failed' "$log.$seed" | tail -n 1)
  if [ $code -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q ' 0 failed' \
     && ! grep -qE '^(ERROR|%Error)' "$log.$seed"; then
    echo "PASS seed $seed: $summary"
  else
    echo "FAIL seed $seed: ${summary:-no summary} (see $log.$seed)"
    grep -E '^(ERROR|FAIL|%Error)' "$log.$seed" | head -n 12
    status=1
  fi
done
exit $status

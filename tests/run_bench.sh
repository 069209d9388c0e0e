#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh
# Builds the top-level testbench and runs every entry
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=1.017253

runs=(
  "+test=workload"
  "+test=cases +case=basic +seed=1"
  "+test=cases +case=framing,fraction +seed=2"
  "+test=cases +case=registers +early_writes +seed=3"
  "+test=stall +case=fraction +seed=4"
  "+test=reset_compute +case=fraction +seed=5"
  "+test=reset_control +case=basic +seed=6"
  "+test=reset_both +case=fraction +seed=7"
  "+test=reset_snapshot +case=snapshot +seed=8"
  "+test=regport +case=basic +seed=9"
  "+test=cases +case=workload,basic +seed=10"
  "+test=reset_compute +case=basic +repeats=2 +seed=11"
)

# Build
mkdir -p "$build"
sources=(rtl/*_pkg.sv)
[ -e "${sources[0]}" ] || sources=()
for file in rtl/*.sv; do
  case "$file" in *_pkg.sv) ;; *) sources+=("$file") ;; esac
done
sources+=(rtl/macros/fakeram_256x64.v tests/models/ICGx1_ASAP7_75t_R.v tests/agadir_cpm_tb.sv)

if ! verilator --binary --timing -j 2 -Wno-fatal --top-module agadir_cpm_tb \
     -Mdir "$build/obj" -o agadir_cpm_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
status=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/agadir_cpm_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  printf '%-50s %6.2f s  %s\n' "$name" "$seconds" "$last"
  grep '^FIGURE ' "$log" | sed 's/^/    /'
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    status=1
  fi
done
printf '%-50s %6.2f s\n' "total" "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status

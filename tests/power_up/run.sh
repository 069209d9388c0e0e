#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Builds and runs the four-state power-up testbench
# ----------------------------------------------------------------------------
set -u

# An RTL directory other than rtl/ can be given to run the same testbench on
# a copy of the design.
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd) || exit 2
build=$root/build/power_up
name=$(echo "${rtl#"$root"/}" | tr '/' '_')
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if ! iverilog -g2012 -s power_up_tb -o "$build/$name.vvp" \
     "$rtl"/*.sv "$rtl/macros/fakeram_256x64.v" \
     "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/tests/power_up/power_up_tb.sv" \
     > "$build/$name.build.log" 2>&1; then
  grep -E ': (error|sorry):' "$build/$name.build.log" | grep -v 'constant selects in always_' | awk '!seen[$0]++' | head -n 20
  echo "POWER-UP FAIL: build of $rtl, see $build/$name.build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s.%N)
vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
code=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

last=$(grep -v '^\s*$' "$build/$name.log" | tail -n 1)
printf 'power-up on %s: %.1f s, log in %s\n' "$rtl" "$seconds" "$build/$name.log"
echo "$last"
[ "$code" -eq 0 ] && [ "$last" = "POWER-UP PASS" ]

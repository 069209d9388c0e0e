#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine.sh
# Builds and runs the engine unit testbench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_engine
lanes_list="3 4 5 6"
plusargs=()
refit=standin
cordic=standin

while [ $# -gt 0 ]; do
    case "$1" in
        --lanes) lanes_list="$2"; shift 2 ;;
        --corrupt) plusargs+=("+corrupt=$2"); shift 2 ;;
        --max-distance) plusargs+=("+max_distance=$2"); shift 2 ;;
        --stall) plusargs+=("+stall=$2"); shift 2 ;;
        --real-refit) refit=real; shift ;;
        --real-cordic) cordic=real; shift ;;
        *) echo "usage: run_engine.sh [--lanes \"3 4\"] [--corrupt WORD] [--max-distance N] [--stall PERCENT] [--real-refit] [--real-cordic]" >&2
           exit 2 ;;
    esac
done

defines=()
mkdir -p "$build"
python3 "$root/tests/unit/engine_check.py" case "$build/case" $refit

sources=(
    "$root/tests/models/ICGx1_ASAP7_75t_R.v"
    "$root/rtl/cpm_clock_gate.sv"
    "$root/rtl/cpm_quarter_wave_rom.sv"
    "$root/rtl/cpm_lane.sv"
    "$root/rtl/cpm_lane_bank.sv"
    "$root/rtl/cpm_peak.sv"
    "$root/rtl/cpm_update.sv"
    "$root/rtl/cpm_engine.sv"
    "$root/tests/unit/engine_tb.sv"
)
if [ "$cordic" = real ]; then
    sources+=("$root/rtl/cpm_atan_rom.sv" "$root/rtl/cpm_cordic.sv")
else
    sources+=("$root/tests/unit/engine_cordic_standin.sv")
    defines+=("+define+STANDIN_CORDIC")
fi
if [ "$refit" = real ]; then
    sources+=(
        "$root/rtl/cpm_fma.sv"
        "$root/rtl/cpm_gram_rom.sv"
        "$root/rtl/cpm_recip_seed_rom.sv"
        "$root/rtl/cpm_refit_seed.sv"
        "$root/rtl/cpm_refit_convert.sv"
        "$root/rtl/cpm_refit.sv"
    )
else
    sources+=("$root/tests/unit/engine_refit_standin.sv")
    defines+=("+define+STANDIN_REFIT")
fi

tag=refit_${refit}_cordic_$cordic
status=0
for lanes in $lanes_list; do
    work=$build/lanes${lanes}_$tag
    verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module engine_tb -GLANES="$lanes" -Mdir "$work" -o engine_tb "${defines[@]}" "${sources[@]}" > "$work.build.log" 2>&1 \
        || { cat "$work.build.log"; exit 1; }
    (cd "$root" && "$work/engine_tb" +case="$build/case" +trace="$build/trace_lanes${lanes}_$tag.txt" "${plusargs[@]}") \
        | tee "$build/run_lanes${lanes}_$tag.log"
    python3 "$root/tests/unit/engine_check.py" check "$build/case" "$build/trace_lanes${lanes}_$tag.txt" || status=1
done
exit $status

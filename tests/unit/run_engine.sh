#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_engine.sh
# Builds and runs the engine unit testbench
# ----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-3}

# Another RTL folder builds under a suffix of its own, so that it never
# overwrites the build of the repository's RTL.
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
if [ "$rtl" = "$root/rtl" ]; then
    suffix=${BUILD_SUFFIX:-}
else
    suffix=${BUILD_SUFFIX:-_$(printf '%s' "$rtl" | cksum | cut -d ' ' -f 1)}
fi
build=$root/build/unit_engine$suffix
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
    "$rtl/cpm_clock_gate.sv"
    "$rtl/cpm_quarter_wave_rom.sv"
    "$rtl/cpm_lane.sv"
    "$rtl/cpm_lane_bank.sv"
    "$rtl/cpm_peak.sv"
    "$rtl/cpm_update.sv"
    "$rtl/cpm_engine.sv"
    "$root/tests/unit/engine_tb.sv"
)
if [ "$cordic" = real ]; then
    sources+=("$rtl/cpm_atan_rom.sv" "$rtl/cpm_cordic.sv")
else
    sources+=("$root/tests/unit/engine_cordic_standin.sv")
    defines+=("+define+STANDIN_CORDIC")
fi
if [ "$refit" = real ]; then
    sources+=(
        "$rtl/cpm_fma.sv"
        "$rtl/cpm_gram_rom.sv"
        "$rtl/cpm_recip_seed_rom.sv"
        "$rtl/cpm_refit_seed.sv"
        "$rtl/cpm_refit_convert.sv"
        "$rtl/cpm_refit.sv"
    )
else
    sources+=("$root/tests/unit/engine_refit_standin.sv")
    defines+=("+define+STANDIN_REFIT")
fi

tag=refit_${refit}_cordic_$cordic
status=0
for lanes in $lanes_list; do
    work=$build/lanes${lanes}_$tag
    verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --top-module engine_tb -GLANES="$lanes" -Mdir "$work" -o engine_tb "${defines[@]}" "${sources[@]}" > "$work.build.log" 2>&1 \
        || { cat "$work.build.log"; exit 1; }
    (cd "$root" && "$work/engine_tb" +case="$build/case" +trace="$build/trace_lanes${lanes}_$tag.txt" "${plusargs[@]}") \
        | tee "$build/run_lanes${lanes}_$tag.log"
    python3 "$root/tests/unit/engine_check.py" check "$build/case" "$build/trace_lanes${lanes}_$tag.txt" || status=1
done
exit $status

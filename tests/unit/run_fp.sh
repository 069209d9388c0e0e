#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_fp.sh
# Builds and runs the FP32 unit testbenches
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-3}

# Another RTL folder builds under a suffix of its own, so that it never
# overwrites the build of the repository's RTL.
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd) || exit 1
if [ "$rtl" = "$root/rtl" ]; then
    suffix=${BUILD_SUFFIX:-}
else
    suffix=${BUILD_SUFFIX:-_$(printf '%s' "$rtl" | cksum | cut -d ' ' -f 1)}
fi
build=$root/build/unit_fp$suffix
unit=$root/tests/unit
vectors="python3 $unit/fp_vectors.py"
long=0
icarus=0
benches=""

while [ $# -gt 0 ]; do
    case "$1" in
        --long) long=1; shift ;;
        --icarus) icarus=1; shift ;;
        fma|refit|cordic|kalman) benches="$benches $1"; shift ;;
        *) echo "usage: run_fp.sh [--long] [--icarus] [fma refit cordic kalman]" >&2; exit 2 ;;
    esac
done
benches=${benches:-"fma refit cordic kalman"}
mkdir -p "$build"
cd "$build" || exit 1

fma_files="$rtl/cpm_fma.sv"
refit_files="$rtl/cpm_refit.sv $rtl/cpm_refit_convert.sv $rtl/cpm_refit_seed.sv $rtl/cpm_fma.sv
             $rtl/cpm_gram_rom.sv $rtl/cpm_recip_seed_rom.sv $rtl/cpm_clock_gate.sv
             $root/tests/models/ICGx1_ASAP7_75t_R.v"
cordic_files="$rtl/cpm_cordic.sv $rtl/cpm_atan_rom.sv"
kalman_files="$rtl/cpm_kalman.sv $rtl/cpm_kalman_rom.sv $rtl/cpm_kalman_round.sv $rtl/cpm_refit_seed.sv
              $rtl/cpm_recip_seed_rom.sv $rtl/cpm_fma.sv $rtl/cpm_clock_gate.sv
              $root/tests/models/ICGx1_ASAP7_75t_R.v"

passed=0
failed=0

result() {
    if [ "$2" -eq 0 ]; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1"
        failed=$((failed + 1))
    fi
}

build_bench() {
    local name=$1 files=$2
    verilator --binary --timing -j "$threads" -Wno-fatal --top-module "${name}_tb" -Mdir "${name}_obj" \
        -o "${name}_tb" $files "$unit/${name}_tb.sv" > "${name}_build.log" 2>&1
}

# Runs a bench on one vector file; the log keeps the bench output
run_bench() {
    local name=$1 label=$2 file=$3
    shift 3
    "./${name}_obj/${name}_tb" +vectors="$file" "$@" > "${label}.log" 2>&1
    local status=$?
    grep -E "^FIGURE|tb: " "${label}.log"
    result "$label" $status
}

# A bench must fail on a vector file with one expected value changed
run_bad_input() {
    local name=$1 kind=$2 file=$3
    shift 3
    $vectors corrupt "$kind" "$file" "${name}_bad.txt"
    "./${name}_obj/${name}_tb" +vectors="${name}_bad.txt" "$@" > "${name}_bad.log" 2>&1
    if [ $? -ne 0 ] && grep -q "ERROR" "${name}_bad.log"; then
        result "${name}_bad_input (fails as it must)" 0
    else
        result "${name}_bad_input (bench did not notice the changed value)" 1
    fi
}

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

for bench in $benches; do
    case $bench in
        fma)
            build_bench fma "$fma_files" || { result fma_build 1; continue; }
            python3 "$root/model/fp32.py" vectors 200000 1 fma_model.txt
            $vectors fma 100000 2 fma_corners.txt
            run_bench fma fma_model fma_model.txt
            run_bench fma fma_corners fma_corners.txt
            run_bad_input fma fma fma_corners.txt
            ;;
        refit)
            build_bench refit "$refit_files" || { result refit_build 1; continue; }
            $vectors refit 3000 3 refit.txt
            run_bench refit refit refit.txt
            run_bad_input refit refit refit.txt
            ;;
        cordic)
            build_bench cordic "$cordic_files" || { result cordic_build 1; continue; }
            $vectors cordic 50000 4 cordic.txt
            run_bench cordic cordic cordic.txt
            run_bad_input cordic cordic cordic.txt
            ;;
        kalman)
            build_bench kalman "$kalman_files" || { result kalman_build 1; continue; }
            $vectors kalman 2000 5 kalman.txt
            $vectors kalman-steady 500 6 kalman_steady.txt
            run_bench kalman kalman_free kalman.txt +stall=0 +gap=0
            run_bench kalman kalman_stalled kalman.txt +stall=30 +gap=30
            run_bench kalman kalman_slow_sink kalman.txt +stall=90 +gap=5
            run_bench kalman kalman_steady kalman_steady.txt
            run_bad_input kalman kalman kalman.txt
            if [ $long -eq 1 ]; then
                $vectors kalman-wrap 150000 7 kalman_wrap.txt
                run_bench kalman kalman_wrap kalman_wrap.txt +stall=0 +gap=0
            fi
            ;;
    esac
done

# ----------------------------------------------------------------------------
# Four-state run of short sets under Icarus
# ----------------------------------------------------------------------------

if [ $icarus -eq 1 ]; then
    for bench in $benches; do
        files_name=${bench}_files
        iverilog -g2012 -o "${bench}_iv" ${!files_name} "$unit/${bench}_tb.sv" > "${bench}_iv_build.log" 2>&1 \
            || { result "${bench}_icarus_build" 1; continue; }
        case $bench in
            fma) $vectors fma 2000 8 icarus_fma.txt ;;
            refit) $vectors refit 20 9 icarus_refit.txt ;;
            cordic) $vectors cordic 500 10 icarus_cordic.txt ;;
            kalman) $vectors kalman 40 11 icarus_kalman.txt ;;
        esac
        vvp "${bench}_iv" +vectors="icarus_${bench}.txt" > "${bench}_icarus.log" 2>&1
        status=$?
        grep -q "PASSED" "${bench}_icarus.log" || status=1
        grep -E "tb: " "${bench}_icarus.log"
        result "${bench}_icarus" $status
    done
fi

echo "run_fp: $passed passed, $failed failed"
[ $failed -eq 0 ]

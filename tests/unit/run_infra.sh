#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_infra.sh
# Build and run the infrastructure unit testbenches
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_infra
threads=${THREADS:-2}
mkdir -p "$build"

model=$root/tests/models/ICGx1_ASAP7_75t_R.v
stubs=$root/tests/unit/stubs
rtl=$root/rtl

ingest_files="$rtl/cpm_ingest.sv $rtl/cpm_ingest_pool.sv $rtl/cpm_ingest_queue.sv $rtl/cpm_bank.sv
              $rtl/cpm_sram.sv $rtl/macros/fakeram_256x64.v $rtl/cpm_clock_gate.sv $model"
regs_files="$rtl/cpm_regs.sv $rtl/cpm_clock_gate.sv $model"
fifo_files="$rtl/cpm_meas_fifo.sv $rtl/cpm_clock_gate.sv $model"
cdc_files="$rtl/cpm_cdc_snapshot.sv $rtl/cpm_cdc_records.sv $rtl/cpm_sync.sv $rtl/cpm_reset_sync.sv
           $rtl/cpm_clock_gate.sv $model"
top_files="$rtl/agadir_cpm.sv $rtl/cpm_ingest.sv $rtl/cpm_ingest_pool.sv $rtl/cpm_ingest_queue.sv
           $rtl/cpm_bank.sv $rtl/cpm_sram.sv $rtl/macros/fakeram_256x64.v $rtl/cpm_regs.sv
           $rtl/cpm_meas_fifo.sv $rtl/cpm_cdc_snapshot.sv $rtl/cpm_cdc_records.sv $rtl/cpm_sync.sv
           $rtl/cpm_reset_sync.sv $rtl/cpm_clock_gate.sv $model $stubs/cpm_engine.sv $stubs/cpm_kalman.sv"

benches=${*:-"ingest regs fifo cdc top"}
passed=0
failed=0

for bench in $benches; do
  case $bench in
    ingest) files=$ingest_files ;;
    regs)   files=$regs_files ;;
    fifo)   files=$fifo_files ;;
    cdc)    files=$cdc_files ;;
    top)    files=$top_files ;;
    *)      echo "unknown bench $bench"; exit 2 ;;
  esac

  work=$build/$bench
  log=$build/$bench.log
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --top-module "${bench}_tb" -Mdir "$work" -o "${bench}_tb" \
       $files "$root/tests/unit/${bench}_tb.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench (build, see $build/$bench.build.log)"
    failed=$((failed + 1))
    continue
  fi

  timeout 600 "$work/${bench}_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  summary=$(grep -E "^${bench}_tb: [0-9]+ passed, [0-9]+ failed" "$log" | tail -1)
  if [ $status -eq 0 ] && [ -n "$summary" ] && echo "$summary" | grep -q " 0 failed" \
     && ! grep -qE "^(ERROR|%Error)" "$log"; then
    echo "PASS $bench: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $bench: ${summary:-no summary} (see $log)"
    grep -E "^(ERROR|FAIL|%Error)" "$log" | head -10
    failed=$((failed + 1))
  fi
done

echo "infra: $passed passed, $failed failed"
[ $failed -eq 0 ]

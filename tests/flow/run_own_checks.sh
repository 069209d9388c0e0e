#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_own_checks.sh
# Project checks that the sign-off command does not make
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

# The checks take the final views of BUILD_DIR unless CHECK_DB and
# SCAN_NETLIST name others, and the power-up test takes POWER_UP_RTL. An ECO
# level gives its own BUILD_DIR, RTL copy and OWN_CHECKS_DIR.
export BUILD_DIR=${BUILD_DIR:-build/agadir_cpm}
export CHECK_DB=${CHECK_DB:-$BUILD_DIR/final.odb}
export SCAN_NETLIST=${SCAN_NETLIST:-$BUILD_DIR/final.v}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
power_up_rtl=${POWER_UP_RTL:-rtl}

# A check named in OWN_CHECKS_MISSES, "name:reason" separated by spaces with
# underscores in the reason, is a listed miss at this level: its failure is
# printed as MISS and does not fail the run, and its pass fails the run, so
# that the list is kept true.
declare -A missed=()
for entry in ${OWN_CHECKS_MISSES:-}; do
  missed[${entry%%:*}]=$(echo "${entry#*:}" | tr '_' ' ')
done
openroad="openroad -threads ${THREADS:-4} -no_init -exit"

logs=${OWN_CHECKS_DIR:-build/own_checks}/logs
mkdir -p "$logs"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

passed=0
failed=0
listed=0

# A check passes on its exit status and its own pass line together.
run_check() {
  local name=$1 marker=$2
  shift 2
  local log=$logs/$name.log start code seconds detail
  start=$(date +%s)
  timeout 3600 "$@" > "$log" 2>&1 < /dev/null
  code=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$code" -eq 0 ] && grep -q -E "$marker" "$log"; then
    if [ -n "${missed[$name]:-}" ]; then
      failed=$((failed + 1))
      printf 'FAIL  %-17s %5d s  listed as a miss (%s) but passed\n' "$name" "$seconds" "${missed[$name]}"
      return
    fi
    passed=$((passed + 1))
    printf 'PASS  %-17s %5d s  %s\n' "$name" "$seconds" "$(grep -E "$marker" "$log" | tail -n 1)"
    return
  fi
  detail=$(grep -E '^FAIL|^POWER-UP|^SCAN FLUSH|^check_floorplan:' "$log" | head -n 3 | paste -s -d ';')
  [ -z "$detail" ] && detail="exit $code, last line: $(grep -v '^\s*$' "$log" | tail -n 1)"
  [ "$code" -eq 124 ] && detail="timed out after $seconds s"
  if [ -n "${missed[$name]:-}" ] && [ "$code" -ne 124 ] && grep -q '^FAIL' "$log"; then
    listed=$((listed + 1))
    printf 'MISS  %-17s %5d s  listed: %s; %s\n' "$name" "$seconds" "${missed[$name]}" "$detail"
    return
  fi
  failed=$((failed + 1))
  printf 'FAIL  %-17s %5d s  %s\n' "$name" "$seconds" "$detail"
}

echo "own checks on $CHECK_DB, $SCAN_NETLIST and $power_up_rtl"
run_check power_up         '^POWER-UP PASS$'               tests/power_up/run.sh "$power_up_rtl"
run_check slvt_share       '^PASS  slvt_share '            $openroad tests/flow/slvt_share.tcl
run_check check_floorplan  '^check_floorplan: all passed$' $openroad tests/flow/check_floorplan.tcl
run_check unloaded_cells   '^PASS  unloaded_cells '        $openroad tests/flow/unloaded_cells.tcl
run_check unread_flops     '^PASS  unread_flops '          $openroad tests/flow/unread_flops.tcl
run_check accumulate_slack '^PASS  accumulate_slack '      $openroad tests/flow/accumulate_slack.tcl
run_check scan_flush       '^SCAN FLUSH PASS$'             tests/flow/scan_flush.sh

echo "logs in $logs"
echo "own_checks: $passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]

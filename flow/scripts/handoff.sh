#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff.sh
# Hand-off views from the final database
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/agadir_cpm}
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-4}
scripts=flow/scripts
logs=$HANDOFF_DIR/logs

for view in final.odb final.v final.spef final.gds; do
  [ -f "$BUILD_DIR/$view" ] || { echo "handoff: no $BUILD_DIR/$view"; exit 1; }
done
rm -rf "$HANDOFF_DIR"/{agadir_cpm*,sdc,reports,logs,work,README.txt,SHA256SUMS}
mkdir -p "$logs" "$HANDOFF_DIR/reports" "$HANDOFF_DIR/sdc" "$HANDOFF_DIR/work"

# One session at a time, each with its log; a failure stops the build.
run() {
  local log=$logs/$1.log
  echo "handoff: $1"
  shift
  if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "handoff: FAIL, log in $log"
    exit 1
  fi
  grep -h '^handoff:' "$log" || true
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

cp "$BUILD_DIR/final.gds"  "$HANDOFF_DIR/agadir_cpm.gds"
cp "$BUILD_DIR/final.v"    "$HANDOFF_DIR/agadir_cpm.v"
cp "$BUILD_DIR/final.spef" "$HANDOFF_DIR/agadir_cpm.spef"

run abstract openroad -threads "$threads" -no_init -exit $scripts/handoff_abstract.tcl

for mode in func shift; do
  for corner in ss ff; do
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      run sdc_${mode}_$corner openroad -threads "$threads" -no_init -exit $scripts/handoff_sdc.tcl
  done
done

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

run read_lef openroad -threads "$threads" -no_init -exit $scripts/handoff_read_lef.tcl
run read_gds klayout -b -r $scripts/handoff_read_gds.py -rd gds="$HANDOFF_DIR/agadir_cpm.gds" \
  -rd lef="$HANDOFF_DIR/agadir_cpm.lef" -rd report="$HANDOFF_DIR/reports/gds_readback.txt"

for mode in func shift; do
  for corner in ss ff; do
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
      run read_netlist_${mode}_$corner sta -threads "$threads" -no_init -exit $scripts/handoff_read_netlist.tcl
  done
done

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each model is written at the port slews of the flat read-back, moved on
# every arc that is optimistic against it at any corner of the drive range,
# and read back in a new session.
for mode in func shift; do
  for corner in ss ff; do
    export HANDOFF_MODE=$mode HANDOFF_CORNER=$corner
    run model_${mode}_$corner sta -threads "$threads" -no_init -exit $scripts/handoff_model.tcl
    run correction_${mode}_$corner sta -threads "$threads" -no_init -exit $scripts/handoff_correction.tcl
    run read_model_${mode}_$corner sta -threads "$threads" -no_init -exit $scripts/handoff_read_model.tcl
  done
done
unset HANDOFF_MODE HANDOFF_CORNER

run compare python3 $scripts/handoff_compare.py "$HANDOFF_DIR/reports"
rm -rf "$HANDOFF_DIR/work"

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

cat > "$HANDOFF_DIR/README.txt" <<TEXT
Hand-off views of agadir_cpm, written by make handoff from $BUILD_DIR.

agadir_cpm.gds                GDS of the routed block. The kit has no layout for
                              fakeram_256x64, so its eight instances are empty
                              cells that the real memory's layout replaces.
agadir_cpm.lef                abstract: signal pins on their edges, VDD and VSS
                              on M9, every occupied layer obstructed
agadir_cpm_func_ss.lib        timing model, functional mode, SS (read_liberty -max)
agadir_cpm_func_ss_min.lib    the same with early clock-to-output (read_liberty -min)
agadir_cpm_func_ff.lib        timing model, functional mode, FF (read_liberty -max)
agadir_cpm_func_ff_min.lib    the same with early clock-to-output (read_liberty -min)
agadir_cpm_shift_CC.lib       timing models of the scan shift mode, SS and FF,
agadir_cpm_shift_CC_min.lib   read in the same way
agadir_cpm.v                  final netlist, without taps and fillers
agadir_cpm.spef               extracted parasitics of the final layout
sdc/agadir_cpm_MODE_CORNER.sdc  constraints by mode and corner, port delays in ps
                              from the edge at the clock port

The setup and hold values of the models carry the block's 5% derates. The
clock-to-output and latency arcs do not: the top's own cell derate acts on
them. Each model was characterized at the slew that a BUFx2_ASAP7_75t_R
driver gives at each input, clk and ctrl_clk included. The top must drive
every input with an edge no sharper than BUFx16f_ASAP7_75t_R and no slower
than BUFx2_ASAP7_75t_R gives. With either cell on the clocks, either on the
data inputs and 5 fF loads, no arc is faster than the flat timing of the
block.

reports/ holds the read-back results and the comparison of each model with
the flat timing, arc by arc (compare_MODE_CORNER.txt, compare_summary.txt).
TEXT
(cd "$HANDOFF_DIR" && sha256sum agadir_cpm.* agadir_cpm_*.lib sdc/*.sdc > SHA256SUMS)
echo "handoff: views in $HANDOFF_DIR"

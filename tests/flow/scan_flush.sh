#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh
# Scan shift flush through every chain of a netlist
# ----------------------------------------------------------------------------
set -u

# The netlist is the first argument, else SCAN_NETLIST, else the final one.
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/agadir_cpm/final.v}}
if [ ! -s "$netlist" ]; then
  echo "SCAN FLUSH FAIL: no netlist at $netlist"
  exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
build=$root/build/scan_flush/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
mkdir -p "$build"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only, and the LVT and SLVT cells have the same
# function, so they are renamed copies. The models carry no delays, so a
# flop whose clock passes more buffers than its neighbour's would take the
# neighbour's new value in the same time step. Every flop and latch output
# is given 50 ps to keep the stages one shift apart. The gates that only
# form timing-check conditions are dropped, since the run has no timing
# checks, which halves its length.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FLUSH FAIL: no cell model $file"
    exit 1
  fi
done
models=()
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
      -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' "${sources[@]}" |
    awk '/Additional timing gates/ { skip = 1 } /specify/ { skip = 0 } !skip' > "$build/cells_$vt.v"
  models+=("$build/cells_$vt.v")
done

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

echo "scan flush on $netlist"
rm -f "$build/chains.txt" "$build/shift_netlist.v"
timeout 300 tclsh "$root/tests/flow/scan_trace.tcl" "$netlist" "$build/chains.txt" \
  "$build/shift_netlist.v" "${models[@]}"
traced=$?
if [ ! -s "$build/chains.txt" ] || [ ! -s "$build/shift_netlist.v" ]; then
  echo "SCAN FLUSH FAIL: the chains were not read from the netlist"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------------

if ! timeout 600 iverilog -g2012 -s scan_flush_tb -o "$build/flush.vvp" \
     "$root/tests/flow/scan_flush_tb.sv" "$build/shift_netlist.v" "${models[@]}" > "$build/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/build.log" | head -n 20
  echo "SCAN FLUSH FAIL: build, see $build/build.log"
  exit 1
fi

timeout 900 vvp -n "$build/flush.vvp" +chains="$build/chains.txt" > "$build/flush.log" 2>&1
shifted=$?
grep -E '^(PASS|FAIL)  chain [0-7] ' "$build/flush.log"
if [ "$shifted" -eq 124 ]; then
  echo "SCAN FLUSH FAIL: simulation timed out, see $build/flush.log"
  exit 1
fi
passed=$(grep -c -E '^PASS  chain [0-7] ' "$build/flush.log")

echo "$(grep '^flush:' "$build/flush.log"), $(( $(date +%s) - start )) s, log in $build/flush.log"
if [ "$traced" -eq 0 ] && [ "$shifted" -eq 0 ] && [ "$passed" -eq 8 ] \
   && ! grep -q -E '^FAIL|FATAL|ERROR' "$build/flush.log"; then
  echo "SCAN FLUSH PASS"
  exit 0
fi
echo "SCAN FLUSH FAIL"
exit 1

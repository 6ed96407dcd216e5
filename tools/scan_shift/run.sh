#!/usr/bin/env bash
# Scan shift simulation of one level's netlist
# usage: tools/scan_shift/run.sh LEVEL BUILD_DIR NETLIST [BLOCK_NETLIST...]
set -uo pipefail

level=$1
build=$2
shift 2
netlists=("$@")
threads=${SCAN_THREADS:-2}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN SHIFT FAIL ($level): $*"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[[ ${#netlists[@]} -gt 0 ]] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [[ -s $netlist ]] || fail "no netlist $netlist"
done

# chains as the netlist wires them
SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$build/chains.txt \
  timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit tools/scan_shift/chains.tcl \
  > "$build/chains.log" 2>&1
traced=$?
grep -E '^(CHAIN TRACE FAIL|[0-9]+ chains from)' "$build/chains.log"
[[ -s $build/chains.txt ]] || fail "the chain trace wrote nothing (log $build/chains.log)"
chains=$(wc -l < "$build/chains.txt")

# Verilator cannot read the kit's flop and clock-gate models, so those come from
# cells.v. The netlists are copied with every Vt renamed to the RVT models.
sources=()
index=0
for netlist in "${netlists[@]}"; do
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$build/netlist_$index.v" || fail "cannot copy $netlist"
  sources+=("$build/netlist_$index.v")
  index=$((index + 1))
done
defines=(-DLEVEL="$level" -DCHAINS="$chains")
if grep -q -E '^\s*input\s+hclk\s*;' "$build/netlist_0.v"; then
  defines+=(-DFABRIC_CLOCK)
fi

timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --x-initial unique --x-assign unique -j "$threads" \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift "${defines[@]}" \
  tools/scan_shift/scan_shift_tb.sv tools/scan_shift/cells.v \
  "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$kit/empty.v" "${sources[@]}" \
  > "$build/build.log" 2>&1
[[ $? -eq 0 && -x $build/obj/scan_shift ]] || { grep -m 5 '%Error' "$build/build.log"; fail "build failed (log $build/build.log)"; }

timeout 1800 "$build/obj/scan_shift" +chains="$build/chains.txt" +verilator+seed+1 > "$build/shift.log" 2>&1
simulated=$?
grep -E '^(chain |SCAN SHIFT|shifting)' "$build/shift.log"
last=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$build/shift.log" | tail -n 1)
[[ $simulated -eq 0 && $last == "SCAN SHIFT PASS"* ]] || fail "simulation failed (log $build/shift.log)"
[[ $traced -eq 0 ]] || fail "chain trace failed (log $build/chains.log)"
echo "SCAN SHIFT PASS ($level): $chains chains"

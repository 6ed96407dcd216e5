#!/usr/bin/env bash
# Four-state simulation of one level's RTL in Icarus
# usage: tools/four_state/run.sh LEVEL BUILD_DIR RTL_FILE...
set -uo pipefail

level=$1
build=$2
shift 2
sources=("$@")

fail() {
  echo "FOUR STATE FAIL ($level): $*"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[[ ${#sources[@]} -gt 0 ]] || fail "no RTL given"
for source in "${sources[@]}"; do
  [[ -s $source ]] || fail "no source $source"
done

# Icarus does not parse our SystemVerilog, so it simulates Yosys's Verilog of the
# elaborated RTL: registers, muxes and operators as written, before any mapping.
# proc fills the branch of a mux that the other conditions never select with x, which an
# unknown but unused select (an index register without reset) would pass on, so those
# inputs are removed as synthesis would remove them.
timeout 1800 yosys -q -l "$build/yosys.log" -p "
  read_slang --ignore-assertions --top $level ${sources[*]}
  hierarchy -check -top $level
  proc
  opt_expr -mux_undef
  opt_clean
  write_verilog -noattr $build/$level.v" > /dev/null 2>&1
[[ $? -eq 0 && -s $build/$level.v ]] || fail "Yosys could not write the RTL (log $build/yosys.log)"

defines=()
[[ $level == rtu_tile ]] && defines+=(-DLEVEL_TILE)
timeout 3600 iverilog -g2012 "${defines[@]}" -s four_state_tb -o "$build/four_state.vvp" \
  tools/four_state/four_state_tb.sv "$build/$level.v" > "$build/build.log" 2>&1
[[ $? -eq 0 && -s $build/four_state.vvp ]] || { head -n 5 "$build/build.log"; fail "Icarus could not build (log $build/build.log)"; }

timeout 1800 vvp -n "$build/four_state.vvp" > "$build/sim.log" 2>&1
simulated=$?
grep -E '^FOUR STATE' "$build/sim.log"
last=$(grep -E '^FOUR STATE (PASS|FAIL)' "$build/sim.log" | tail -n 1)
[[ $simulated -eq 0 && $last == "FOUR STATE PASS"* ]] || fail "simulation failed (log $build/sim.log)"

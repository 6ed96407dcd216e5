#!/usr/bin/env bash
# Scan chains of a level's final netlist for the hand-off: flops and inversions a chain.
# usage: handoff_chains.sh LEVEL OUTPUT CHAINS NETLIST [BLOCK_NETLIST...]
set -euo pipefail
level=$1
output=$2
expected=$3
shift 3
netlists=("$@")

for netlist in "${netlists[@]}"; do
  if [[ ! -s $netlist ]]; then
    echo "Error: no netlist $netlist"
    exit 1
  fi
done

# The chains are traced as the scan shift check traces them, through the blocks' netlists, and
# the trace fails on a chain that branches, ends anywhere but its own scan_out or leaves a scan
# flop out.
traced=$(mktemp)
trap 'rm -f "$traced" "$output.new"' EXIT
SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$traced \
  openroad -no_init -no_splash -threads "${THREADS:-2}" -exit tools/scan_shift/chains.tcl

# A lost scan_in port leaves no line, so every chain of the level must be there.
awk -v expected="$expected" -v level="$level" -v netlist="${netlists[0]}" '
  $2 <= 0 || $1 in seen || $1 < 0 || $1 >= expected {
    print "Error: chain " $1 " traced as " $2 " flops" > "/dev/stderr"; failed = 1
  }
  { seen[$1] = 1; flops[$1] = $2; inversions[$1] = $3; count++ }
  END {
    if (count != expected) {
      print "Error: " count " chains traced, " expected " expected" > "/dev/stderr"; failed = 1
    }
    if (failed) exit 1
    print "# " level " scan chains in " netlist ", from scan_in[chain] to scan_out[chain]"
    print "# Each flop inverts (SDFH has QN only), and so does each inverter on the way."
    print "# scan_out carries the shifted data inverted when the inversions are odd."
    printf "%-6s %7s %11s %9s\n", "chain", "flops", "inversions", "inverted"
    for (chain = 0; chain < expected; chain++) {
      printf "%-6d %7d %11d %9s\n", chain, flops[chain], inversions[chain], inversions[chain] % 2 ? "yes" : "no"
    }
  }' "$traced" > "$output.new"
mv "$output.new" "$output"
echo "handoff: $expected chains of $level in $output"

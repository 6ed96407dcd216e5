#!/usr/bin/env bash
# Run one stage's tool with its log; on failure print the log's end and remove the output.
# usage: run_stage.sh LOG OUTPUT COMMAND...
set -uo pipefail
log=$1
output=$2
shift 2
mkdir -p "$(dirname "$log")"
export TMPDIR=/tmp
start=$(date +%s)
# a stalled tool fails the stage instead of holding the build
timeout "${STAGE_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  echo "stopped after ${STAGE_TIMEOUT:-3600} s" >> "$log"
fi
if [[ $status -eq 0 ]]; then
  # an error message that the tool survived fails the stage all the same
  if grep -E -n '^\[ERROR|^Error:|^ERROR:' "$log" > /dev/null; then
    status=1
  fi
fi
if [[ $status -eq 0 && ! -s $output ]]; then
  echo "no output $output" >> "$log"
  status=1
fi
if [[ $status -ne 0 ]]; then
  tail -n 40 "$log" >&2
  echo "FAILED: $* (log $log)" >&2
  rm -f "$output"
  exit 1
fi
echo "done: $(basename "$output") in $(( $(date +%s) - start )) s, log $log"

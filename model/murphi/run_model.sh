#!/usr/bin/env bash
# Usage: run_model.sh MODEL.m NAME BUILD_DIR EXPECT [CONST=VALUE | SUBST=OLD/NEW ...]
# EXPECT is "pass" or "fail". A run that times out, crashes or explores no
# state fails either way.
set -euo pipefail

model=$1
name=$2
build=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-3}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"
source_file=$build/$name.m
cp "$model" "$source_file"

# constants and substitutions, each of which must match exactly one line
for setting in "$@"; do
  case $setting in
    SUBST=*)
      pair=${setting#SUBST=}
      old=${pair%%/*}
      new=${pair#*/}
      count=$(grep -cF -- "$old" "$source_file" || true)
      if [ "$count" != 1 ]; then
        echo "$name: '$old' matches $count lines" >&2
        exit 1
      fi
      OLD="$old" NEW="$new" perl -0pi -e 's/\Q$ENV{OLD}\E/$ENV{NEW}/' "$source_file"
      ;;
    *=*)
      key=${setting%%=*}
      value=${setting#*=}
      count=$(grep -cE "^  $key : .*;$" "$source_file" || true)
      if [ "$count" != 1 ]; then
        echo "$name: constant $key matches $count lines" >&2
        exit 1
      fi
      sed -i -E "s/^  $key : .*;$/  $key : $value;/" "$source_file"
      ;;
  esac
done

rumur --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$source_file"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" = 124 ]; then
  echo "$name: timed out after $limit s" >&2
  exit 1
fi
summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)
states=$(echo "$summary" | awk '{print $1}')
if [ -z "$states" ] || [ "$states" = 0 ]; then
  echo "$name: no state explored (exit $status), see $build/$name.log" >&2
  exit 1
fi

if grep -q 'No error found' "$build/$name.log" && [ "$status" = 0 ]; then
  outcome=pass
else
  outcome=fail
fi
reason=$(grep -E 'Assertion failed|invariant .* failed|deadlock|liveness .* failed|error: ' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//' || true)
echo "$name: $outcome (expected $expect), $summary, $seconds s wall ${reason:+($reason)}"
[ "$outcome" = "$expect" ]

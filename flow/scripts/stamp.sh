#!/usr/bin/env bash
# Rewrite a stage's stamp only when the content of its inputs changes.
# usage: stamp.sh STAMP FILE... ; STAMP_SETTINGS adds settings that are not files
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
digest=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
  echo "stamp: $stamp changed"
fi

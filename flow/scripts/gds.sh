#!/usr/bin/env bash
# Stream a level's final DEF to GDS with the platform's KLayout technology and the flow's def2stream.py.
# usage: gds.sh LEVEL_BUILD_DIR DESIGN [BLOCK_LEF BLOCK_GDS]...
set -euo pipefail
build=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef)
gds=("$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
while [[ $# -ge 2 ]]; do
  lefs+=("$1")
  gds+=("$2")
  shift 2
done

# The technology's LEF paths are read relative to the DEF's folder. A LEF that is not found
# there only gives a warning, and the GDS then has no vias, so the paths are made from that folder.
mkdir -p "$build/gds"
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/gds/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

klayout -zz -rd design_name="$design" -rd in_def="$build/6_final.def" -rd in_files="${gds[*]}" \
  -rd seal_file="" -rd out_file="$build/6_final.gds" -rd tech_file="$build/gds/klayout.lyt" \
  -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds/stream.log"

# lost LEFs only show as warnings
if grep -E "Cannot determine routing layers|not found in LEF|Could not find" "$build/gds/stream.log"; then
  echo "gds: the stream lost LEF vias or cells" >&2
  rm -f "$build/6_final.gds"
  exit 1
fi

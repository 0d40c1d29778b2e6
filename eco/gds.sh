#!/bin/bash
# usage: eco/gds.sh DESIGN BUILD [BLOCK_LEF BLOCK_GDS]...
# flow/gds.sh for a database outside build/DESIGN: streams BUILD/6_final.def into BUILD/6_final.gds.
set -euo pipefail
design=$1
build=$2
shift 2
platform=$FLOW_HOME/platforms/asap7

lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef
      "$platform/lef/fakeregfile_128x64.lef" "$platform/lef/fakeram7_64x256.lef")
layouts=("$platform"/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds)
while [ $# -gt 0 ]; do
  lefs+=("$(realpath "$1")")
  layouts+=("$(realpath "$2")")
  shift 2
done

# the technology file finds its LEFs from the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$build/6_final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

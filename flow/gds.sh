#!/bin/bash
# usage: flow/gds.sh LEVEL [BLOCK_LEF BLOCK_GDS]...
# Streams build/LEVEL/6_final.def with the kit's cell layouts and the hardened blocks' GDS into
# build/LEVEL/6_final.gds. The memories have no layout in the kit and stay empty cells.
set -euo pipefail
level=$1
shift
platform=$FLOW_HOME/platforms/asap7
build=build/$level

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

GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$level" -rd in_def="$build/6_final.def" \
  -rd in_files="${layouts[*]}" -rd seal_file="" -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py"

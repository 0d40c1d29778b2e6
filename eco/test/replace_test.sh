#!/bin/bash
# usage: eco/test/replace_test.sh OUT_DIR
# Replaces every banned logic cell of a small netlist as the ECO does, and proves the result
# equal to the netlist in Yosys with the cells' Liberty functions.
set -euo pipefail
out=$1
kit=${KIT_DIR:-build/kit_update}
mkdir -p "$out"

if ! OUT_DIR=$out KIT_DIR=$kit openroad -no_init -no_splash -exit -threads 1 eco/test/replace.tcl > "$out/replace.log" 2>&1; then
  tail -5 "$out/replace.log"
  echo "replace_test FAIL: the replacement did not run" >&2
  exit 1
fi
grep "^replaced:" "$out/replace.log"

# plain Liberty of the gates on both sides
reads=()
for group in SIMPLE_%s_TT_nldm_211120 AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120; do
  for vt in RVT LVT SLVT; do
    name=asap7sc7p5t_$(printf "$group" "$vt").lib
    [ -f "$out/$name" ] || gzip -dc "$kit/lib/$name.gz" > "$out/$name"
    reads+=("read_liberty -ignore_miss_func $out/$name;")
  done
done

if ! yosys -q -l "$out/equivalence.log" -p "${reads[*]}
  read_verilog eco/test/replace_cells.v; rename replace_cells gold;
  read_verilog ${REPLACED:-$out/replaced.v}; rename replace_cells gate;
  miter -equiv -flatten -make_outputs gold gate miter;
  sat -verify -prove trigger 0 -show-inputs miter" > /dev/null 2>&1; then
  grep -iE "error|fail|trigger" "$out/equivalence.log" | tail -5
  echo "replace_test FAIL: the replaced netlist differs from the original" >&2
  exit 1
fi
echo "replace_test PASS: every banned logic cell replaced, and the netlist proved equal"

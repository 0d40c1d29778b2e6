source flow/common.tcl

open_stage 5_place
set block [ord::get_db_block]

# outlines by unit for the picture
set handle [open $build_dir/placed.boxes w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set group flop
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {![string match u_* $group]} { set group glue }
  }
  puts $handle "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

exec $::env(PYTHON_EXE) flow/image.py $build_dir/placed.boxes $build_dir/placed.png

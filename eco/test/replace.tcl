source flow/platform.tcl
source eco/replace.tcl
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit_update"}]
set out_dir $::env(OUT_DIR)
set library_dir $kit_dir/lib
source $kit_dir/banned.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [cell_libraries typical] { read_liberty $lib }
read_verilog eco/test/replace_cells.v
link_design replace_cells

# every banned function, and one majority cell in the fast form
set logic {}
dict for {cell entry} $kit_banned {
  if {[dict get $entry kind] ne "flop"} { dict set logic $cell $entry }
}
puts "replaced: [replace_banned $logic {maj_fast nand_oai}]"
if {[llength [banned_left $kit_banned]]} { error "banned cells left: [banned_left $kit_banned]" }
write_verilog $out_dir/replaced.v

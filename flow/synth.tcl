yosys -import

set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/setup.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# a functional ECO synthesizes a patched copy of the RTL
if {[info exists ::env(RTL_DIR)]} {
  set rtl_files [lmap path $rtl_files { regsub {^rtl/} $path $::env(RTL_DIR)/ }]
}

# Yosys and ABC read plain Liberty, so the compressed views are expanded outside the repository
file mkdir build/lib
set libraries {}
foreach path [cell_libraries slow $synth_flavours] {
  set plain build/lib/[file rootname [file tail $path]].lib
  if {[file extension $path] eq ".gz"} {
    if {![file exists $plain]} { exec gzip -dc $path > $plain }
    lappend libraries $plain
  } else {
    lappend libraries $path
  }
}
# hardened blocks are blackboxes from their own RTL port lists
set block_names {}
if {[info exists block_views]} {
  foreach {name lef lib} $block_views { lappend block_names $name }
}

# cells and blackboxes
foreach lib [concat $libraries $memory_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set blackboxes {}
foreach name [concat $memory_masters $block_names] {
  lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# slang names each instance's module after its path, as in dcn_window$dcn_slice.u_window
foreach pattern $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 ${pattern}*
}

# generic synthesis
synth -top $design_name -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run :fine
synth -top $design_name -flatten -noabc -run fine:
chformal -remove
yosys rename -wire
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set flop_lib [lsearch -inline $libraries *SEQ_[dict get $flavour_names [lindex $flavours 0]]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# gates
setundef -zero
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $libraries { lappend lib_args -liberty $lib }
set abc_script [expr {[info exists synth_abc_script] ? $synth_abc_script : "$::env(FLOW_HOME)/scripts/abc_speed.script"}]
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $synth_clock_period
splitnets
opt_clean -purge

# constants and feed-throughs
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# reports
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$lib_args -liberty [lindex $memory_libs 0] -liberty [lindex $memory_libs 1]
check -assert -mapped

write_verilog -noexpr -nohex -nodec $build_dir/1_synth.v

# Slang hands a blackbox the block's local parameters, which the netlist reader refuses.
if {[llength $block_names]} {
  set handle [open $build_dir/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach name $block_names {
    regsub -all "\\m$name #\\(\\s*(?:\\.\\w+\\(\[^)\]*\\),?\\s*)+\\)" $netlist $name netlist
  }
  set handle [open $build_dir/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}

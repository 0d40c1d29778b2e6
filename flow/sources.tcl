set level [lindex $argv 0]
source flow/$level/setup.tcl
puts [join $rtl_files " "]

source flow/common.tcl

open_stage 4_pdn
read_constraints
set_dont_use $dont_use_cells

# The placer spreads to the density below, which keeps the first placement near the planned utilization.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

# timing-driven placement adds buffers
global_connect

check_constraints
check_macros
check_supplies unplaced
estimate_parasitics -placement
record_figures 5_1_global_place

save_stage 5_1_global_place

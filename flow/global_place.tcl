source flow/open.tcl
read_db $build/2_4_grid.odb
source flow/timing.tcl

# one tie cell for each load
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven_placement} {
  lappend options -timing_driven
}
global_placement {*}$options

# the pockets between the memories cap only the global placer's density; the detailed placer treats a
# partial blockage as a full one and would move every cell out of them into the channel mouths
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

save_stage 3_1_global

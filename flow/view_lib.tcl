source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode func

# this corner's libraries alone: with both corners loaded, the fast model gets the slow corner's clock-to-output delays
set corner_names [list $corner]
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_db $build/6_final.odb
source flow/view_timing.tcl

# no input drive, which the model counts into every arc; set_drive 0 leaves a driving cell in force, so clear that too
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_drive 0 [all_inputs]
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner $build/views/$::env(DESIGN)_$corner.lib

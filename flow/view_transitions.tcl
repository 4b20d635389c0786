source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode func
set design $::env(DESIGN)

set corner_names [list $corner]
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_db $build/6_final.odb
set sdc constraints/${design}_$mode.sdc
source flow/view_timing.tcl

# the transitions that the driving cells give at the ports
set out [open $::env(TRANSITIONS) w]
foreach port [all_inputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set slew [sta::time_sta_ui [$vertex slew $edge $side]]
      puts $out "set_input_transition -$edge -$side [format %.6f $slew] \[get_ports {[get_full_name $port]}\]"
    }
  }
}
close $out

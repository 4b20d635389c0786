source flow/open.tcl
set mode $::env(MODE)
read_db $build/6_final.odb
set sdc constraints/$::env(DESIGN)_$mode.sdc
source flow/view_timing.tcl
write_sdc -no_timestamp $build/views/$::env(DESIGN)_$mode.sdc

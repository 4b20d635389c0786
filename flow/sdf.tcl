source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# this corner's libraries alone, because with several corners loaded write_sdf mixes their delays
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_db $build/6_final.odb

# the kit's extraction rules hold one process corner, so both corners read the same parasitics
read_spef -corner $corner $build/6_final_$corner.spef
set ::clock_tree_built 1

# drivers, loads and clocks of the functional mode
sta::redirect_string_begin
read_sdc constraints/scr_func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "constraints/scr_func.sdc does not match the design"
}

# plain instance names, because the simulator's SDF reader splits escaped names at every dot
set renames [open $::env(RENAMES) w]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {[^A-Za-z0-9_]} $name]} {
    continue
  }
  set plain [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
  set unique $plain
  set suffix 0
  while {[$block findInst $unique] ne "NULL"} {
    set unique ${plain}_[incr suffix]
  }
  puts $renames "$name $unique"
  $inst rename $unique
}
close $renames

# write_sdf leaves the derates out, so the file holds the Liberty delays on the extracted wires
write_sdf -corner $corner -divider . -digits 4 -no_timestamp $::env(SDF)

# mean clock arrival at the registers, which the port budgets count from
set arrival [open $::env(ARRIVAL) w]
foreach clock {clk clk_ring} {
  puts $arrival "$clock [format %.4f [mean_clock_arrival $clock]]"
}
close $arrival

report_checks -path_delay max -from [get_ports {ch_valid ch_sof ch_sub[*] ch_data[*]}] -format end
report_checks -path_delay max -to [get_ports {sw_valid sw_sof sw_sub[*] sw_data[*]}] -format end
report_checks -path_delay min -from [get_ports {ch_valid ch_sof ch_sub[*] ch_data[*]}] -format end
report_checks -path_delay min -to [get_ports {sw_valid sw_sof sw_sub[*] sw_data[*]}] -format end
puts "setup wns [format %.3f [sta::worst_slack -max]] ns, hold wns [format %.3f [sta::worst_slack -min]] ns"

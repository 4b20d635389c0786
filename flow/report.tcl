source flow/open.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# extracted parasitics where the stage has them, read ahead of the port budgets
set extracted [file exists $build/${stage}_slow.spef]
if {$extracted} {
  foreach corner $corner_names {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}
# from the tree on, clocks propagate and the port budgets follow their mean arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
set scan_enable_timed 1
source flow/timing.tcl
if {!$extracted} {
  estimate_parasitics -placement
}

# path groups for the report
set memories [get_cells -filter "ref_name == $sram_master" *]
group_path -name scan_controls -from [get_ports {scan_en scan_mode}]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name memory_reads -from $memories
group_path -name memory_writes -to $memories

set prefix $reports/${stage}
check_setup -verbose > $prefix.check_setup.txt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $prefix.setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 3 > $prefix.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

# summary
set summary [open $prefix.summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup wns %8.3f ns  tns %10.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "%-5s hold  wns %8.3f ns  tns %10.3f ns" $corner \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
foreach group {clk clk_ring inputs outputs memory_reads memory_writes scan_controls} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group $group -group_path_count 1]
  if {[llength $paths]} {
    puts $summary [format "slow  %-13s worst setup %8.3f ns at %s" $group [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts $summary [format "cells %d, cell area %.0f um2" [llength [[ord::get_db_block] getInsts]] $area]

# scan enable against the shift period: the tester's half of the 40 ns cycle, as for the scan inputs,
# leaves the tree the other half less the shift uncertainty and the flops' setup
set port_arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets scan_en]] {get_property $pin arrival_max_rise}]]
set tree_delay 0.0
foreach pin [get_pins -of_objects [get_nets -hierarchical scan_en*] -filter direction==input] {
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival - $port_arrival > $tree_delay} {
      set tree_delay [expr {$arrival - $port_arrival}]
    }
  }
}
set shift_budget [expr {40.0 / 2 - 1.2 - 0.4}]
puts $summary [format "slow  scan enable tree %.3f ns from the port net to the latest load, budget %.1f ns" $tree_delay $shift_budget]
if {$tree_delay > $shift_budget} {
  puts $summary "slow  scan enable tree exceeds its shift budget"
}
close $summary
puts [exec cat $prefix.summary.txt]
if {$stage ne "6_final"} {
  write_def $build/$stage.def
}

# an unconstrained endpoint stops the flow
set unconstrained [exec cat $prefix.check_setup.txt]
if {[string match "*nconstrained*" $unconstrained]} {
  error "check_setup finds unconstrained endpoints, see $prefix.check_setup.txt"
}

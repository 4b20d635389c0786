source flow/open.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb

# extracted parasitics where the stage has them, read ahead of the port budgets
set spef $build/$stage.spef
if {[file exists $spef]} {
  foreach corner $corner_names {
    read_spef -corner $corner $spef
  }
}
# from the tree on, clocks propagate and the port budgets follow their mean arrival
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
source flow/timing.tcl
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# path groups for the report
set memories [get_cells -filter "ref_name == $sram_master" *]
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
foreach group {clk clk_ring inputs outputs memory_reads memory_writes} {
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

source flow/open.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_1_eco.before.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/5_1_eco.before.spef
}
foreach corner $corner_names {
  puts [format "before eco: %s setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# cells as they stand, to find what the repair moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# every net of a new, moved or resized cell is routed again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/5_1_eco.congestion.rpt

detailed_route -output_drc $reports/5_1_eco.drc.rpt -verbose 1
filler_placement $fill_cells
check_placement
global_connect
check_supplies
check_antennas -report_file $reports/5_1_eco.antenna.txt

write_db $build/5_1_eco.odb

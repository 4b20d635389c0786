source flow/open.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

proc report_slack {stage} {
  foreach corner $::corner_names {
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "%s: %d pins over their slew limit, %d over their capacitance limit" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the bounding box of a net's routed wire
set decoder [odb::dbWireDecoder]
proc wire_box {wire} {
  $::decoder begin $wire
  set xs {}
  set ys {}
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# global routes for the nets without wires, then detailed routing of those; the routed wires already
# block their tracks, so no layer is held back, and the detailed router settles any overflow that is left
proc route_again {nets round} {
  foreach seed {0 7 13} {
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {layer adjustment} $::route_adjustments {
      set_global_routing_layer_adjustment $layer 0.0
    }
    global_route -congestion_report_file $::reports/5_1_eco.$round.congestion.rpt -allow_congestion -verbose

    # on a routed database the router can lose the pin connection of a net between its iterations
    # (DRT-0206) and stop, leaving part of its work behind; the pass is then made again from the same
    # nets with another seed
    set options [list -output_drc $::reports/5_1_eco.$round.drc.rpt -verbose 1]
    if {$seed} {
      lappend options -or_seed $seed
    }
    if {![catch {detailed_route {*}$options} message]} {
      return
    }
    puts "eco: detailed routing with seed $seed stopped: $message"
  }
  error "detailed routing of the $round pass stopped with every seed"
}

# what routing depends on for each cell: place, orientation, master and the net on each pin, so that
# flips and pin swaps count as changes as well as moves and resizes
proc signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}

proc placement {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [signature $inst]
  }
  return $cells
}

# the nets of every cell that a step added or changed
proc moved_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# extraction runs in a session of its own, because it rewrites the wires of the database it reads and
# drops the router's patches, which the next detailed routing pass would then find as violations
proc extract {round} {
  set database $::build/5_1_eco.$round.odb
  set spef $::build/5_1_eco.$round
  write_db $database
  write_digest 5_1_eco 5_1_eco.$round $database
  exec env DB=$database SPEF=$spef openroad -exit -no_init flow/extract.tcl > $::build/logs/5_1_eco.$round.extract.log 2>@1
  foreach corner $::corner_names {
    read_spef -corner $corner ${spef}_$corner.spef
  }
  # once a round has routed, the resizer takes its buffer trees from the global routes, and those of the
  # nets routed again are partial (RSZ-0074 in the third round of route 03), so it is sent back to the
  # Steiner trees of placement, as in the first round
  est::set_parasitics_src placement
}

# the kit's Magic extraction merges two cuts at exactly the minimum spacing (its Via1 and Via2 input
# rules grow each cut by 110 nm), which sign-off's LVS then reports as a short; the cell that takes both
# nets is swapped for the next drive strength, whose other pin positions move the router's access vias
proc close_cuts {swap} {
  set cuts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $::decoder begin [$net getWire]
    while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode != $odb::dbWireDecoder_TECH_VIA} continue
      set layer [string range [[$::decoder getTechVia] getName] 0 3]
      if {$layer in {Via1 Via2}} {
        lassign [$::decoder getPoint] x y
        dict lappend cuts "$layer x $y" [list $x $net]
        dict lappend cuts "$layer y $x" [list $y $net]
      }
    }
  }
  set pitch [ord::microns_to_dbu 0.41]
  set cells [dict create]
  set pairs 0
  dict for {line list} $cuts {
    set list [lsort -integer -index 0 $list]
    for {set i 1} {$i < [llength $list]} {incr i} {
      lassign [lindex $list [expr {$i - 1}]] first first_net
      lassign [lindex $list $i] second second_net
      if {$first_net eq $second_net || $second - $first > $pitch} continue
      incr pairs
      foreach iterm [$first_net getITerms] {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
          if {[$other getNet] eq $second_net} {
            dict set cells [$inst getName] $inst
          }
        }
      }
    }
  }
  puts "eco: $pairs pairs of cuts at the minimum spacing, on [dict size $cells] cells"
  if {!$swap} {
    return $pairs
  }
  foreach inst [dict values $cells] {
    set master [[$inst getMaster] getName]
    regexp {^(.*_)(\d+)$} $master -> family drive
    set larger NULL
    foreach strength {2 4 8} {
      if {$strength > $drive && $larger eq "NULL"} {
        set larger [[ord::get_db] findMaster $family$strength]
      }
    }
    if {$larger eq "NULL"} {
      error "no larger cell than $master for [$inst getName]"
    }
    $inst swapMaster $larger
    puts "eco: [$inst getName] from $master to [$larger getName] for cuts at the minimum spacing"
  }
  return [dict size $cells]
}

# routed parasitics
extract routed
report_slack "routed"

# nets that the detailed router took far outside their pins' box on its last iterations, around the
# channels between the memories; routed again they detour the same way, so a failing one gets a
# stronger driver where the cell comes in a larger size, and otherwise a buffer at its driver, and a
# detoured clock net gets the next larger clock buffer for its slew
set detour_limit [ord::microns_to_dbu 40.0]
set detoured {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins [$net getTermBBox]
  lassign [wire_box [$net getWire]] x0 y0 x1 y1
  set excess [expr {max(0, [$pins xMin] - $x0) + max(0, [$pins yMin] - $y0) + max(0, $x1 - [$pins xMax]) + max(0, $y1 - [$pins yMax])}]
  if {$excess > $detour_limit} {
    lappend detoured $net
  }
}

# cells as they stand, to find what each round changes
remove_fillers
set before [placement]

# gated branches against the ungated sinks, on the extracted clock wires
source flow/gates.tcl
source flow/repair.tcl
set gate_buffers [expr {[balance_gates clk 0] + [balance_gates clk_ring 0]}]
puts "eco: $gate_buffers buffers on the clock pins of the gates"

# drivers of the failing detoured nets
set resized 0
set buffered 0
foreach net $detoured {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
  set pin [get_pins -quiet [$driver getName]]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$driver getName]]]
  }
  if {$pin eq ""} {
    error "no timing pin for [$driver getName]"
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  if {!$clock && [get_property $pin slack_max] >= 0} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  regexp {^(.*_)(\d+)$} $master -> family drive
  set larger NULL
  foreach strength {2 4 8 16} {
    if {$larger eq "NULL" && $strength > $drive && ($clock || $strength >= 4)} {
      set larger [[ord::get_db] findMaster $family$strength]
    }
  }
  if {$larger ne "NULL"} {
    $inst swapMaster $larger
    incr resized
  } elseif {!$clock} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_detour_buffer -net_name eco_detour_net
    incr buffered
  }
}
puts "eco: [llength $detoured] detoured nets, $resized drivers resized and $buffered buffered on failing ones"

# rounds of repair on the extracted wires: the resizer cannot estimate the nets it changes once the
# parasitics come from a file, so each round routes its changes, extracts again and repeats while a
# corner still misses or a pin is over its slew or capacitance limit (in sign-off 04 the first round's
# routing took an SRAM address net three times its length, 0.65 ns of slew against the SRAM's 0.595)
proc missed {} {
  foreach corner $::corner_names {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      return 1
    }
  }
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
# from the second round on, an endpoint that still misses hold on the extracted wires takes a delay cell at
# its pin. Once the resizer has changed a net it judges the others on estimated wires, and in the build of
# f3d8537 it saw u_hist_le.u_sram/B_ADDR[2] met in three rounds while the extracted wires gave -0.011 ns
set hold_delay_cell sg13g2_dlygate4sd2_1
set hold_delay_setup_room 1.0
proc delay_hold_endpoints {} {
  set pins [dict create]
  foreach corner $::corner_names {
    foreach end [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $pins {
    set setup [get_property $pin slack_max]
    if {$setup < $::hold_delay_setup_room} {
      puts [format "eco: %s misses hold, and its setup slack of %.3f ns leaves no room for a delay cell" $name $setup]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::hold_delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_extracted -net_name hold_extracted_net
    puts [format "eco: %s misses hold on the extracted wires, delay cell at %.1f %.1f, setup slack %.3f ns" \
      $name $x $y $setup]
  }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$round > 1} {
    set before [placement]
    delay_hold_endpoints
  }
  # a repair that stops on a tree it cannot build leaves what it has done, which this round then routes
  foreach step [list repair_design [list repair_setup $eco_setup_margin] [list repair_timing -hold -hold_margin $hold_margin]] {
    if {[catch $step message]} {
      puts "eco: round $round, [lindex $step 0] stopped: $message"
    }
  }
  close_cuts 1
  detailed_placement
  report_slack "round $round repaired"

  # every net of a new or changed cell is routed again
  set touched [moved_nets $before]
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
  route_again $touched round$round

  # antennas of the new wires, by diodes and another pass of the router; placing the diodes moves
  # neighbouring cells, whose nets are routed again too
  for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
    set before [placement]
    repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
    route_again [moved_nets $before] round$round.antenna$pass
  }

  extract round$round
  report_slack "round $round routed"
  if {![missed]} break
}
check_antennas -report_file $reports/5_1_eco.antenna.txt
close_cuts 0

filler_placement $fill_cells
check_placement
global_connect
check_supplies

save_stage 5_1_eco

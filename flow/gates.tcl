# the sink pins below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# the tree builder balances the gated branches against the ungated sinks only coarsely: in sign-off 03
# the correlator's and the loop unit's registers ran 0.2 to 0.35 ns ahead of the others and their gates'
# clock pins so early that the enables missed the gating check, and with the gates that synthesis adds,
# other branches ran 0.25 ns late. Each gate's clock pin moves up the tree, one buffer at a time, while
# the mean arrival of its registers lies after that of the ungated sinks and the net above has room under
# the fanout limit, and then takes buffers while it lies ahead. With estimate set, the wires are
# estimated again after each step; on extracted wires, which cannot be estimated, the gate only takes
# buffers, and their count comes from the step of one buffer
proc balance_gates {clock estimate} {
  set block [ord::get_db_block]
  set gates {}
  set plain {}
  foreach iterm [tree_sinks [$block findNet $clock]] {
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend plain $iterm
    }
  }
  set target [mean_arrival $plain]
  puts [format "gates: %s, %d ungated sinks at %.3f ns on average" $clock [llength $plain] $target]
  set added 0
  set raised 0
  foreach gate $gates {
    set name [$gate getName]
    set registers [tree_sinks [[$gate findITerm GCLK] getNet]]
    set start [mean_arrival $registers]
    set step $::gate_buffer_step
    set up 0
    while {$estimate && $up < 4 && [mean_arrival $registers] - $target > $step / 2} {
      set pin [$gate findITerm CLK]
      set driver NULL
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set above [[$driver findITerm A] getNet]
      if {[net_loads $above] >= $::tree_cluster_size} break
      set below [$pin getNet]
      $pin disconnect
      $pin connect $above
      if {[net_loads $below] == 0} {
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $below
      }
      estimate_parasitics -placement
      incr up
    }
    incr raised $up
    set count 0
    set wanted [expr {$estimate ? 8 : min(8, int(($target - $start) / $step + 0.5))}]
    while {$count < $wanted && (!$estimate || [set early [expr {$target - [mean_arrival $registers]}]] > $step / 2)} {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $::tree_root_buffer -load_pins [get_pins $name/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate -net_name clknet_gate
      if {$estimate} {
        estimate_parasitics -placement
        set step [expr {$early - ($target - [mean_arrival $registers])}]
      }
      incr count
    }
    incr added $count
    puts [format "gates: %s, %d registers at %.3f ns, %d levels up, %d buffers, now %.3f ns" $name [llength $registers] \
      $start $up $count [mean_arrival $registers]]
  }
  puts "gates: $clock, $raised levels up and $added buffers"
  return $added
}

# the leaf nets of a clock: each buffer whose loads are all register or memory clock pins, with those
# pins, the net that drives it, and whether a clock gate lies above it
proc clock_leaves {clock} {
  set leaves {}
  set front [list [list [[ord::get_db_block] findNet $clock] 0]]
  while {[llength $front]} {
    lassign [lindex $front 0] net gated
    set front [lrange $front 1 end]
    set sinks {}
    set inner 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [string match *lgcp* $master]
      if {$gate || [string match sg13g2_buf_* $master]} {
        incr inner
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [list [$output getNet] [expr {$gated || $gate}]]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] && !$inner && $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      dict set leaves [$driver getName] [dict create sinks $sinks input [[$driver findITerm A] getNet] gated $gated]
    }
  }
  return $leaves
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# the tree builder gives the memories a tree of their own, balanced to the registers by chains of up to
# eight delay buffers, with clock pins of memories 600 um apart on one chain (in sign-off 03 the memories'
# clock pins came 0.28 ns after the registers' mean at the slow corner, and set the skew); their clock
# pins leave the clock net while the tree is built and are then driven by a buffer of their own beside
# each memory, from the net that feeds the nearest ungated leaf, so that they arrive with the registers
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      dict lappend detached [$inst getName] [list $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
}

proc attach_memory_clocks {detached clock} {
  set block [ord::get_db_block]
  set leaves [clock_leaves $clock]
  set index 0
  dict for {name pins} $detached {
    set inst [$block findInst $name]
    # a point just outside the memory's edge at its clock pins
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign $pin pin_name net_name
      if {$net_name ne $clock} {
        error "$name/$pin_name was on $net_name, not on $clock"
      }
      set box [[$inst findITerm $pin_name] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set outline [$inst getBBox]
    set gap [ord::microns_to_dbu 3.0]
    set sides [list [expr {abs($y - [$outline yMin])}] [expr {abs($y - [$outline yMax])}] \
      [expr {abs($x - [$outline xMin])}] [expr {abs($x - [$outline xMax])}]]
    switch [lsearch $sides [tcl::mathfunc::min {*}$sides]] {
      0 { set y [expr {[$outline yMin] - $gap}] }
      1 { set y [expr {[$outline yMax] + $gap}] }
      2 { set x [expr {[$outline xMin] - $gap}] }
      3 { set x [expr {[$outline xMax] + $gap}] }
    }
    # the nearest ungated leaf whose driving net has room under the fanout limit
    set best ""
    set best_distance 0
    dict for {leaf info} $leaves {
      if {[dict get $info gated] || [net_loads [dict get $info input]] >= $::tree_cluster_size} continue
      lassign [[$block findInst $leaf] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $clock can drive the clock pins of $name"
    }
    set input [dict get [dict get $leaves $best] input]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_clock_buffer] clkbuf_memory_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $net
    }
    puts [format "memories: %s clock pins on %s, driven from %s beside leaf %s, %.0f um away" $name \
      [$buffer getName] [$input getName] $best [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# the chip's clock driver sees a buffer at the block's edge and not the wire to the root of the tree (1.1 mm
# for clk), which a Liberty model can only lump into the pin's capacitance: without the buffer the model of one
# build timed the outputs of clk 0.041 ns later than the flat block
proc buffer_clock_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 5.0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $::tree_root_buffer -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_port_$port -net_name clknet_port_$port
  puts [format "ports: %s drives a buffer at %.1f %.1f, which drives its %d loads" $port \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]
}

# every register and memory clock pin of a clock, with the net that drives it; a net whose loads are
# all such pins is a leaf, and its driver a leaf buffer
proc clock_sinks {clock} {
  set sinks {}
  set front [list [[ord::get_db_block] findNet $clock]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lgcp* $master] || [string match sg13g2_buf_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      } elseif {![string match clkload* [$inst getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# the tree builder leaves about 1% of the sinks of clk up to 0.25 ns ahead of the rest (sinks that it
# hangs on upper nets of the tree, and repeaters that fall unevenly on its trunks) and a few leaves
# behind it: a late leaf's buffer takes the largest size, and early sinks take a buffer, at the input of
# their leaf buffer where all its sinks are early and at the pin otherwise, until they lie within the
# window below the 99th percentile of all sinks
proc balance_leaves {clock window} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set all {}
  foreach iterm [clock_sinks $clock] {
    lappend all [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  set all [lsort -real $all]
  set high [lindex $all [expr {int(0.99 * [llength $all])}]]
  set low [expr {$high - $window}]
  puts [format "leaves: %s, %d sinks at %.3f to %.3f ns, band %.3f to %.3f ns" $clock \
    [llength $all] [lindex $all 0] [lindex $all end] $low $high]
  set resized 0
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers {}
    set pins {}
    foreach iterm [clock_sinks $clock] {
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      set net [$iterm getNet]
      set driver NULL
      set leaf 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        } elseif {[string match sg13g2_buf_* [[[$other getInst] getMaster] getName]] ||
                  [string match *lgcp* [[[$other getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set leaf 0
      }
      if {$leaf} {
        dict lappend drivers [$driver getName] $arrival
      } elseif {$arrival < $low} {
        lappend pins $iterm
      }
    }
    set early {}
    dict for {name arrivals} $drivers {
      if {[tcl::mathfunc::max {*}$arrivals] < $low} {
        lappend early $name
      } elseif {[tcl::mathfunc::min {*}$arrivals] < $low} {
        foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
          if {![$iterm isOutputSignal] && [get_property [get_pins [$iterm getName]] arrival_max_rise] < $low} {
            lappend pins $iterm
          }
        }
      } elseif {$pass == 1 && [tcl::mathfunc::max {*}$arrivals] > $high + 0.02} {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $::tree_root_buffer} {
          replace_cell [get_cells $name] $::tree_root_buffer
          incr resized
        }
      }
    }
    if {![llength $early] && ![llength $pins]} break
    if {$pass == 1 && $resized} {
      estimate_parasitics -placement
    }
    foreach name $early {
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell $::tree_leaf_buffer -load_pins [get_pins $name/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_leaf -net_name clknet_leaf
    }
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $::tree_leaf_buffer -load_pins [get_pins [$iterm getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_leaf -net_name clknet_leaf
    }
    incr added [expr {[llength $early] + [llength $pins]}]
    puts "leaves: pass $pass, [llength $early] early leaf buffers and [llength $pins] early pins take a buffer"
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  set all {}
  foreach iterm [clock_sinks $clock] {
    lappend all [get_property [get_pins [$iterm getName]] arrival_max_rise]
  }
  puts [format "leaves: %s, %d leaf buffers resized, %d buffers added, sinks at %.3f to %.3f ns" $clock \
    $resized $added [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $added
}

# the tree builder can hang up to 16 leaves on one net below a gate whose registers lie close together,
# which breaks the kit's fanout limit of 8; every load of such a net moves behind one of a few new
# buffers, each taking up to eight loads in order of place, so the net's sinks stay level with each other
proc split_clock_nets {clock} {
  set block [ord::get_db_block]
  set split 0
  set front [list [$block findNet $clock]]
  set wide {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getName]]
      if {[string match *lgcp* $master] || [string match sg13g2_buf_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
    if {[llength $loads] > $::tree_cluster_size} {
      lappend wide [list [$net getName] $loads]
    }
  }
  foreach entry $wide {
    lassign $entry name loads
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {([llength $loads] + $::tree_cluster_size - 1) / $::tree_cluster_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
      set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      set pins {}
      foreach load $group {
        set pin [get_pins -quiet [lindex $load 2]]
        if {$pin eq ""} {
          set pin [get_pins -quiet [string map {\\ \\\\} [lindex $load 2]]]
        }
        if {$pin eq ""} {
          error "no timing pin for [lindex $load 2]"
        }
        lappend pins $pin
      }
      insert_buffer -buffer_cell $::tree_root_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_split -net_name clknet_split
      incr split
    }
    puts "tree: $name had [llength $loads] loads, now $groups buffers of up to $size"
  }
  estimate_parasitics -placement
  return $split
}

source $::env(SETTINGS)
set build $::env(BUILD_DIR)
read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# targets of the floorplan and of scan
set target_core {1832.64 1145.34}
set target_utilisation 0.52
set target_halo 30.0
set target_places {
  u_hist_ue {north west R0}
  u_hist_uo {north east R0}
  u_hist_le {south west MX}
  u_hist_lo {south east MX}
}
set target_sides {
  west  {clk rst_n ch_*}
  east  {sw_*}
  north {clk_ring rst_ring_n ring_* sts_*}
  south {scan_*}
}
set target_pin_layers {Metal2 Metal3}
set target_signal_layers Metal2-Metal5
set target_chains {clk {0 1 2 3 4 5 6} clk_ring {7}}

set passed 0
set failed 0
proc verdict {name problems} {
  if {[llength $problems]} {
    puts "FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# settings against the targets
set problems {}
if {$core_size ne $target_core} {
  lappend problems "core $core_size, target $target_core"
}
if {$macro_halo < $target_halo} {
  lappend problems "halo $macro_halo um, target $target_halo um"
}
dict for {owner place} $target_places {
  if {![dict exists $macro_places $owner] || [dict get $macro_places $owner] ne $place} {
    lappend problems "$owner set to '[expr {[dict exists $macro_places $owner] ? [dict get $macro_places $owner] : {nothing}}]', target '$place'"
  }
}
foreach layer [list $pin_layer_vertical $pin_layer_horizontal] {
  if {$layer ni $target_pin_layers} {
    lappend problems "pin layer $layer"
  }
}
set named {}
dict for {side entries} $pin_sides {
  foreach entry $entries {
    set names $entry
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      set names {}
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    }
    foreach name $names {
      if {[dict exists $named $name]} {
        lappend problems "$name is set on two sides"
      }
      dict set named $name $side
      set wanted ""
      dict for {target patterns} $target_sides {
        foreach pattern $patterns {
          if {[string match $pattern $name] && $wanted eq ""} {
            set wanted $target
          }
        }
      }
      if {$wanted ne $side} {
        lappend problems "$name set on the $side side, target $wanted"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $named [$bterm getName]]} {
    lappend problems "[$bterm getName] has no side set"
  }
}
if {$signal_layers ne $target_signal_layers} {
  lappend problems "signal layers $signal_layers, target $target_signal_layers"
}
if {[dict keys $scan_chains] ne [dict keys $target_chains] || [dict values $scan_chains] ne [dict values $target_chains]} {
  lappend problems "chains $scan_chains, target $target_chains"
}
verdict settings $problems

# outline and starting utilisation
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set start_area 0.0
set start [odb::dbDatabase_create]
odb::read_db $start $build/1_scan.odb
foreach inst [[[$start getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilisation [expr {($start_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f, starting utilisation %.1f%%" $core_width $core_height $aspect [expr {100 * $utilisation}]]
set problems {}
lassign $target_core width height
if {abs($core_width - $width) > 0.005 || abs($core_height - $height) > 0.005} {
  lappend problems [format "core %.2f x %.2f um" $core_width $core_height]
}
if {$utilisation > $target_utilisation + 0.005} {
  lappend problems [format "starting utilisation %.3f" $utilisation]
}
verdict outline $problems

# memories in their corners, pins toward the core
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set owner [lindex [split [$inst getName] .] 0]
  if {![dict exists $target_places $owner]} {
    lappend problems "[$inst getName] has no target place"
    continue
  }
  lappend macros $inst
  lassign [dict get $target_places $owner] row side orientation
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "[$inst getName] is [$inst getOrient], target $orientation"
  }
  if {$row eq "north" && [um [expr {[$core yMax] - [$box yMax]}]] > 3.78} {
    lappend problems "[$inst getName] is not at the north edge"
  }
  if {$row eq "south" && [um [expr {[$box yMin] - [$core yMin]}]] > 3.78} {
    lappend problems "[$inst getName] is not at the south edge"
  }
  if {$side eq "west" && [um [expr {[$box xMin] - [$core xMin]}]] > 0.96} {
    lappend problems "[$inst getName] is not at the west edge"
  }
  if {$side eq "east" && [um [expr {[$core xMax] - [$box xMax]}]] > 0.96} {
    lappend problems "[$inst getName] is not at the east edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend problems "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] is not fixed"
  }
}
if {[llength $macros] != [dict size $target_places]} {
  lappend problems "[llength $macros] memories, target [dict size $target_places]"
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros $problems

# keep-outs
set problems {}
set halo [ord::microns_to_dbu $target_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend problems "[$inst getName] within the halo of [$macro getName]"
    }
  }
}
verdict keep-outs $problems

# pins on their sides and layers, north and south pins between the memories, clock at the west middle
set gap_left [$core xMin]
set gap_right [$core xMax]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set gap_left [expr {max($gap_left, [$box xMax])}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin])}]
  }
}
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set shapes [[lindex $pins 0] getBoxes]
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  if {$side ne $wanted} {
    lappend problems "$name on the $side side, target $wanted"
  }
  if {$layer ni $target_pin_layers} {
    lappend problems "$name on $layer"
  }
  if {$side in {north south} && ($x < $gap_left || $x > $gap_right)} {
    lappend problems "$name is not between the memories"
  }
  if {$name in {clk rst_n} && abs($y - ([$core yMin] + [$core yMax]) / 2) > [ord::microns_to_dbu 10]} {
    lappend problems "$name is [format %.1f [um [expr {$y - ([$core yMin] + [$core yMax]) / 2}]]] um from the middle of the west edge"
  }
}
verdict pins $problems

# layers: signals to Metal5, supplies on TopMetal1, nothing on TopMetal2
set problems {}
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has a TopMetal2 strap"
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            lappend problems "[$net getName] pin on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
      lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend problems "$name has no block pin"
  }
}
verdict layers $problems

# scan chains from each input to its output, one clock each
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}
# scan inputs and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}
set problems {}
set chained {}
set lengths {}
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    incr flops
  }
}
dict for {clock chains} $target_chains {
  foreach chain $chains {
    set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && [lindex $loads 0] ni [list "scan_out\[$chain\]"] && $length <= $flops} {
      set next [lindex $loads 0]
      if {[string match scan_out* $next]} break
      if {[dict exists $chained $next]} {
        lappend problems "[$next getName] is on two chains"
        break
      }
      dict set chained $next $chain
      if {[clock_root [$next findITerm CLK]] ne $clock} {
        lappend problems "chain $chain holds [$next getName] of another clock"
      }
      set last $next
      set loads [scan_loads [[$next findITerm Q] getNet]]
      incr length
    }
    if {$loads ne [list "scan_out\[$chain\]"]} {
      lappend problems "chain $chain does not end at scan_out\[$chain\] alone"
    }
    # a last flop fed from the other clock whose only other load is one flop is a synchronizer's first stage
    if {$last ne ""} {
      set foreign 0
      foreach iterm [[[$last findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $scan_flop &&
            [clock_root [[$iterm getInst] findITerm CLK]] ne $clock} {
          set foreign 1
        }
      }
      set followers {}
      foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend followers [[$iterm getMTerm] getName]:[[$iterm getInst] getName]
        }
      }
      if {$foreign && [llength $followers] == 1 && [string match D:* [lindex $followers 0]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      }
    }
    dict lappend lengths $clock $length
    puts "chain $chain on $clock: $length flops"
  }
}
if {[dict size $chained] != $flops} {
  lappend problems "[expr {$flops - [dict size $chained]}] of $flops scan flops are on no chain"
}
dict for {clock counts} $lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {$longest > 1.05 * $shortest + 2} {
    lappend problems "chains on $clock run from $shortest to $longest flops"
  }
}
verdict chains $problems

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}

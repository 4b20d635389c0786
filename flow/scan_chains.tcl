source flow/open.tcl
read_db $build/3_2_clone.odb
set block [ord::get_db_block]

# the clock port behind a flop, through clock gates and buffers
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
  error "no clock port reaches [[$iterm getInst] getName]"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# scan flops by clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop} {
    dict set domain $inst [clock_root [$inst findITerm CLK]]
    lappend flops $inst
  }
}

# a flop whose only load is the next flop's data input stays just ahead of it, so a synchronizer's
# first stage never ends a chain and never feeds a second flop
set successor {}
set after {}
foreach inst $flops {
  set loads {}
  set net [[$inst findITerm Q] getNet]
  if {[llength [$net getBTerms]]} continue
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      lappend loads $other
    }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next]} continue
  if {[dict get $domain $next] ne [dict get $domain $inst] || [dict exists $after $next]} continue
  dict set successor $inst $next
  dict set after $next $inst
}
foreach inst $flops {
  if {[dict exists $after $inst]} continue
  set unit [list $inst]
  while {[dict exists $successor [lindex $unit end]]} {
    lappend unit [dict get $successor [lindex $unit end]]
  }
  lappend units([dict get $domain $inst]) $unit
}

# chains by sector around their ports, each walked from its input to the nearest unit
set report [open $reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  set pivot_x 0.0
  set pivot_y 0.0
  foreach chain $chains {
    lassign [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]] x y
    set pivot_x [expr {$pivot_x + $x / [llength $chains]}]
    set pivot_y [expr {$pivot_y + $y / [llength $chains]}]
  }
  set ranked {}
  set total 0
  foreach unit $units($clock) {
    lassign [[lindex $unit 0] getLocation] x y
    lappend ranked [list [expr {atan2($y - $pivot_y, $x - $pivot_x)}] $unit]
    incr total [llength $unit]
  }
  set sectors {}
  set sector {}
  set count 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend sector [lindex $entry 1]
    incr count [llength [lindex $entry 1]]
    if {$count >= ([llength $sectors] + 1) * $total / double([llength $chains])} {
      lappend sectors $sector
      set sector {}
    }
  }
  if {[llength $sector]} {
    lappend sectors $sector
  }

  foreach chain $chains sector $sectors {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lassign [centre [$scan_in getBBox]] x y
    set net [$scan_in getNet]
    set length 0
    while {[llength $sector]} {
      set best 0
      set nearest inf
      set index 0
      foreach unit $sector {
        lassign [[lindex $unit 0] getLocation] unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      foreach inst [lindex $sector $best] {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        incr length
      }
      lassign [$inst getLocation] x y
      set sector [lreplace $sector $best $best]
    }

    # the port leaves its tie cell for the chain's last flop
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {[llength [$tied getBTerms]] == 0} {
      foreach other [$tied getITerms] {
        set cell [$other getInst]
        if {[llength [$tied getITerms]] == 1 && [[$cell getMaster] getName] eq [lindex $tie_low 0]} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    puts $report "chain $chain $clock $length"
    puts "scan chain $chain on $clock: $length flops"
  }
}
close $report

# buffers at the ports, now that the scan ports have loads
source flow/timing.tcl
buffer_ports -inputs -outputs

save_stage 3_3_chains

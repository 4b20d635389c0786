source flow/open.tcl
read_db $build/3_1_global.odb
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# registers that a load reaches through logic, counted by unit
proc units_reached {iterms} {
  set seen {}
  set units {}
  set queue {}
  foreach iterm $iterms {
    lappend queue [$iterm getInst]
  }
  while {[llength $queue] && [dict size $seen] < 5000} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[[$inst getMaster] isSequential]} {
      set unit [lindex [split [$inst getName] .] 0]
      if {![string match coef_* $unit]} {
        dict incr units $unit
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach next [sinks [$output getNet]] {
        lappend queue [$next getInst]
      }
    }
  }
  return $units
}

# the placer's buffers on the register outputs go first, so the real loads are clustered
set registers {}
foreach inst [$block getInsts] {
  foreach pattern $clone_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      break
    }
  }
}
if {![llength $registers]} {
  error "no register matches $clone_registers"
}
set buffers {}
foreach register $registers {
  set nets [list [[$register findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $clone_unbuffer && [$inst getName] ni $buffers} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}[get_cells $buffers]
}

# loads in clusters by place, a copy of the register at each cluster's centroid
set record [open $reports/cloned_registers.txt w]
puts $record [format "%-22s %-30s %5s %9s %9s  %s" register copy loads x_um y_um "registers reached by unit"]
set cloned 0
set copies 0
foreach register $registers {
  set name [$register getName]
  set label [string map {\\ {}} $name]
  set net [[$register findITerm Q] getNet]
  set loads [sinks $net]
  set points {}
  foreach load $loads {
    lappend points [centre [$load getInst]]
  }

  # k-means from the loads farthest apart
  set centres [list [lindex $points 0]]
  while {[llength $centres] < min($clone_clusters, [llength $points])} {
    set farthest 0
    set best -1.0
    set index 0
    foreach point $points {
      set nearest inf
      foreach centre $centres {
        set nearest [expr {min($nearest, [distance $point $centre])}]
      }
      if {$nearest > $best} {
        set best $nearest
        set farthest $index
      }
      incr index
    }
    lappend centres [lindex $points $farthest]
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat [llength $centres] {}]
    set index 0
    foreach point $points {
      set nearest inf
      set cluster 0
      set c 0
      foreach centre $centres {
        set d [distance $point $centre]
        if {$d < $nearest} {
          set nearest $d
          set cluster $c
        }
        incr c
      }
      lset members $cluster [concat [lindex $members $cluster] $index]
      incr index
    }
    set moved {}
    foreach group $members centre $centres {
      if {[llength $group]} {
        set group_points {}
        foreach i $group {
          lappend group_points [lindex $points $i]
        }
        lappend moved [mean $group_points]
      } else {
        lappend moved $centre
      }
    }
    if {$moved eq $centres} break
    set centres $moved
  }

  # clusters closer than the limit stay on one register
  set spread 0.0
  foreach a $centres {
    foreach b $centres {
      set spread [expr {max($spread, [distance $a $b])}]
    }
  }
  set spread [ord::dbu_to_microns [expr {round($spread)}]]
  if {[llength $centres] < 2 || $spread < $clone_min_spread} {
    lassign [centre $register] x y
    puts $record [format "%-22s %-30s %5d %9.1f %9.1f  %s" $label "(kept, clusters [format %.0f $spread] um apart)" \
      [llength $loads] [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] \
      [units_reached $loads]]
    continue
  }

  # the register keeps the cluster nearest to it, copies take the others
  set own_centre [centre $register]
  set keep 0
  set nearest inf
  set c 0
  foreach centre $centres {
    if {[distance $own_centre $centre] < $nearest} {
      set nearest [distance $own_centre $centre]
      set keep $c
    }
    incr c
  }
  set master [$register getMaster]
  set number 0
  set c 0
  foreach group $members centre $centres {
    set group_loads {}
    foreach i $group {
      lappend group_loads [lindex $loads $i]
    }
    if {$c == $keep} {
      set copy $register
      set copy_name $name
    } else {
      incr number
      set copy_name "${name}_clone$number"
      set copy [odb::dbInst_create $block $master $copy_name]
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "Q" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        [$copy findITerm $pin] connect [$iterm getNet]
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_clone$number"]
      [$copy findITerm Q] connect $copy_net
      foreach load $group_loads {
        $load disconnect
        $load connect $copy_net
      }
      incr copies
    }
    set x [expr {round([lindex $centre 0] - [$master getWidth] / 2.0)}]
    set y [expr {round([lindex $centre 1] - [$master getHeight] / 2.0)}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts $record [format "%-22s %-30s %5d %9.1f %9.1f  %s" $label [string map {\\ {}} $copy_name] [llength $group_loads] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [units_reached $group_loads]]
    incr c
  }
  incr cloned
}
close $record
puts "cloned registers: $cloned of [llength $registers], $copies copies, [llength $buffers] placer buffers removed"

save_stage 3_2_clone

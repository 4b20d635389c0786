# port slacks of a view against those of the flat block

# setup and hold slack of each port in ns, or untimed, without clock sources, supplies, constant ports and
# the skipped ones
proc port_slacks {{skipped {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $skipped || [get_property $port direction] ni {input output}} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set times {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        lappend times [format %.4f $slack]
      } else {
        lappend times untimed
      }
    }
    dict set slacks $name $times
  }
  return $slacks
}

# the same with every derate at 1
proc nominal_port_slacks {{skipped {}}} {
  foreach side {early late} {
    foreach kind {-cell_delay -cell_check -net_delay} {
      set_timing_derate -$side $kind 1.0
    }
  }
  return [port_slacks $skipped]
}

# figures and sets of port slacks, each set under its name
proc write_ports {file figures sets} {
  set out [open $file w]
  dict for {name value} $figures {
    puts $out "figure\t$name\t$value"
  }
  dict for {set slacks} $sets {
    dict for {name times} $slacks {
      puts $out "$set\t$name\t[join $times \t]"
    }
  }
  close $out
}

# figures and sets from write_ports
proc read_ports {file} {
  set in [open $file]
  set figures {}
  set sets {}
  foreach line [split [read $in] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "figure" && [llength $fields] == 3} {
      dict set figures [lindex $fields 1] [lindex $fields 2]
    } elseif {[llength $fields] == 4} {
      dict set sets [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 3]
    } else {
      error "$file: unread line '$line'"
    }
  }
  close $in
  if {![dict size $sets]} {
    error "$file holds no port slacks"
  }
  return [list $figures $sets]
}

# rows of a table and the misses, a miss being a port that is missing, timed on one side only or apart by more
# than the tolerance (an empty one reports only), with further {name value flat_value} in extra
proc compare_ports {reference slacks tolerance title {extra {}}} {
  set lines [list $title [format "%-16s %10s %10s %8s %10s %10s %8s" port setup flat_setup diff hold flat_hold diff]]
  set misses {}
  set widest {0 0}
  dict for {name expected} $reference {
    if {![dict exists $slacks $name]} {
      lappend misses "$name missing"
      continue
    }
    set row [format %-16s $name]
    foreach side {setup hold} got [dict get $slacks $name] want $expected index {0 1} {
      if {$got eq "untimed" || $want eq "untimed"} {
        if {$got ne $want} {
          lappend misses "$name $side $got, flat $want"
        }
        append row [format " %10s %10s %8s" $got $want -]
        continue
      }
      set apart [expr {$got - $want}]
      if {$tolerance ne "" && abs($apart) > $tolerance} {
        lappend misses "$name $side [format %.4f $got], flat [format %.4f $want]"
      }
      if {abs($apart) > abs([lindex $widest $index])} {
        lset widest $index $apart
      }
      append row [format " %10.4f %10.4f %+8.4f" $got $want $apart]
    }
    lappend lines $row
  }
  foreach figure $extra {
    lassign $figure name got want
    set apart [expr {$got - $want}]
    lappend lines [format "%-16s %10.4f %10.4f %+8.4f" $name $got $want $apart]
    if {$tolerance ne "" && abs($apart) > $tolerance} {
      lappend misses "$name $got, flat $want"
    }
  }
  dict for {name times} $slacks {
    if {![dict exists $reference $name]} {
      lappend misses "$name is no port of the flat block"
    }
  }
  foreach miss $misses {
    lappend lines "MISS $miss"
  }
  set summary "[dict size $reference] ports, widest difference [format %+.4f [lindex $widest 0]] ns in setup and\
    [format %+.4f [lindex $widest 1]] ns in hold"
  append summary [expr {$tolerance eq "" ? ", reported only" : ", tolerance $tolerance ns"}]
  lappend lines [expr {[llength $misses] ? "FAIL $summary, [llength $misses] misses" : "PASS $summary"}]
  return [list $lines $misses]
}

# a failed report is printed too, because make deletes it
proc report_comparisons {report comparisons} {
  set out [open $report w]
  set misses {}
  foreach comparison $comparisons {
    lassign $comparison lines found
    puts $out [join $lines \n]\n
    lappend misses {*}$found
  }
  close $out
  if {[llength $misses]} {
    set in [open $report]
    puts -nonewline [read $in]
    close $in
    error "[llength $misses] misses, first [lindex $misses 0]; see $report"
  }
}

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
foreach file $corner_libs($corner) {
  read_liberty $file
}

# a deliberate fault for the checks' own tests
set case $::env(CASE)
if {[file extension $case] eq ".tcl"} {
  source $case
}

# set_max_transition is wrapped to record each clock path limit, since no query returns it
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach arg $args {
      if {[string is double -strict $arg]} {
        lappend ::clock_slew_limits $arg
        break
      }
    }
  }
  sdc_set_max_transition {*}$args
}
read_sdc constraints/scr_$mode.sdc
if {[file extension $case] eq ".sdc"} {
  read_sdc $case
}

# arrivals without the variation derates, on extracted wires once routed
unset_timing_derate
if {[file exists $work/extracted_$corner.spef]} {
  read_spef $work/extracted_$corner.spef
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
set_propagated_clock [all_clocks]

set figures [open $work/${corner}_$mode.txt w]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# register and memory clock pins
set sinks [all_registers -clock_pins]
foreach memory [get_cells -filter "ref_name == $sram_master" *] {
  lappend sinks {*}[get_pins -of_objects $memory -filter "name == A_CLK || name == B_CLK"]
}
set arrivals {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival]} {
    fail "[get_full_name $pin] has no arrival from exactly one clock"
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] $arrival
}

# skew and insertion delay by clock
foreach clock {clk clk_ring} {
  if {![dict exists $arrivals $clock]} {
    fail "no clock pin is reached by $clock"
    continue
  }
  set values [dict get $arrivals $clock]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s %s %s: %d clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (%s parasitics)" \
    $corner $mode $clock [llength $values] $earliest $latest $mean [expr {$latest - $earliest}] $parasitics]
  if {$mode eq "func"} {
    puts $figures [format "%s_insertion_mean_%s %.3f ns" $clock $corner $mean]
    puts $figures [format "%s_insertion_max_%s %.3f ns" $clock $corner $latest]
    puts $figures [format "%s_skew_%s %.3f ns" $clock $corner [expr {$latest - $earliest}]]
  }
}

# every pin of the clock trees, from the ports through buffers and gates to the clock pins
set sink_names {}
foreach pin $sinks {
  dict set sink_names [[sta::sta_to_db_pin $pin] getName] 1
}
set tree {}
set front {}
foreach port {clk clk_ring} {
  set net [$block findNet $port]
  lappend front $net
}
set visited {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set name [$iterm getName]
    lappend tree $name
    if {[dict exists $sink_names $name] || ![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree [$output getName]
        lappend front [$output getNet]
      }
    }
  }
}

# slew at each pin against the constraints' limit
set worst 0.0
set worst_pin ""
foreach name [lsort -unique $tree] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
}
puts $figures [format "clock_slew_max_%s_%s %.3f ns" $corner $mode $worst]
if {[llength $clock_slew_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_slew_limits]
  set over 0
  foreach name [lsort -unique $tree] {
    if {[get_property [get_pins $name] slew_max] > $limit} {
      incr over
    }
  }
  puts [format "%s %s: %d clock tree pins, worst slew %.3f ns at %s, limit %.3f ns, %d over" \
    $corner $mode [llength [lsort -unique $tree]] $worst $worst_pin $limit $over]
  if {$over} {
    fail "$over clock tree pins over the $limit ns clock slew limit at $corner in $mode"
  }
} else {
  puts [format "%s %s: %d clock tree pins, worst slew %.3f ns at %s, no clock path limit in the constraints" \
    $corner $mode [llength [lsort -unique $tree]] $worst $worst_pin]
}

close $figures
if {$failures} {
  exit 1
}

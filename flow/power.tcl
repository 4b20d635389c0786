source flow/settings.tcl
set_thread_count $::env(THREADS)

foreach file [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib \
                $::env(DB) $::env(ACTIVITY)] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(DB)

# Before the tree the clock nets are single nets of thousands of sinks, whose estimated slew would count
# for many times the power of the tree, so the clocks stay ideal until the stage that builds it.
set clock_tree [expr {![regexp {^[123]_} [file tail $::env(DB)]]}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc constraints/scr_func.sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# wires
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Every pin of a net that the simulation traced takes the net's activity. Cells added after synthesis
# drive nets that the trace does not have, and these take the timer's propagation through them. The trace
# writes a bus bit as name\[0\] and a bracket inside an escaped name as a bare [, the database the other way.
set scope {scr_tb dut}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [sta::get_port_pin $port]
}
set path {}
set duration 0
set timescale 1e-12
set annotated_nets 0
set annotated_pins 0
set absent 0
set trace [open $::env(ACTIVITY)]
while {[gets $trace line] >= 0} {
  if {[regexp {^\s*\(INSTANCE (\S+)\s*$} $line -> name]} {
    lappend path $name
  } elseif {[regexp {^\s*\(NET\s*$} $line]} {
    lappend path NET
  } elseif {[regexp {^\s*\)\s*$} $line]} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE 1(\w+)\)} $line -> unit]} {
    set timescale [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
  } elseif {$path eq [list {*}$scope NET]
            && [regexp {^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> name high toggles]} {
    set name [string map {\\[ [ \\] ] [ \\[ ] \\]} $name]
    set pins {}
    if {[dict exists $ports $name]} {
      lappend pins [dict get $ports $name]
    }
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      lappend pins {*}[get_pins -quiet -of_objects $net]
    }
    if {![llength $pins]} {
      incr absent
      continue
    }
    set density [expr {$toggles / ($duration * $timescale)}]
    set duty [expr {double($high) / $duration}]
    foreach pin $pins {
      sta::set_power_pin_activity $pin $density $duty
    }
    incr annotated_nets
    incr annotated_pins [llength $pins]
  }
}
close $trace
if {$duration == 0 || $annotated_nets == 0} {
  error "$::env(ACTIVITY) has no nets under [join $scope /]"
}
# a trace of another netlist finds few of these names
set nets [llength [get_nets *]]
if {$annotated_nets < 0.5 * $nets} {
  error "$::env(ACTIVITY) names $annotated_nets of the $nets nets of $::env(DB), fewer than half"
}
puts "activity: $annotated_nets nets and $annotated_pins pins from $::env(ACTIVITY), $absent traced nets not in the database"

# The flow gives each tied pin a tie cell of its own, whose net the trace does not have, and the timer
# would give a cell without a function a default activity.
set tied 0
foreach {cell pin_name duty} {sg13g2_tielo L_LO 0.0 sg13g2_tiehi L_HI 1.0} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $cell" *] -filter "lib_pin_name == $pin_name"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      sta::set_power_pin_activity $load 0.0 $duty
      incr tied
    }
  }
}
puts "activity: $tied pins on tie cells held constant"

report_activity_annotation
report_power -digits 4

# summary in mW, groups as report_power orders them: sequential, combinational, clock, macro
set figures [lmap value [sta::design_power [sta::cmd_scene]] {expr {$value * 1e3}}]
puts [format "power: total %.3f mW, clock %.3f mW, sequential %.3f, combinational %.3f, macro %.3f" \
  [lindex $figures 3] [lindex $figures 15] [lindex $figures 7] [lindex $figures 11] [lindex $figures 19]]

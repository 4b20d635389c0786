set work $::env(BREAKDOWN_WORK)

# sign-off's power set-up
foreach lib $::env(BREAKDOWN_LIBS) {
  read_liberty $lib
}
read_db $::env(BREAKDOWN_ODB)
set spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(BREAKDOWN_PORTS)
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# cell kinds
set cells [open $work/cells.tsv.part w]
foreach lib [get_libs *] {
  foreach cell [get_lib_cells -quiet [get_name $lib]/*] {
    puts $cells [join [list [get_name $cell] [$cell is_buffer] [$cell is_inverter]] \t]
  }
}
close $cells

# ports and pins with the activity the power was computed with
set ports [open $work/ports.tsv.part w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  puts $ports [join [list [plain $port] $direction] \t]
}
close $ports
set insts [open $work/instances.tsv.part w]
set pins [open $work/pins.tsv.part w]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  puts $insts [join [list $name $cell] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [plain $net]}]
    lassign [get_property $pin activity] activity duty origin
    puts $pins [join [list $name $cell [get_property $pin lib_pin_name] [get_property $pin direction] $net_name $activity $duty $origin] \t]
  }
}
close $insts
close $pins

# register power as sign-off had it
set scene [sta::cmd_scene]
set registers {}
foreach inst [all_registers -cells] {
  if {[get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"] ne ""} {
    lappend registers $inst
  }
}
foreach inst $registers {
  set before([plain $inst]) [sta::instance_power $inst $scene]
}

# every register pin but CLK held still, so that the internal power left is that of the clock pin
# the duty is kept from the activity file, since the pin property rounds it to three places
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
set table [open $work/registers.tsv.part w]
foreach inst $registers {
  set name [plain $inst]
  puts $table [join [list $name {*}$before($name) [lindex [sta::instance_power $inst $scene] 0]] \t]
}
close $table

foreach file {cells ports instances pins registers} {
  file rename -force $work/$file.tsv.part $work/$file.tsv
}
puts "SESSION FINISHED [llength $registers] registers"

source flow/settings.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode func
set design $::env(DESIGN)

# the model counts an input's driving cell into every arc, and OpenSTA has no command that removes one. The
# model is therefore written from a copy of the constraints that gives each input the transitions of its
# driving cell instead, measured in a session of their own.
set transitions $build/views.${design}_${corner}_transitions.sdc
set ::env(TRANSITIONS) $transitions
exec openroad -exit -no_init flow/view_transitions.tcl > $build/logs/views.${design}_${corner}_transitions.log 2>@1
set file [open $transitions]
set driven [split [string trim [read $file]] \n]
close $file

# this corner's libraries alone, since with both corners loaded the fast model gets the slow corner's
# clock-to-output delays
set corner_names [list $corner]
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_db $build/6_final.odb

set constraints constraints/${design}_$mode.sdc
set file [open $constraints]
set lines [split [read $file] \n]
close $file
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept {*}$driven
    set driven {}
  } else {
    lappend kept $line
  }
}
if {[llength $driven]} {
  error "$constraints has no set_driving_cell to replace"
}
# one file a corner, since make writes both corners' models side by side
set sdc $build/views.${design}_${mode}_${corner}_undriven.sdc
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file
source flow/view_timing.tcl

set lib $build/views/${design}_$corner.lib
# the model is nominal, since a top applies its own derates to the model's arcs and the model check holds it to
# the flat block with every derate at 1. With the constraints' derates in force, write_timing_model took part of
# them into the fast corner's arcs (0.057 ns too much on clock-to-output and setup arcs in a build of release 1.1,
# against 0.86 ns of clock insertion) and none into the slow corner's, so every derate is set to 1 first
foreach side {early late} {
  foreach kind {-cell_delay -cell_check -net_delay} {
    set_timing_derate -$side $kind 1.0
  }
}
write_timing_model -scene $corner -library_name ${design}_$corner $lib

# supply ports as power and ground pins, which the model writes as plain inputs
set file [open $lib]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pin "pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set pg_pin "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
  if {[string first $pin $text] < 0} {
    error "$lib has no plain input $net to turn into a supply pin"
  }
  set text [string map [list $pin $pg_pin] $text]
}
set maps "  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text

# the generator in the library's comment
if {![regsub {\n  comment\s*: "";} $text "\n  comment : \"written by make views (flow/view_lib.tcl) from the final database\";" text]} {
  error "$lib has no comment to fill in"
}
set file [open $lib w]
puts -nonewline $file $text
close $file

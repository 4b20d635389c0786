# the flow leaves scan enable and test mode free, so shift paths are repaired too
set scan_control_free 1

# a constraint that matches nothing stops the flow
sta::redirect_string_begin
read_sdc constraints/scr_func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "constraints/scr_func.sdc does not match the design"
}

# in function both test controls are held at 0, and scan enable switches only around the 40 ns shift
# cycles, so the flow repairs their hold alone; the report times them at the core period in a group of
# their own, and the scan enable tree against the shift period
if {![info exists scan_enable_timed]} {
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# wire estimates at each corner from the platform's figures, scaled as sign-off scales the extracted
# capacitance; clock nets are estimated on Metal4, since the platform's clock figure has about four
# times the resistance of the clock layers
set platform_rc [open $platform_dir/setRC.tcl]
set layer_rc {}
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    lappend layer_rc $layer $resistance $capacitance
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set signal_rc [list $resistance $capacitance]
  }
}
close $platform_rc
source $platform_dir/setRC.tcl
foreach corner $corner_names {
  set scale $wire_cap_scale($corner)
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  lassign $signal_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  set_wire_rc -corner $corner -clock -layer Metal4
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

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

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

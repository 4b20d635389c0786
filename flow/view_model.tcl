source flow/settings.tcl
source flow/view_compare.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set lib $::env(LIB)
lassign [read_ports $::env(REFERENCE)] flat_figures flat_sets

# the model in a top of its own
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_liberty -corner $corner $lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $build/views/$design.lef
set model [lindex [get_lib_cells */$design] 0]
set ports {}
set connections {}
set pins [$model liberty_port_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set direction [sta::liberty_port_direction $pin]
  if {$direction ni {input output}} continue
  set range [expr {[$pin is_bus] ? [regsub {^[^\[]*} [$pin bus_name] {}] : ""}]
  lappend ports "$direction $range [get_name $pin]"
  lappend connections ".[get_name $pin]([get_name $pin])"
}
$pins finish
set top $build/reports/views/${design}_top_$corner.v
set file [open $top w]
puts $file "module ${design}_top ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports {
  puts $file "  $port;"
}
puts $file "  $design u_$design ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design ${design}_top

# the resets carry a bound with -ignore_clock_latency, which the model turns into setup arcs against the
# clock pins, so they are timed in the flat block only
set unmodelled {rst_n rst_ring_n}

# the block's constraints, whose budgets count from the clock at the pin, since the top has no register
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc

# budgets from the block's mean clock arrival at this corner, as in the flat block
set written $build/reports/views/${design}_top_$corner.sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set lines [split [read $file] \n]
close $file
# with -add_delay, a delay on the same clock keeps the wider value, so the moved delays replace the old ones
set moved 0
set clocked {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) (\[get_ports .*\])$} $line -> \
    kind delay clock options port]} continue
  if {[string match "*-reference_pin*" $options]} {
    error "the model's top has a reference pin: $line"
  }
  if {[dict exists $clocked $port] && [dict get $clocked $port] ne $clock} {
    error "$port has delays on two clocks, which moving them would drop"
  }
  dict set clocked $port $clock
  set mean [dict get $flat_figures mean_${clock}_ns]
  set delay [expr {$kind eq "input" ? $delay + $mean : $delay - $mean}]
  set options [string map {-add_delay {}} $options]
  eval "set_${kind}_delay $delay -clock \[get_clocks {$clock}\] $options $port"
  incr moved
}
if {!$moved} {
  error "no port delay found in $written"
}

# the top times the clock driver into the model's lumped pin capacitance and the flat block into the extracted
# net, which moves the model's clocks by 10 to 30 ps
set tolerance 0.04

# write_timing_model leaves the derates out, and a top's derates reach only the model's delay arcs, without the
# block's reconvergence credit. The model is therefore held to the flat block with every derate at 1, and the
# difference under the constraints' derates is reported.
set title "$lib in a top with constraints/${design}_func.sdc, flat block at $corner, port delays moved by the\
  mean clock arrivals ([dict get $flat_figures mean_clk_ns] ns on clk, [dict get $flat_figures mean_clk_ring_ns] ns on clk_ring)"
set constrained [port_slacks $unmodelled]
set nominal [nominal_port_slacks $unmodelled]
report_comparisons $::env(REPORT) [list \
  [compare_ports [dict remove [dict get $flat_sets constrained] {*}$unmodelled] $constrained {} "$title, with the derates"] \
  [compare_ports [dict remove [dict get $flat_sets nominal] {*}$unmodelled] $nominal $tolerance "$title, derates at 1"]]

source flow/settings.tcl
source flow/view_compare.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set design $::env(DESIGN)
set sdc $::env(SDC)

# the block from its netlist and parasitics views
define_corners $corner
foreach file $corner_libs($corner) {
  read_liberty -corner $corner $file
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/views/$design.v
link_design $design

# parasitics again after the constraints, whose later loads are timed wrongly until then
set spef $build/views/${design}_$corner.spef
read_spef $spef
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "$sdc does not match the design"
}
read_spef $spef

# every loaded net annotated, where the tree's dummy loads and the unused memory outputs drive no net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
  error "cannot read report_parasitic_annotation"
}
set bare {}
foreach name [split [string trim $listed] \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] != 1} {
    error "cannot find the unannotated driver $name"
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend bare [get_full_name $net]
  }
}
puts "parasitics: $count drivers unannotated, [llength $bare] of them with loads; $partial partially annotated"
if {[llength $bare]} {
  error "[llength $bare] loaded nets of $design.v have no parasitics in $spef, first [lindex $bare 0]"
}

set figures [dict create \
  setup_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
set slacks [port_slacks]

# a view's constraints against those they were written from. The view takes one reference register a clock for
# both corners, where sign-off takes one at each corner, so the two can differ by a few ps at one corner.
if {[info exists ::env(REFERENCE)]} {
  lassign [read_ports $::env(REFERENCE)] reference_figures reference
  set extra {}
  foreach name {setup_ns hold_ns} {
    lappend extra [list worst_$name [dict get $figures $name] [dict get $reference_figures $name]]
  }
  report_comparisons $::env(REPORT) [list [compare_ports [dict get $reference constrained] $slacks 0.005 \
    "$sdc against [dict get $reference_figures sdc], flat at $corner" $extra]]
} else {
  foreach clock {clk clk_ring} {
    dict set figures mean_${clock}_ns [format %.4f [mean_clock_arrival $clock]]
  }
  dict set figures sdc $sdc
  write_ports $::env(PORTS) $figures [dict create constrained $slacks nominal [nominal_port_slacks]]
}

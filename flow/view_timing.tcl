# extracted parasitics ahead of the port budgets
if {[info exists ::env(VIEWS_TEST_ESTIMATE_PARASITICS)] && $::env(VIEWS_TEST_ESTIMATE_PARASITICS) eq "1"} {
  # for tests only, where no SPEF exists yet
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach name $corner_names {
    read_spef -corner $name $build/6_final.spef
  }
}
set ::clock_tree_built 1

# a constraint that matches nothing stops the view
sta::redirect_string_begin
read_sdc constraints/$::env(DESIGN)_$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "constraints/$::env(DESIGN)_$mode.sdc does not match the design"
}

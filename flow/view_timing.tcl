# each corner's parasitics before the port budgets and again after them, since a load that the constraints set
# after their first arrival query is timed wrongly until the parasitics are read again
proc read_parasitics {} {
  foreach name $::corner_names {
    read_spef -corner $name $::build/views/$::env(DESIGN)_$name.spef
  }
}
read_parasitics
set ::clock_tree_built 1

# a constraint that matches nothing stops the view
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string match "*WARNING STA*" $messages]} {
  error "$sdc does not match the design"
}
read_parasitics

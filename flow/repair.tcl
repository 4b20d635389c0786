# setup repair can string dozens of rebuffer cells, one after another, on a path that it then fails to
# mend (22 in a row on a lane's rotator in route 03, 2.2 ns); such chains are taken out and the repair
# is made again by sizing alone
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -skip_last_gasp
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[string match rebuffer* $driver] || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]])} {
      lappend chained [$inst getName]
    }
  }
  puts "repair: [llength $chained] rebuffer cells in chains removed"
  # with no names remove_buffers would take out every buffer, the clock tree's too
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering
  }
}

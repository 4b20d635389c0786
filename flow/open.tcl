source flow/settings.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

define_corners {*}$corner_names
foreach corner $corner_names {
  foreach file $corner_libs($corner) {
    read_liberty -corner $corner $file
  }
}

# every supply pin on its net, and each supply net in one piece
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "$loose supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net is not connected in one piece"
    }
  }
}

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

# a stage's database with its content hash and main figures, so that two builds can be compared stage by
# stage; a step inside a stage is hashed the same way from a scratch copy
proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_digest $stage $stage $::build/$stage.odb
}

proc digest_step {stage step} {
  set file $::build/$stage.step.odb
  write_db $file
  write_digest $stage $stage.$step $file
  file delete $file
}

# one line a digest in digests/STAGE.tsv, whose first line of a session empties the file
proc write_digest {stage name file} {
  set block [ord::get_db_block]
  set cells 0
  set fill 0
  set macros 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getName] in $::fill_cells} {
      incr fill
    } else {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set figures [list cells $cells cell_area_um2 [format %.1f [expr {$area / $scale / $scale}]] fill $fill \
    macros $macros nets [llength [$block getNets]] {*}[routed_wire]]

  digest_line $stage [list $name [lindex [exec sha256sum $file] 0] {*}$figures]
}

# a file that a stage writes beside its database, by its hash alone
proc digest_file {stage name file} {
  digest_line $stage [list $name [lindex [exec sha256sum $file] 0]]
}

proc digest_line {stage fields} {
  file mkdir $::build/digests
  set mode [expr {[info exists ::digests_written] ? "a" : "w"}]
  set ::digests_written 1
  set out [open $::build/digests/$stage.tsv $mode]
  puts $out [join $fields \t]
  close $out
}

# vias and detailed-route wire length by layer in um, or nothing before detailed routing
proc routed_wire {} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    return {}
  }
  set file $::build/routed_wire.csv
  sta::redirect_string_begin
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $file
  sta::redirect_string_end
  set in [open $file]
  set columns [lrange [regexp -all -inline {\S+} [gets $in]] 4 end]
  set total [dict create]
  foreach column $columns {
    dict set total $column 0.0
  }
  while {[gets $in line] >= 0} {
    foreach column $columns value [lrange [regexp -all -inline {\S+} $line] 4 end] {
      dict set total $column [expr {[dict get $total $column] + $value}]
    }
  }
  close $in
  file delete $file
  set figures {}
  dict for {column value} $total {
    set name [string tolower [string map {# "" _wl _um} $column]]
    if {$name ne "vias" && $value == 0} continue
    lappend figures $name [format %.0f $value]
  }
  return $figures
}

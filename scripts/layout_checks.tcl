source flow/settings.tcl
set work $::env(WORK)

# cell area over core area, memories included and fill left out
proc utilisation {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set core [$block getCoreArea]
  set ratio [expr {$area / ([$core dx] * double([$core dy]))}]
  odb::dbDatabase_destroy $database
  return $ratio
}
set figures [open $work/layout.txt w]
foreach {name stage} [list placed 3_place final $::env(STAGE)] {
  set ratio [utilisation $::env(BUILD_DIR)/$stage.odb]
  puts [format "utilisation %s (%s): %.1f%%" $name $stage [expr {100 * $ratio}]]
  puts $figures [format "utilisation_%s %.3f ratio" $name $ratio]
}
close $figures

read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]

# a deliberate fault for the checks' own tests
if {[file extension $::env(CASE)] eq ".tcl"} {
  source $::env(CASE)
}

# every TopMetal2 shape of the database, in um
set boxes [open $work/topmetal2_boxes.txt w]
proc topmetal2 {owner box} {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
    puts $::boxes "[ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $owner"
  }
}
# signal wires are decoded for their layers only, since no signal may use TopMetal2 at all
set decoder [odb::dbWireDecoder]
set signal_topmetal2 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        topmetal2 [$net getName] $box
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        incr signal_topmetal2
      }
    }
  }
}
puts "signal wire segments on TopMetal2: $signal_topmetal2"
if {$signal_topmetal2} {
  error "$signal_topmetal2 signal wire segments on TopMetal2"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      topmetal2 [$bterm getName] $box
    }
  }
}
foreach obstruction [$block getObstructions] {
  topmetal2 obstruction [$obstruction getBBox]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    topmetal2 $name $box
  }
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        topmetal2 $name $box
      }
    }
  }
}
close $boxes

# wires extracted once, as the flow extracts them, with the capacitance scaled for each corner
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    exec env DB=$::env(BUILD_DIR)/$::env(STAGE).odb SPEF=$work/extracted openroad -exit -no_init flow/extract.tcl > $work/extract.log 2>@1
    break
  }
}

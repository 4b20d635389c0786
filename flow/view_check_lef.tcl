source flow/settings.tcl
set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$build/views/$design.lef"}]
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

read_db $build/6_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# the abstract as a library beside the block
sta::redirect_string_begin
set status [catch {read_lef -library $lef} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status || [regexp {\[ERROR|\[WARNING} $messages]} {
  error "LEF FAIL: $lef does not read cleanly ($message)"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "LEF FAIL: $lef has no macro $design"
}

proc box_text {layer box {x 0} {y 0}} {
  format "%s %d %d %d %d" $layer [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
    [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]
}

set problems {}

# outline
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend problems "size [$master getWidth] x [$master getHeight], the die is $width x $height"
}

# pins with the ports' directions, uses, layers and shapes
set ports 0
foreach bterm [$block getBTerms] {
  incr ports
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "pin $name missing"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend problems "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [box_text [[$box getTechLayer] getName] $box [$die xMin] [$die yMin]]
    }
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend written [box_text [[$box getTechLayer] getName] $box]
    }
  }
  if {![llength $drawn] || [lsort -unique $drawn] ne [lsort -unique $written]} {
    lappend problems "pin $name has shapes {[lsort -unique $written]}, the port {[lsort -unique $drawn]}"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend problems "pin [$mterm getName] is no port of the block"
  }
}

# obstructions over the whole outline on Metal1 to TopMetal1 and nowhere else
set outline_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend problems "obstruction on $layer"
  } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend outline_layers $layer
  }
}
foreach layer $blocked {
  if {$layer ni $outline_layers} {
    lappend problems "no obstruction over the whole outline on $layer"
  }
}

# TopMetal2 is the chip's
set top_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]} {
    lappend top_layers [$layer getName]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] in $top_layers} {
        lappend problems "pin [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "LEF: $problem"
  }
  error "LEF FAIL: $lef, [llength $problems] findings"
}
puts "LEF PASS: $lef, [format %.2f [ord::dbu_to_microns $width]] x [format %.2f [ord::dbu_to_microns $height]] um,\
  $ports pins as placed, obstructions over the outline on [join $blocked {, }], nothing on [join $top_layers {, }]"

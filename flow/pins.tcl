source flow/open.tcl
read_db $build/2_2_macros.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]

# free stretches of the edges: the band between the memory rows, and the gap within each row
set band_bottom [$core yMin]
set band_top [$core yMax]
set gap_left [$core xMin]
set gap_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lassign [dict get $macro_places [lindex [split [$inst getName] .] 0]] row side
  if {$row eq "south"} {
    set band_bottom [expr {max($band_bottom, [$box yMax] + $halo)}]
  } else {
    set band_top [expr {min($band_top, [$box yMin] - $halo)}]
  }
  if {$side eq "west"} {
    set gap_left [expr {max($gap_left, [$box xMax] + $halo)}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin] - $halo)}]
  }
}
proc span {side low high} {
  return [format "%s:%.2f-%.2f" $side [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# names of the settings' entries, with bus ranges spelt out
proc pin_names {entries} {
  set names {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $entry
    }
  }
  return $names
}

# centred pins at the middle of the west edge, on horizontal tracks
set middle [expr {($band_bottom + $band_top) / 2}]
set pitch [ord::microns_to_dbu 0.42]
set offset [ord::microns_to_dbu 0.21]
set track [expr {$offset + $pitch * round(($middle - $offset) / double($pitch))}]
foreach name $pins_centred {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 [ord::dbu_to_microns $track]] \
    -pin_size {1.0 0.3} -force_to_die_boundary
  set track [expr {$track - 12 * $pitch}]
}

# the west and east edges in order, split by the centred pins where an edge has them
set clear [expr {36 * $pitch}]
foreach {side edge} {west left east right} {
  set names [pin_names [dict get $pin_sides $side]]
  set lower {}
  set upper {}
  set above 0
  foreach name $names {
    if {$name in $pins_centred} {
      set above 1
    } elseif {$above} {
      lappend upper $name
    } else {
      lappend lower $name
    }
  }
  if {$above} {
    set_io_pin_constraint -group -order -pin_names $lower -region [span $edge $band_bottom [expr {$middle - $clear}]]
    set_io_pin_constraint -group -order -pin_names $upper -region [span $edge [expr {$middle + $clear}] $band_top]
  } else {
    set_io_pin_constraint -group -order -pin_names $lower -region [span $edge $band_bottom $band_top]
  }
}

# ring and status in the north gap, test ports in the south gap
set_io_pin_constraint -group -order -pin_names [pin_names [dict get $pin_sides north]] -region [span top $gap_left $gap_right]
set_io_pin_constraint -group -order -pin_names [pin_names [dict get $pin_sides south]] -region [span bottom $gap_left $gap_right]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 2_3_pins

source flow/open.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# each history memory in its corner, pins toward the core's middle
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} continue
  set name [$inst getName]
  set owner [lindex [split $name .] 0]
  if {![dict exists $macro_places $owner]} {
    error "no place is set for $name"
  }
  lassign [dict get $macro_places $owner] row side orientation
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # flush with the core's edges, on the site and row grids
  if {$side eq "west"} {
    set x $core_left
  } else {
    set x [expr {$core_left + $site_width * floor(($core_right - $width - $core_left) / $site_width)}]
  }
  if {$row eq "south"} {
    set y $core_bottom
  } else {
    set y [expr {$core_bottom + $row_height * floor(($core_top - $height - $core_bottom) / $row_height)}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macro %s %s at %.2f %.2f" $name $orientation $x $y]
  lappend placed $owner
}
foreach owner [dict keys $macro_places] {
  if {$owner ni $placed} {
    error "no memory found under $owner"
  }
}

# keep-outs: no rows within the halo of a memory
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the pockets between the memories of a row hold only port logic, and the memory pin wires turn there
foreach row {north south} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set owner [lindex [split [$inst getName] .] 0]
    if {[lindex [dict get $macro_places $owner] 0] eq $row} {
      lappend boxes [$inst getBBox]
    }
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set left [expr {min([[lindex $boxes 0] xMax], [[lindex $boxes 1] xMax]) + $halo}]
  set right [expr {max([[lindex $boxes 0] xMin], [[lindex $boxes 1] xMin]) - $halo}]
  if {$row eq "north"} {
    set bottom [expr {min([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) - $halo}]
    set top [$core yMax]
  } else {
    set bottom [$core yMin]
    set top [expr {max([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) + $halo}]
  }
  set pocket [odb::dbBlockage_create $block $left $bottom $right $top]
  $pocket setMaxDensity 50
}

save_stage 2_2_macros

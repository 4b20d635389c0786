# deliberate fault: four TopMetal2 straps on VDD, 6 um wide and 80 um long, the first two 3 um apart (a TM2.bR
# violation) and the last two 6 um apart, so the TopMetal2 check must fail and count exactly one violation
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set core [$block getCoreArea]
set x [expr {[$core xMin] + [ord::microns_to_dbu 20]}]
set y [expr {[$core yMin] + [ord::microns_to_dbu 20]}]
foreach offset {0 9 50 62} {
  set left [expr {$x + [ord::microns_to_dbu $offset]}]
  odb::dbSBox_create $wire $layer $left $y [expr {$left + [ord::microns_to_dbu 6]}] [expr {$y + [ord::microns_to_dbu 80]}] STRIPE
}

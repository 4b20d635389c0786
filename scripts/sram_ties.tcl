# tie cells on the SRAMs' pins of a stage's database: for each SRAM, the pins that a tie cell drives,
# by tie value, and whether each tie cell drives that one pin alone; fails when an SRAM is missing or a
# tie cell is shared
source flow/settings.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set memories 0
set shared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  incr memories
  set high 0
  set low 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {![$other isOutputSignal] || ![string match sg13g2_tie* $master]} continue
      if {[llength [$net getITerms]] != 2} {
        puts "shared tie cell [[$other getInst] getName] on [$net getName]"
        incr shared
      }
      if {[string match sg13g2_tiehi* $master]} {
        incr high
      } else {
        incr low
      }
    }
  }
  puts [format "sram_ties %s high %d low %d" [$inst getName] $high $low]
}
if {$memories != 4 || $shared} {
  puts "FAIL $memories SRAMs, $shared shared tie cells"
  exit 1
}

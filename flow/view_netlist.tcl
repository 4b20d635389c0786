source flow/open.tcl
read_db $build/6_final.odb

# physical-only cells, which drive nothing
set physical_only {}
foreach cell [get_lib_cells */*] {
  if {![llength [get_lib_pins -quiet -of_objects $cell -filter "direction != input"]]} {
    lappend physical_only [get_name $cell]
  }
}
set physical_only [lsort -unique $physical_only]
puts "physical-only cells: $physical_only"
write_verilog -remove_cells $physical_only $build/views/$::env(DESIGN).v

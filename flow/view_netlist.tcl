source flow/open.tcl
read_db $build/6_final.odb

# fill and decap cells, which have no signal pin, while the antenna diodes stay since their pins load the nets
set physical_only {}
foreach cell [get_lib_cells */*] {
  if {![llength [get_lib_pins -quiet -of_objects $cell]]} {
    lappend physical_only [get_name $cell]
  }
}
set physical_only [lsort -unique $physical_only]
puts "physical-only cells: $physical_only"
write_verilog -remove_cells $physical_only $build/views/$::env(DESIGN).v

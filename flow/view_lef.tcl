source flow/open.tcl
read_db $build/6_final.odb
set lef $build/views/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts -nonewline $file "# written by make views (flow/view_lef.tcl) from the final database\n$text"
close $file

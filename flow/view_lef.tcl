source flow/open.tcl
read_db $build/6_final.odb
write_abstract_lef -bloat_occupied_layers $build/views/$::env(DESIGN).lef

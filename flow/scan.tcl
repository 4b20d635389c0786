source flow/open.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

# buffers from the mapper go, placement repairs what it needs
remove_buffers

# full scan with the kit's scan flop, stitched after placement
set_dont_use $dont_use_cells
scan_replace

set scan_enable [[ord::get_db_block] findNet scan_en]
set replaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced"

save_stage 1_scan

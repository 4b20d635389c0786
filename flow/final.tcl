source flow/open.tcl
read_db $build/5_1_eco.odb

# the database, DEF and netlist go out before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# parasitics of each corner, as sign-off extracts them
exec env DB=$build/6_final.odb SPEF=$build/6_final openroad -exit -no_init flow/extract.tcl > $build/logs/6_final.extract.log 2>@1
foreach corner {slow typ fast} {
  digest_file 6_final 6_final.spef_$corner $build/6_final_$corner.spef
}

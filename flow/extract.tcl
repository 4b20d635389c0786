source flow/open.tcl
read_db $::env(DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF)

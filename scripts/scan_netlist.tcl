read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# a deliberate fault for the checks' own tests
if {$::env(EDIT) ne ""} {
  source $::env(EDIT)
}

write_verilog $::env(NETLIST)

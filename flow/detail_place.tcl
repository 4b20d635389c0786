source flow/open.tcl
read_db $build/3_3_chains.odb
source flow/timing.tcl
estimate_parasitics -placement

# slew, load and fanout, then setup
repair_design
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# cells added since the grid take their supplies
global_connect
check_supplies

write_db $build/3_place.odb

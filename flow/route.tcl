source flow/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl

# global route, with Metal2 and Metal3 held back for pin access; the layer assignment fills the lowest
# layer with room, which left Metal4 and Metal5 at 15% of their capacity and the long nets on Metal2 and
# Metal3, so Metal3 is held back further and the assignment weighs each net's resistance
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route.congestion.rpt -resistance_aware -verbose
digest_step 5_route global_route

# antennas, by diodes beside the gates
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_placement
global_connect
digest_step 5_route antennas

# plain fill before detailed routing, no decap because it breaks M1.b
filler_placement $fill_cells
check_placement
global_connect
check_supplies
digest_step 5_route fill

detailed_route -output_drc $reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_route.antenna.txt

save_stage 5_route

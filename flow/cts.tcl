source flow/open.tcl
read_db $build/3_place.odb
source flow/timing.tcl
estimate_parasitics -placement

# trees of both clocks, with the port registers as sinks; the memories' clock pins join the tree after
# it is built (flow/gates.tcl)
source flow/gates.tcl
set memory_clocks [detach_memory_clocks]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -distance_between_buffers $tree_buffer_distance -sink_clustering_buffer $tree_cluster_buffer \
  -dont_use_dummy_load -repair_clock_nets
attach_memory_clocks $memory_clocks clk
buffer_clock_port clk
buffer_clock_port clk_ring
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_clock_nets clk
split_clock_nets clk_ring

# gated branches against the ungated sinks, then the early leaves against the rest
balance_gates clk 1
balance_gates clk_ring 1
balance_leaves clk $tree_leaf_window
report_clock_skew -digits 3 > $reports/4_cts.skew.txt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source flow/timing.tcl
estimate_parasitics -placement

# setup at the slow corner, then hold at both
repair_design
source flow/repair.tcl
repair_setup $place_setup_margin
if {[delay_endpoints $skew_setup_margin $skew_reserve]} {
  repair_setup $place_setup_margin
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
mirror_cells
check_placement -verbose
global_connect
check_supplies

save_stage 4_cts

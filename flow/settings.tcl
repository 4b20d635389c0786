# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# sign-off reads the platform's copies of the cell views, so the flow does too
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

set corner_names {slow fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# synthesis
set synth_period_ps 7140
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
# delay cells are kept for hold repair
set synth_dont_use [concat $dont_use_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]

# clock gates in synthesis
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_registers 8

# scan
set scan_flop sg13g2_sdfrbpq_1
set scan_chains {
  clk      {0 1 2 3 4 5 6}
  clk_ring {7}
}

# floorplan
# core fixed at RTL freeze, where the synthesized cells and the SRAMs filled 52% of it at 1.6:1
set core_size {1832.64 1145.34}
# margins on the site and row grids
set core_margin_x 20.16
set core_margin_y 22.68
set site CoreSite

# macros
set macro_halo 30.0
set macro_places {
  u_hist_ue {north west R0}
  u_hist_uo {north east R0}
  u_hist_le {south west MX}
  u_hist_lo {south east MX}
}

# pins along each edge from low to high coordinate, bus ranges from their low bit; the west and east
# lists split at the centred pins, lane 0's bits below and lane 1's above
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_sides {
  west  {ch_data[0:31] ch_sub[0:3] ch_valid clk rst_n ch_sof ch_data[32:63]}
  east  {sw_data[0:31] sw_sub[0:3] sw_valid sw_sof sw_data[32:63]}
  north {ring_in ring_update ring_capture clk_ring rst_ring_n ring_out sts_lock sts_alarm}
  south {scan_en scan_mode scan_in[0:7] scan_out[0:7]}
}
set pins_centred {clk rst_n}

# grid
set rail_width 0.44
set strap_metal5_width 1.2
set strap_metal5_pitch 52.92
# the via stacks from the rails to TopMetal1 block Metal2 to Metal5 under each strap, so the straps are
# no wider than the platform's own grid gives them
set strap_top_width 2.2
set strap_top_pitch 75.6
set sram_strap_width 4.0
set sram_strap_pitch 20.0

# placement
set memory_output_buffer sg13g2_buf_4
# scan enable tree from the flops up
set scan_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set place_density 0.60
set timing_driven_placement 1

# cloning of the coefficient register, one copy for each cluster of loads
set clone_registers {coef_*_reg u_table.coef_*}
set clone_clusters 2
set clone_min_spread 100.0
set clone_unbuffer {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# clock tree: leaves of at most 8 sinks and repeaters on long trunks, for the kit's fanout limit of 8
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer sg13g2_buf_8
set tree_cluster_size 8
set tree_cluster_diameter 60
# the tree builder takes its strongest buffer for the leaves unless told, and a leaf of eight clock pins
# needs no more than sg13g2_buf_4; the dummy loads that it adds to even out the leaves are left out
set tree_cluster_buffer sg13g2_buf_4
# repeaters on the trunks every 200 um: at 100 um the leaves lay 16 to 19 buffers deep and their arrivals
# spread by 0.41 ns at the slow corner on estimated wires (0.37 ns at 200 um, with 1.1 ns less insertion)
set tree_buffer_distance 200
# the memories' clock pins hang on a buffer of their own beside each memory (flow/gates.tcl)
set memory_clock_buffer sg13g2_buf_4
# early sinks take a buffer until they lie within this window below the 99th percentile of the sinks
set tree_leaf_buffer sg13g2_buf_2
set tree_leaf_window 0.12
set hold_margin 0.05
# setup repair before routing keeps part of the 0.19 ns that route 03 lost between the tree and the
# extracted wires
set place_setup_margin 0.1
# registers that miss setup after the tree's repair take clock buffers until they meet this margin, as
# long as the paths that they launch keep the reserve
set skew_setup_margin 0.15
set skew_reserve 0.15
# nets up to this size count when cells are flipped to shorten wire
set mirror_max_pins 32
# delay of one root buffer on a short net at the slow corner, for balancing the gated branches
set gate_buffer_step 0.12

# repair on the extracted routed design, with margin for the 0.07 to 0.17 ns that each ECO round lost
# between its repair and its routed wires in route 03
set eco_setup_margin 0.1
set eco_rounds 3

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set route_adjustments {Metal2 0.65 Metal3 0.65 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# extraction with the kit's rules for this stack; sign-off times the slow corner at 12% more capacitance
# than they give and the fast corner at 12% less
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

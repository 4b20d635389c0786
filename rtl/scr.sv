module scr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_valid,
  input  logic        ch_sof,
  input  logic [3:0]  ch_sub,
  input  logic [63:0] ch_data,
  output logic        sw_valid,
  output logic        sw_sof,
  output logic [3:0]  sw_sub,
  output logic [63:0] sw_data,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  output logic        sts_lock,
  output logic        sts_alarm,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         rst_core_sync_n;
  logic         rst_ring_sync_n;
  logic         rst_ring_in_core_n;
  logic         rst_core_in_ring_n;

  logic         in_valid;
  logic         in_sof;
  logic [3:0]   in_sub;
  logic [63:0]  in_data;
  logic         in_synced;
  logic [7:0]   in_pos;
  logic [2:0]   in_frame;
  logic         coef_load;
  logic         coef_sof;
  logic         pass;
  logic [3:0]   s_next;
  logic         sof_event;
  logic         corr_start;
  logic [3:0]   corr_pair;
  logic         corr_slots_ok;
  logic         error_event;
  logic         alarm;
  logic [7:0]   err_count;

  logic         ue_wr_en;
  logic [7:0]   ue_wr_addr;
  logic [31:0]  ue_wr_data;
  logic         uo_wr_en;
  logic [7:0]   uo_wr_addr;
  logic [31:0]  uo_wr_data;
  logic         le_wr_en;
  logic [7:0]   le_wr_addr;
  logic [31:0]  le_wr_data;
  logic         lo_wr_en;
  logic [7:0]   lo_wr_addr;
  logic [31:0]  lo_wr_data;
  logic         ue_rd_en;
  logic [7:0]   ue_rd_addr;
  logic [31:0]  ue_rd_data;
  logic         uo_rd_en;
  logic [7:0]   uo_rd_addr;
  logic [31:0]  uo_rd_data;
  logic         le_rd_en;
  logic [7:0]   le_rd_addr;
  logic [31:0]  le_rd_data;
  logic         lo_rd_en;
  logic [7:0]   lo_rd_addr;
  logic [31:0]  lo_rd_data;

  logic         sums_valid;
  logic [3:0]   sums_pair;
  logic         sums_ok;
  logic [143:0] sum_re;
  logic [143:0] sum_im;
  logic [36:0]  pow_u;
  logic [36:0]  pow_l;

  logic [3:0]   tab_rd_index;
  logic [15:0]  tab_g0;
  logic [15:0]  tab_p0;
  logic [15:0]  tab_s0;
  logic [15:0]  tab_g1;
  logic [15:0]  tab_p1;
  logic [15:0]  tab_s1;
  logic [22:0]  tab_g1x;
  logic [22:0]  tab_p1x;
  logic [22:0]  tab_s1x;
  logic         tab_wr_en;
  logic [3:0]   tab_wr_index;
  logic [22:0]  tab_wr_g;
  logic [22:0]  tab_wr_p;
  logic [22:0]  tab_wr_s;
  logic [14:0]  lock;

  logic [15:0]  coef_gain;
  logic [15:0]  coef_phase;
  logic [15:0]  coef_slope;
  logic         coef_bypass;
  logic [15:0]  status_g;
  logic [15:0]  status_p;
  logic [15:0]  status_s;

  logic [2:0]   ctrl_next_kg;
  logic [2:0]   ctrl_next_kp;
  logic [2:0]   ctrl_next_ks;
  logic [15:0]  ctrl_floor;
  logic         ctrl_freeze;
  logic [3:0]   ctrl_index;
  logic         ctrl_next_bypass;
  logic         alarm_clear;

  logic [5:0]   pair_tag;
  logic [5:0]   out_tag;
  logic [15:0]  even_i;
  logic [15:0]  even_q;
  logic [15:0]  odd_i;
  logic [15:0]  odd_q;

  // reset synchronizers, each reset in its own domain
  scr_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  scr_reset_sync u_reset_ring (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  // each reset as the other domain sees it, through that domain's clock at assertion and at release
  scr_reset_seen u_reset_ring_in_core (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .other_rst_n (rst_ring_n),
    .seen_n      (rst_ring_in_core_n)
  );

  scr_reset_seen u_reset_core_in_ring (
    .clk         (clk_ring),
    .rst_n       (rst_ring_sync_n),
    .other_rst_n (rst_n),
    .seen_n      (rst_core_in_ring_n)
  );

  // input, positions and slots
  scr_input u_input (
    .clk           (clk),
    .rst_n         (rst_core_sync_n),
    .ch_valid      (ch_valid),
    .ch_sof        (ch_sof),
    .ch_sub        (ch_sub),
    .ch_data       (ch_data),
    .alarm_clear   (alarm_clear),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_sub        (in_sub),
    .in_data       (in_data),
    .in_synced     (in_synced),
    .in_pos        (in_pos),
    .in_frame      (in_frame),
    .coef_load     (coef_load),
    .coef_sof      (coef_sof),
    .pass          (pass),
    .s_next        (s_next),
    .sof_event     (sof_event),
    .corr_start    (corr_start),
    .corr_pair     (corr_pair),
    .corr_slots_ok (corr_slots_ok),
    .error_event   (error_event),
    .alarm         (alarm),
    .err_count     (err_count)
  );

  // edge capture and histories
  scr_capture u_capture (
    .clk        (clk),
    .rst_n      (rst_core_sync_n),
    .in_valid   (in_valid),
    .in_synced  (in_synced),
    .in_pos     (in_pos),
    .in_frame   (in_frame),
    .in_data    (in_data),
    .ue_wr_en   (ue_wr_en),
    .ue_wr_addr (ue_wr_addr),
    .ue_wr_data (ue_wr_data),
    .uo_wr_en   (uo_wr_en),
    .uo_wr_addr (uo_wr_addr),
    .uo_wr_data (uo_wr_data),
    .le_wr_en   (le_wr_en),
    .le_wr_addr (le_wr_addr),
    .le_wr_data (le_wr_data),
    .lo_wr_en   (lo_wr_en),
    .lo_wr_addr (lo_wr_addr),
    .lo_wr_data (lo_wr_data)
  );

  scr_hist_ram u_hist_ue (
    .clk       (clk),
    .rst_n     (rst_core_sync_n),
    .scan_mode (scan_mode),
    .wr_en     (ue_wr_en),
    .wr_addr   (ue_wr_addr),
    .wr_data   (ue_wr_data),
    .rd_en     (ue_rd_en),
    .rd_addr   (ue_rd_addr),
    .rd_data   (ue_rd_data)
  );

  scr_hist_ram u_hist_uo (
    .clk       (clk),
    .rst_n     (rst_core_sync_n),
    .scan_mode (scan_mode),
    .wr_en     (uo_wr_en),
    .wr_addr   (uo_wr_addr),
    .wr_data   (uo_wr_data),
    .rd_en     (uo_rd_en),
    .rd_addr   (uo_rd_addr),
    .rd_data   (uo_rd_data)
  );

  scr_hist_ram u_hist_le (
    .clk       (clk),
    .rst_n     (rst_core_sync_n),
    .scan_mode (scan_mode),
    .wr_en     (le_wr_en),
    .wr_addr   (le_wr_addr),
    .wr_data   (le_wr_data),
    .rd_en     (le_rd_en),
    .rd_addr   (le_rd_addr),
    .rd_data   (le_rd_data)
  );

  scr_hist_ram u_hist_lo (
    .clk       (clk),
    .rst_n     (rst_core_sync_n),
    .scan_mode (scan_mode),
    .wr_en     (lo_wr_en),
    .wr_addr   (lo_wr_addr),
    .wr_data   (lo_wr_data),
    .rd_en     (lo_rd_en),
    .rd_addr   (lo_rd_addr),
    .rd_data   (lo_rd_data)
  );

  // correlator
  scr_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .corr_start    (corr_start),
    .corr_pair     (corr_pair),
    .corr_slots_ok (corr_slots_ok),
    .ue_rd_en      (ue_rd_en),
    .ue_rd_addr    (ue_rd_addr),
    .ue_rd_data    (ue_rd_data),
    .uo_rd_en      (uo_rd_en),
    .uo_rd_addr    (uo_rd_addr),
    .uo_rd_data    (uo_rd_data),
    .le_rd_en      (le_rd_en),
    .le_rd_addr    (le_rd_addr),
    .le_rd_data    (le_rd_data),
    .lo_rd_en      (lo_rd_en),
    .lo_rd_addr    (lo_rd_addr),
    .lo_rd_data    (lo_rd_data),
    .sums_valid    (sums_valid),
    .sums_pair     (sums_pair),
    .sums_ok       (sums_ok),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .pow_u         (pow_u),
    .pow_l         (pow_l)
  );

  // loop
  scr_loop u_loop (
    .clk          (clk),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .corr_start   (corr_start),
    .error_event  (error_event),
    .sums_valid   (sums_valid),
    .sums_pair    (sums_pair),
    .sums_ok      (sums_ok),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .pow_u        (pow_u),
    .pow_l        (pow_l),
    .ctrl_next_kg (ctrl_next_kg),
    .ctrl_next_kp (ctrl_next_kp),
    .ctrl_next_ks (ctrl_next_ks),
    .ctrl_floor   (ctrl_floor),
    .ctrl_freeze  (ctrl_freeze),
    .tab_rd_index (tab_rd_index),
    .tab_g0       (tab_g0),
    .tab_p0       (tab_p0),
    .tab_s0       (tab_s0),
    .tab_g1       (tab_g1),
    .tab_p1       (tab_p1),
    .tab_s1       (tab_s1),
    .tab_g1x      (tab_g1x),
    .tab_p1x      (tab_p1x),
    .tab_s1x      (tab_s1x),
    .tab_wr_en    (tab_wr_en),
    .tab_wr_index (tab_wr_index),
    .tab_wr_g     (tab_wr_g),
    .tab_wr_p     (tab_wr_p),
    .tab_wr_s     (tab_wr_s),
    .lock         (lock)
  );

  // table and coefficient register
  scr_table u_table (
    .clk              (clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .tab_rd_index     (tab_rd_index),
    .tab_g0           (tab_g0),
    .tab_p0           (tab_p0),
    .tab_s0           (tab_s0),
    .tab_g1           (tab_g1),
    .tab_p1           (tab_p1),
    .tab_s1           (tab_s1),
    .tab_g1x          (tab_g1x),
    .tab_p1x          (tab_p1x),
    .tab_s1x          (tab_s1x),
    .tab_wr_en        (tab_wr_en),
    .tab_wr_index     (tab_wr_index),
    .tab_wr_g         (tab_wr_g),
    .tab_wr_p         (tab_wr_p),
    .tab_wr_s         (tab_wr_s),
    .s_next           (s_next),
    .coef_load        (coef_load),
    .coef_sof         (coef_sof),
    .ctrl_next_bypass (ctrl_next_bypass),
    .coef_gain        (coef_gain),
    .coef_phase       (coef_phase),
    .coef_slope       (coef_slope),
    .coef_bypass      (coef_bypass),
    .status_index     (ctrl_index),
    .status_g         (status_g),
    .status_p         (status_p),
    .status_s         (status_s)
  );

  // lanes, even bins in lane 0 and odd bins in lane 1
  assign pair_tag = {in_sof, in_sub, in_valid};

  scr_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .in_i        (in_data[15:0]),
    .in_q        (in_data[31:16]),
    .in_bin      ({in_pos[3:0], 1'b0}),
    .in_pass     (pass),
    .in_tag      (pair_tag),
    .coef_gain   (coef_gain),
    .coef_phase  (coef_phase),
    .coef_slope  (coef_slope),
    .coef_bypass (coef_bypass),
    .out_i       (even_i),
    .out_q       (even_q),
    .out_tag     (out_tag)
  );

  scr_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_core_sync_n),
    .in_i        (in_data[47:32]),
    .in_q        (in_data[63:48]),
    .in_bin      ({in_pos[3:0], 1'b1}),
    .in_pass     (pass),
    .in_tag      (pair_tag),
    .coef_gain   (coef_gain),
    .coef_phase  (coef_phase),
    .coef_slope  (coef_slope),
    .coef_bypass (coef_bypass),
    .out_i       (odd_i),
    .out_q       (odd_q),
    .out_tag     ()
  );

  assign sw_valid = out_tag[0];
  assign sw_sub = out_tag[4:1];
  assign sw_sof = out_tag[5];
  assign sw_data = {odd_q, odd_i, even_q, even_i};

  // control ring and domain crossings
  scr_ring u_ring (
    .clk                (clk),
    .rst_n              (rst_core_sync_n),
    .rst_ring_in_core_n (rst_ring_in_core_n),
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_sync_n),
    .rst_core_in_ring_n (rst_core_in_ring_n),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_update        (ring_update),
    .ring_capture       (ring_capture),
    .ring_out           (ring_out),
    .sts_lock           (sts_lock),
    .sts_alarm          (sts_alarm),
    .sof_event          (sof_event),
    .ctrl_next_kg       (ctrl_next_kg),
    .ctrl_next_kp       (ctrl_next_kp),
    .ctrl_next_ks       (ctrl_next_ks),
    .ctrl_floor         (ctrl_floor),
    .ctrl_freeze        (ctrl_freeze),
    .ctrl_bypass        (),
    .ctrl_index         (ctrl_index),
    .ctrl_next_bypass   (ctrl_next_bypass),
    .alarm_clear        (alarm_clear),
    .lock               (lock),
    .alarm              (alarm),
    .err_count          (err_count),
    .status_g           (status_g),
    .status_p           (status_p),
    .status_s           (status_s)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule

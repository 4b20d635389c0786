module input_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        ch_valid,
  input logic        ch_sof,
  input logic [3:0]  ch_sub,
  input logic [63:0] ch_data,
  input logic        alarm_clear,
  input logic [31:0] ue_rd_data,
  input logic [31:0] uo_rd_data,
  input logic [31:0] le_rd_data,
  input logic [31:0] lo_rd_data
);

  // corr_slots_ok goes to the correlator alone, which takes it with a start, so the correlator stands in
  // for it here
  typedef struct packed {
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
    logic         error_event;
    logic         alarm;
    logic [7:0]   err_count;
    logic         ue_rd_en;
    logic [7:0]   ue_rd_addr;
    logic         uo_rd_en;
    logic [7:0]   uo_rd_addr;
    logic         le_rd_en;
    logic [7:0]   le_rd_addr;
    logic         lo_rd_en;
    logic [7:0]   lo_rd_addr;
    logic         sums_valid;
    logic [3:0]   sums_pair;
    logic         sums_ok;
    logic [143:0] sum_re;
    logic [143:0] sum_im;
    logic [36:0]  pow_u;
    logic [36:0]  pow_l;
  } ports_t;

  ports_t original;
  ports_t mutated;
  logic   original_slots_ok;
  logic   mutated_slots_ok;

  scr_input gold (
    .clk, .rst_n, .ch_valid, .ch_sof, .ch_sub, .ch_data, .alarm_clear,
    .in_valid(original.in_valid), .in_sof(original.in_sof), .in_sub(original.in_sub), .in_data(original.in_data),
    .in_synced(original.in_synced), .in_pos(original.in_pos), .in_frame(original.in_frame),
    .coef_load(original.coef_load), .coef_sof(original.coef_sof), .pass(original.pass), .s_next(original.s_next),
    .sof_event(original.sof_event), .corr_start(original.corr_start), .corr_pair(original.corr_pair),
    .corr_slots_ok(original_slots_ok), .error_event(original.error_event), .alarm(original.alarm),
    .err_count(original.err_count)
  );

  scr_input_mutant gate (
    .clk, .rst_n, .ch_valid, .ch_sof, .ch_sub, .ch_data, .alarm_clear,
    .in_valid(mutated.in_valid), .in_sof(mutated.in_sof), .in_sub(mutated.in_sub), .in_data(mutated.in_data),
    .in_synced(mutated.in_synced), .in_pos(mutated.in_pos), .in_frame(mutated.in_frame),
    .coef_load(mutated.coef_load), .coef_sof(mutated.coef_sof), .pass(mutated.pass), .s_next(mutated.s_next),
    .sof_event(mutated.sof_event), .corr_start(mutated.corr_start), .corr_pair(mutated.corr_pair),
    .corr_slots_ok(mutated_slots_ok), .error_event(mutated.error_event), .alarm(mutated.alarm),
    .err_count(mutated.err_count)
  );

  scr_corr gold_corr (
    .clk, .rst_n, .scan_en, .corr_start(original.corr_start), .corr_pair(original.corr_pair),
    .corr_slots_ok(original_slots_ok), .ue_rd_data, .uo_rd_data, .le_rd_data, .lo_rd_data,
    .ue_rd_en(original.ue_rd_en), .ue_rd_addr(original.ue_rd_addr),
    .uo_rd_en(original.uo_rd_en), .uo_rd_addr(original.uo_rd_addr),
    .le_rd_en(original.le_rd_en), .le_rd_addr(original.le_rd_addr),
    .lo_rd_en(original.lo_rd_en), .lo_rd_addr(original.lo_rd_addr),
    .sums_valid(original.sums_valid), .sums_pair(original.sums_pair), .sums_ok(original.sums_ok),
    .sum_re(original.sum_re), .sum_im(original.sum_im), .pow_u(original.pow_u), .pow_l(original.pow_l)
  );

  scr_corr gate_corr (
    .clk, .rst_n, .scan_en, .corr_start(mutated.corr_start), .corr_pair(mutated.corr_pair),
    .corr_slots_ok(mutated_slots_ok), .ue_rd_data, .uo_rd_data, .le_rd_data, .lo_rd_data,
    .ue_rd_en(mutated.ue_rd_en), .ue_rd_addr(mutated.ue_rd_addr),
    .uo_rd_en(mutated.uo_rd_en), .uo_rd_addr(mutated.uo_rd_addr),
    .le_rd_en(mutated.le_rd_en), .le_rd_addr(mutated.le_rd_addr),
    .lo_rd_en(mutated.lo_rd_en), .lo_rd_addr(mutated.lo_rd_addr),
    .sums_valid(mutated.sums_valid), .sums_pair(mutated.sums_pair), .sums_ok(mutated.sums_ok),
    .sum_re(mutated.sum_re), .sum_im(mutated.sum_im), .pow_u(mutated.pow_u), .pow_l(mutated.pow_l)
  );

  always_comb ports_equal: assert (original == mutated);

`ifdef INVARIANTS
  `define SAME(name) always_comb assert (gold.name == gate.name);
  `define SAME_CORR(name) always_comb assert (gold_corr.name == gate_corr.name);

  `SAME(in_valid) `SAME(in_sof) `SAME(in_sub) `SAME(in_data) `SAME(synced) `SAME(next_pos) `SAME(s_next)
  `SAME(frame) `SAME(start_ahead) `SAME(prev_good[7:4]) `SAME(prev_good[2:0]) `SAME(alarm) `SAME(err_count)
  `SAME(start_gap) `SAME(slot_state[0]) `SAME(slot_state[1]) `SAME(slot_state[2]) `SAME(slot_state[4])
  `SAME(slot_state[5]) `SAME(slot_state[6]) `SAME(slot_state[7])

  `SAME_CORR(busy) `SAME_CORR(sums_pair) `SAME_CORR(sums_ok) `SAME_CORR(upper_subchannel)
  `SAME_CORR(lower_subchannel) `SAME_CORR(reading) `SAME_CORR(read_step) `SAME_CORR(fetch_valid)
  `SAME_CORR(fetch_step) `SAME_CORR(fetch_first) `SAME_CORR(capture_valid) `SAME_CORR(capture_step)
  `SAME_CORR(capture_first) `SAME_CORR(multiply_valid) `SAME_CORR(multiply_power) `SAME_CORR(keep_cross)
  `SAME_CORR(keep_power) `SAME_CORR(accumulate_cross) `SAME_CORR(accumulate_power) `SAME_CORR(last_delay)
  `SAME_CORR(sums_valid) `SAME_CORR(upper_word) `SAME_CORR(lower_word) `SAME_CORR(upper_multiplicand)
  `SAME_CORR(lower_multiplicand) `SAME_CORR(digit_one) `SAME_CORR(digit_two) `SAME_CORR(digit_sign)
  `SAME_CORR(upper_partial) `SAME_CORR(lower_partial) `SAME_CORR(re_sum) `SAME_CORR(im_sum) `SAME_CORR(pow_u)
  `SAME_CORR(pow_l)

  // slot 3 of the mutant keeps its state through a reset, while the design's is then empty and stays so
  // with slots 4 to 7 until frame 3 opens it again, so no start can be valid on slot 3 alone
  always_comb begin
    if (gold.slot_state[3] != gate.slot_state[3])
      assert (gold.slot_state[3] == 2'd0 && gold.slot_state[4] == 2'd0 && gold.slot_state[5] == 2'd0
              && gold.slot_state[6] == 2'd0 && gold.slot_state[7] == 2'd0 && gold.frame <= 3'd2);
  end

  // prev_good[3] may differ as well, but only the start of pair 14, in frame 7, reads prev_good
  always_comb begin
    if (gold.start_ahead.hit && !gold.start_ahead.written)
      assert (gold.frame == 3'd7);
  end

  // the product trees of both copies are cut, and in each cycle they give the same sums for the same operands
  always_comb begin
    if (gate_corr.digit_one == gold_corr.digit_one && gate_corr.digit_two == gold_corr.digit_two
        && gate_corr.digit_sign == gold_corr.digit_sign) begin
      if (gate_corr.upper_multiplicand == gold_corr.upper_multiplicand
          && gate_corr.upper_addend == gold_corr.upper_addend)
        assume (gate_corr.upper_partial_next == gold_corr.upper_partial_next);
      if (gate_corr.lower_multiplicand == gold_corr.lower_multiplicand
          && gate_corr.lower_addend == gold_corr.lower_addend)
        assume (gate_corr.lower_partial_next == gold_corr.lower_partial_next);
    end
  end
`endif

endmodule

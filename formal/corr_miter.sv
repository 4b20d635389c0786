module corr_miter (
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

  typedef struct packed {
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

  logic       corr_start;
  logic [3:0] corr_pair;
  logic       corr_slots_ok;

  // the input unit spaces the starts at least 128 cycles apart, which the mutant relies on
  scr_input u_input (
    .clk, .rst_n, .ch_valid, .ch_sof, .ch_sub, .ch_data, .alarm_clear,
    .in_valid(), .in_sof(), .in_sub(), .in_data(), .in_synced(), .in_pos(), .in_frame(), .coef_load(),
    .coef_sof(), .pass(), .s_next(), .sof_event(), .corr_start, .corr_pair, .corr_slots_ok, .error_event(),
    .alarm(), .err_count()
  );

  scr_corr gold (
    .clk, .rst_n, .scan_en, .corr_start, .corr_pair, .corr_slots_ok,
    .ue_rd_data, .uo_rd_data, .le_rd_data, .lo_rd_data,
    .ue_rd_en(original.ue_rd_en), .ue_rd_addr(original.ue_rd_addr),
    .uo_rd_en(original.uo_rd_en), .uo_rd_addr(original.uo_rd_addr),
    .le_rd_en(original.le_rd_en), .le_rd_addr(original.le_rd_addr),
    .lo_rd_en(original.lo_rd_en), .lo_rd_addr(original.lo_rd_addr),
    .sums_valid(original.sums_valid), .sums_pair(original.sums_pair), .sums_ok(original.sums_ok),
    .sum_re(original.sum_re), .sum_im(original.sum_im), .pow_u(original.pow_u), .pow_l(original.pow_l)
  );

  scr_corr_mutant gate (
    .clk, .rst_n, .scan_en, .corr_start, .corr_pair, .corr_slots_ok,
    .ue_rd_data, .uo_rd_data, .le_rd_data, .lo_rd_data,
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
  `SAME(sums_pair) `SAME(sums_ok) `SAME(upper_subchannel) `SAME(lower_subchannel)
  `SAME(reading) `SAME(read_step) `SAME(fetch_valid) `SAME(fetch_step) `SAME(fetch_first)
  `SAME(capture_valid) `SAME(capture_step) `SAME(capture_first) `SAME(multiply_valid) `SAME(multiply_power)
  `SAME(keep_cross) `SAME(keep_power) `SAME(accumulate_cross) `SAME(accumulate_power) `SAME(last_delay)
  `SAME(sums_valid) `SAME(upper_word) `SAME(lower_word) `SAME(upper_multiplicand) `SAME(lower_multiplicand)
  `SAME(digit_one) `SAME(digit_two) `SAME(digit_sign) `SAME(upper_partial) `SAME(lower_partial)
  `SAME(re_sum) `SAME(im_sum) `SAME(pow_u) `SAME(pow_l)

  `include "corr_schedule.svh"

  // the mutant stays busy after its first pair, so its clock keeps running while the design's has stopped,
  // and the extra edges load every register with the value it holds
  always_comb begin
    if (gold.busy != gate.busy) begin
      assert (age >= 8'd70);
      assert (gold.fetch_step == 3'd0 && gold.fetch_first && gold.capture_step == 3'd0 && gold.capture_first);
      assert (!gold.multiply_power && !gold.keep_cross && !gold.keep_power);
      assert (gold.upper_partial == gold.upper_partial_next && gold.lower_partial == gold.lower_partial_next);
    end
  end

  // the product trees of both copies are cut and stand for one function, which gives the same sums for the
  // same operands in both copies and, in the design, from one step to the next
  typedef struct packed {
    logic [3:0][7:0] one;
    logic [3:0][7:0] two;
    logic [3:0][7:0] sign;
    logic [31:0]     multiplicand;
    logic [36:0]     addend;
  } operands_t;

  operands_t gold_upper, gold_lower, gate_upper, gate_lower, past_upper, past_lower;
  logic [2:0][36:0] past_upper_sum, past_lower_sum;
  logic first;
  logic [1023:0] past;

  assign gold_upper = {gold.digit_one, gold.digit_two, gold.digit_sign, gold.upper_multiplicand, gold.upper_addend};
  assign gold_lower = {gold.digit_one, gold.digit_two, gold.digit_sign, gold.lower_multiplicand, gold.lower_addend};
  assign gate_upper = {gate.digit_one, gate.digit_two, gate.digit_sign, gate.upper_multiplicand, gate.upper_addend};
  assign gate_lower = {gate.digit_one, gate.digit_two, gate.digit_sign, gate.lower_multiplicand, gate.lower_addend};

  formal_past u_past (
    .d(1024'({gold_upper, gold_lower, gold.upper_partial_next, gold.lower_partial_next})),
    .q(past),
    .first
  );
  assign {past_upper, past_lower, past_upper_sum, past_lower_sum}
    = past[2 * $bits(operands_t) + 2 * $bits(past_upper_sum) - 1:0];

  always_comb begin
    if (gate_upper == gold_upper)
      assume (gate.upper_partial_next == gold.upper_partial_next);
    if (gate_lower == gold_lower)
      assume (gate.lower_partial_next == gold.lower_partial_next);
    if (!first && gold_upper == past_upper)
      assume (gold.upper_partial_next == past_upper_sum);
    if (!first && gold_lower == past_lower)
      assume (gold.lower_partial_next == past_lower_sum);
  end
`endif

endmodule

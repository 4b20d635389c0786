module hist_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        ch_valid,
  input logic        ch_sof,
  input logic [3:0]  ch_sub,
  input logic [63:0] ch_data,
  input logic        alarm_clear,
  input logic        wr_en,
  input logic [7:0]  wr_addr,
  input logic [31:0] wr_data,
  input logic [31:0] ue_rd_data,
  input logic [31:0] uo_rd_data,
  input logic [31:0] lo_rd_data
);

  typedef struct packed {
    logic         ue_rd_en;
    logic [7:0]   ue_rd_addr;
    logic         uo_rd_en;
    logic [7:0]   uo_rd_addr;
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

  ports_t      original;
  ports_t      mutated;
  logic        original_rd_en;
  logic [7:0]  original_rd_addr;
  logic [31:0] original_rd_data;
  logic        mutated_rd_en;
  logic [7:0]  mutated_rd_addr;
  logic [31:0] mutated_rd_data;

  logic       corr_start;
  logic [3:0] corr_pair;
  logic       corr_slots_ok;

  // the input unit spaces the starts at least 128 cycles apart, so a pair is never cut by the next
  scr_input u_input (
    .clk, .rst_n, .ch_valid, .ch_sof, .ch_sub, .ch_data, .alarm_clear,
    .in_valid(), .in_sof(), .in_sub(), .in_data(), .in_synced(), .in_pos(), .in_frame(), .coef_load(),
    .coef_sof(), .pass(), .s_next(), .sof_event(), .corr_start, .corr_pair, .corr_slots_ok, .error_event(),
    .alarm(), .err_count()
  );

  // functional operation alone, because in test mode the mutant reads where the design keeps the port idle
  always_comb assume (!scan_mode);

  scr_hist_ram gold_hist (
    .clk, .rst_n, .scan_mode, .wr_en, .wr_addr, .wr_data,
    .rd_en(original_rd_en), .rd_addr(original_rd_addr), .rd_data(original_rd_data)
  );

  scr_hist_ram_mutant gate_hist (
    .clk, .rst_n, .scan_mode, .wr_en, .wr_addr, .wr_data,
    .rd_en(mutated_rd_en), .rd_addr(mutated_rd_addr), .rd_data(mutated_rd_data)
  );

  scr_corr gold (
    .clk, .rst_n, .scan_en, .corr_start, .corr_pair, .corr_slots_ok,
    .ue_rd_data, .uo_rd_data, .le_rd_data(original_rd_data), .lo_rd_data,
    .ue_rd_en(original.ue_rd_en), .ue_rd_addr(original.ue_rd_addr),
    .uo_rd_en(original.uo_rd_en), .uo_rd_addr(original.uo_rd_addr),
    .le_rd_en(original_rd_en), .le_rd_addr(original_rd_addr),
    .lo_rd_en(original.lo_rd_en), .lo_rd_addr(original.lo_rd_addr),
    .sums_valid(original.sums_valid), .sums_pair(original.sums_pair), .sums_ok(original.sums_ok),
    .sum_re(original.sum_re), .sum_im(original.sum_im), .pow_u(original.pow_u), .pow_l(original.pow_l)
  );

  scr_corr gate (
    .clk, .rst_n, .scan_en, .corr_start, .corr_pair, .corr_slots_ok,
    .ue_rd_data, .uo_rd_data, .le_rd_data(mutated_rd_data), .lo_rd_data,
    .ue_rd_en(mutated.ue_rd_en), .ue_rd_addr(mutated.ue_rd_addr),
    .uo_rd_en(mutated.uo_rd_en), .uo_rd_addr(mutated.uo_rd_addr),
    .le_rd_en(mutated_rd_en), .le_rd_addr(mutated_rd_addr),
    .lo_rd_en(mutated.lo_rd_en), .lo_rd_addr(mutated.lo_rd_addr),
    .sums_valid(mutated.sums_valid), .sums_pair(mutated.sums_pair), .sums_ok(mutated.sums_ok),
    .sum_re(mutated.sum_re), .sum_im(mutated.sum_im), .pow_u(mutated.pow_u), .pow_l(mutated.pow_l)
  );

  always_comb ports_equal: assert (original == mutated && original_rd_en == mutated_rd_en
                                   && original_rd_addr == mutated_rd_addr);

`ifdef INVARIANTS
  `define SAME(name) always_comb assert (gold.name == gate.name);

  `SAME(busy) `SAME(sums_pair) `SAME(sums_ok) `SAME(upper_subchannel) `SAME(lower_subchannel) `SAME(reading)
  `SAME(read_step) `SAME(fetch_valid) `SAME(fetch_step) `SAME(fetch_first) `SAME(capture_valid)
  `SAME(capture_step) `SAME(capture_first) `SAME(multiply_valid) `SAME(multiply_power) `SAME(keep_cross)
  `SAME(keep_power) `SAME(accumulate_cross) `SAME(accumulate_power) `SAME(last_delay) `SAME(sums_valid)
  `SAME(upper_word) `SAME(lower_word) `SAME(upper_multiplicand) `SAME(lower_multiplicand) `SAME(digit_one)
  `SAME(digit_two) `SAME(digit_sign) `SAME(upper_partial) `SAME(lower_partial) `SAME(re_sum) `SAME(im_sum)
  `SAME(pow_u) `SAME(pow_l)

  `include "corr_schedule.svh"

  // both copies write the same words
  for (genvar a = 0; a < 256; a++) begin : g_word
    always_comb assert (gold_hist.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]
                        == gate_hist.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[a]);
  end

  // the mutant's port reads in every cycle, but the correlator takes a word only two cycles after its own
  // read, from B_DOUT through the read data flops
  always_comb begin
    if (gold.fetch_valid && gold.fetch_step[1:0] == 2'd0)
      assert (gold_hist.read_word == gate_hist.read_word);
    if (gold.capture_valid && gold.capture_step[1:0] == 2'd0)
      assert (original_rd_data == mutated_rd_data);
  end

  // the product trees of both copies are cut, and in each cycle they give the same sums for the same operands
  always_comb begin
    if (gate.digit_one == gold.digit_one && gate.digit_two == gold.digit_two
        && gate.digit_sign == gold.digit_sign) begin
      if (gate.upper_multiplicand == gold.upper_multiplicand && gate.upper_addend == gold.upper_addend)
        assume (gate.upper_partial_next == gold.upper_partial_next);
      if (gate.lower_multiplicand == gold.lower_multiplicand && gate.lower_addend == gold.lower_addend)
        assume (gate.lower_partial_next == gold.lower_partial_next);
    end
  end
`endif

endmodule

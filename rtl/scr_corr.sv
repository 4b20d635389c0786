module scr_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         corr_start,
  input  logic [3:0]   corr_pair,
  input  logic         corr_slots_ok,
  output logic         ue_rd_en,
  output logic [7:0]   ue_rd_addr,
  input  logic [31:0]  ue_rd_data,
  output logic         uo_rd_en,
  output logic [7:0]   uo_rd_addr,
  input  logic [31:0]  uo_rd_data,
  output logic         le_rd_en,
  output logic [7:0]   le_rd_addr,
  input  logic [31:0]  le_rd_data,
  output logic         lo_rd_en,
  output logic [7:0]   lo_rd_addr,
  input  logic [31:0]  lo_rd_data,
  output logic         sums_valid,
  output logic [3:0]   sums_pair,
  output logic         sums_ok,
  output logic [143:0] sum_re,
  output logic [143:0] sum_im,
  output logic [36:0]  pow_u,
  output logic [36:0]  pow_l
);

  logic clk_gated;
  logic busy;

  logic       reading;
  logic [5:0] read_step;
  logic [3:0] upper_subchannel;
  logic [3:0] lower_subchannel;

  logic       fetch_valid;
  logic [2:0] fetch_step;
  logic       capture_valid;
  logic [2:0] capture_step;
  logic       multiply_valid;
  logic [2:0] multiply_step;
  logic       accumulate_valid;
  logic [2:0] accumulate_step;
  logic [3:0] last_delay;

  logic [31:0] upper_word;
  logic [31:0] lower_word;
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [15:0] factor [4];
  logic signed [15:0] multiplicand [4];
  logic [36:0]        upper_sum_next;
  logic [36:0]        upper_carry_next;
  logic [36:0]        lower_sum_next;
  logic [36:0]        lower_carry_next;
  logic [36:0]        upper_sum;
  logic [36:0]        upper_carry;
  logic [36:0]        lower_sum;
  logic [36:0]        lower_carry;

  logic               accumulate_power;
  logic [1:0]         accumulate_bin;
  logic signed [36:0] upper_base;
  logic signed [36:0] lower_base;
  logic signed [36:0] upper_total;
  logic signed [36:0] lower_total;

  logic [3:0][35:0] re_sum;
  logic [3:0][35:0] im_sum;

  // clock runs while busy and in the start cycle
  scr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(corr_start | busy),
    .scan_en(scan_en),
    .clk_gated(clk_gated)
  );

  // start and end of a pair
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sums_pair <= '0;
      sums_ok <= 1'b0;
      upper_subchannel <= '0;
      lower_subchannel <= '0;
    end else if (corr_start) begin
      busy <= 1'b1;
      sums_pair <= corr_pair;
      sums_ok <= corr_slots_ok;
      upper_subchannel <= corr_pair;
      lower_subchannel <= corr_pair + 4'd1;
    end else if (sums_valid) begin
      busy <= 1'b0;
    end
  end

  // history reads
  // step bits: [5:3] slot, [2] half (bin k >> 1), [1] odd bin, [0] power step
  // a word is read once, in the cross step of its bin, and held in the operand registers for both steps
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
    end else if (corr_start) begin
      reading <= 1'b1;
      read_step <= '0;
    end else if (reading) begin
      reading <= read_step != 6'd63;
      read_step <= read_step + 6'd1;
    end
  end

  assign ue_rd_en = reading & ~read_step[1] & ~read_step[0];
  assign le_rd_en = reading & ~read_step[1] & ~read_step[0];
  assign uo_rd_en = reading & read_step[1] & ~read_step[0];
  assign lo_rd_en = reading & read_step[1] & ~read_step[0];
  assign ue_rd_addr = {read_step[5:3], upper_subchannel, read_step[2]};
  assign uo_rd_addr = {read_step[5:3], upper_subchannel, read_step[2]};
  assign le_rd_addr = {read_step[5:3], lower_subchannel, read_step[2]};
  assign lo_rd_addr = {read_step[5:3], lower_subchannel, read_step[2]};

  // step pipeline: fetch, capture, multiply, accumulate
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_step <= '0;
      capture_valid <= 1'b0;
      capture_step <= '0;
      multiply_valid <= 1'b0;
      multiply_step <= '0;
      accumulate_valid <= 1'b0;
      accumulate_step <= '0;
      last_delay <= '0;
      sums_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_step <= read_step[2:0];
      capture_valid <= fetch_valid;
      capture_step <= fetch_step;
      multiply_valid <= capture_valid;
      multiply_step <= capture_step;
      accumulate_valid <= multiply_valid;
      accumulate_step <= multiply_step;
      last_delay <= {last_delay[2:0], reading & (read_step == 6'd63)};
      sums_valid <= last_delay[3];
    end
  end

  // operand registers next to the multipliers
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      upper_word <= '0;
      lower_word <= '0;
    end else if (capture_valid & ~capture_step[0]) begin
      upper_word <= capture_step[1] ? uo_rd_data : ue_rd_data;
      lower_word <= capture_step[1] ? lo_rd_data : le_rd_data;
    end
  end

  // operand select
  // cross step uI*lI, uQ*lQ, lQ*uI, lI*uQ, power step uI*uI, uQ*uQ, lQ*lQ, lI*lI
  assign upper_i = upper_word[15:0];
  assign upper_q = upper_word[31:16];
  assign lower_i = lower_word[15:0];
  assign lower_q = lower_word[31:16];

  assign factor[0] = upper_i;
  assign factor[1] = upper_q;
  assign factor[2] = lower_q;
  assign factor[3] = lower_i;
  assign multiplicand[0] = multiply_step[0] ? upper_i : lower_i;
  assign multiplicand[1] = multiply_step[0] ? upper_q : lower_q;
  assign multiplicand[2] = multiply_step[0] ? lower_q : upper_i;
  assign multiplicand[3] = multiply_step[0] ? lower_i : upper_q;

  // products, kept in carry-save form up to the accumulators
  scr_product_sum u_product_upper (
    .factor_a(factor[0]),
    .multiplicand_a(multiplicand[0]),
    .factor_b(factor[1]),
    .multiplicand_b(multiplicand[1]),
    .subtract_b(1'b0),
    .sum(upper_sum_next),
    .carry(upper_carry_next)
  );

  scr_product_sum u_product_lower (
    .factor_a(factor[2]),
    .multiplicand_a(multiplicand[2]),
    .factor_b(factor[3]),
    .multiplicand_b(multiplicand[3]),
    .subtract_b(~multiply_step[0]),
    .sum(lower_sum_next),
    .carry(lower_carry_next)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      upper_sum <= '0;
      upper_carry <= '0;
      lower_sum <= '0;
      lower_carry <= '0;
    end else begin
      upper_sum <= upper_sum_next;
      upper_carry <= upper_carry_next;
      lower_sum <= lower_sum_next;
      lower_carry <= lower_carry_next;
    end
  end

  // accumulate
  assign accumulate_power = accumulate_step[0];
  assign accumulate_bin = accumulate_step[2:1];
  assign upper_base = accumulate_power ? $signed(pow_u) : 37'($signed(re_sum[accumulate_bin]));
  assign lower_base = accumulate_power ? $signed(pow_l) : 37'($signed(im_sum[accumulate_bin]));
  assign upper_total = upper_base + $signed(upper_sum) + $signed(upper_carry);
  assign lower_total = lower_base + $signed(lower_sum) + $signed(lower_carry);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      re_sum <= '0;
      im_sum <= '0;
      pow_u <= '0;
      pow_l <= '0;
    end else if (corr_start) begin
      re_sum <= '0;
      im_sum <= '0;
      pow_u <= '0;
      pow_l <= '0;
    end else if (accumulate_valid & accumulate_power) begin
      pow_u <= upper_total;
      pow_l <= lower_total;
    end else if (accumulate_valid) begin
      re_sum[accumulate_bin] <= upper_total[35:0];
      im_sum[accumulate_bin] <= lower_total[35:0];
    end
  end

  assign sum_re = re_sum;
  assign sum_im = im_sum;

endmodule

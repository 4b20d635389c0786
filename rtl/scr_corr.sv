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
  logic       fetch_first;
  logic       capture_valid;
  logic [2:0] capture_step;
  logic       capture_first;
  logic       multiply_valid;
  logic       multiply_power;
  logic       keep_cross;
  logic       keep_power;
  logic       accumulate_cross;
  logic       accumulate_power;
  logic [3:0] last_delay;

  logic [31:0]      upper_read;
  logic [31:0]      lower_read;
  logic [3:0][15:0] read_factor;
  logic [31:0]      upper_word;
  logic [31:0]      lower_word;
  logic [31:0]      upper_multiplicand;
  logic [31:0]      lower_multiplicand;
  logic [3:0][7:0]  digit_one;
  logic [3:0][7:0]  digit_two;
  logic [3:0][7:0]  digit_sign;

  logic [36:0]      upper_addend;
  logic [36:0]      lower_addend;
  logic [2:0][36:0] upper_partial_next;
  logic [2:0][36:0] lower_partial_next;
  logic [2:0][36:0] upper_partial;
  logic [2:0][36:0] lower_partial;

  logic [1:0][36:0]            part_sum;
  logic [1:0][36:0]            part_carry;
  (* keep *) logic [1:0][12:0] low_part;
  (* keep *) logic [1:0][12:0] middle_plain;
  (* keep *) logic [1:0][13:0] middle_raised;
  (* keep *) logic [1:0][12:0] high_plain;
  (* keep *) logic [1:0][13:0] high_raised;
  logic [1:0][12:0]            middle_part;
  logic [1:0][36:0]            total;

  logic [3:0][35:0] re_sum;
  logic [3:0][35:0] im_sum;

  // radix-4 booth digits of a factor
  function automatic logic [7:0] booth_one(input logic [15:0] factor);
    logic [16:0] bits;
    bits = {factor, 1'b0};
    for (int j = 0; j < 8; j++)
      booth_one[j] = bits[2*j+1] ^ bits[2*j];
  endfunction

  function automatic logic [7:0] booth_two(input logic [15:0] factor);
    logic [16:0] bits;
    bits = {factor, 1'b0};
    for (int j = 0; j < 8; j++)
      booth_two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
  endfunction

  function automatic logic [7:0] booth_sign(input logic [15:0] factor);
    for (int j = 0; j < 8; j++)
      booth_sign[j] = factor[2*j+1];
  endfunction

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
  // a sum starts again at its first step, so nothing is cleared by corr_start
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_step <= '0;
      fetch_first <= 1'b0;
      capture_valid <= 1'b0;
      capture_step <= '0;
      capture_first <= 1'b0;
      multiply_valid <= 1'b0;
      multiply_power <= 1'b0;
      keep_cross <= 1'b0;
      keep_power <= 1'b0;
      accumulate_cross <= 1'b0;
      accumulate_power <= 1'b0;
      last_delay <= '0;
      sums_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_step <= read_step[2:0];
      fetch_first <= read_step[5:3] == 3'd0;
      capture_valid <= fetch_valid;
      capture_step <= fetch_step;
      capture_first <= fetch_first;
      multiply_valid <= capture_valid;
      multiply_power <= capture_step[0];
      keep_cross <= ~capture_step[0] & ~capture_first;
      keep_power <= capture_step[0] & ~(capture_first & (capture_step[2:1] == 2'd0));
      accumulate_cross <= multiply_valid & ~multiply_power;
      accumulate_power <= multiply_valid & multiply_power;
      last_delay <= {last_delay[2:0], reading & (read_step == 6'd63)};
      sums_valid <= last_delay[3];
    end
  end

  // operand registers next to the multipliers
  // cross step uI*lI + uQ*lQ and lQ*uI - lI*uQ, power step uI*uI + uQ*uQ and lQ*lQ + lI*lI
  // the factors are held as booth digits and the multiplicands are loaded for each step, to keep the recoding
  // and the step select out of the multiply cycle, and the inverted digit signs of lI subtract lI*uQ
  assign upper_read = capture_step[1] ? uo_rd_data : ue_rd_data;
  assign lower_read = capture_step[1] ? lo_rd_data : le_rd_data;
  assign read_factor = {lower_read[15:0], lower_read[31:16], upper_read[31:16], upper_read[15:0]};

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      upper_word <= '0;
      lower_word <= '0;
      upper_multiplicand <= '0;
      lower_multiplicand <= '0;
      digit_one <= '0;
      digit_two <= '0;
      digit_sign <= '0;
    end else if (capture_valid & capture_step[0]) begin
      upper_multiplicand <= upper_word;
      lower_multiplicand <= {lower_word[15:0], lower_word[31:16]};
      digit_sign[3] <= booth_sign(lower_word[15:0]);
    end else if (capture_valid) begin
      upper_word <= upper_read;
      lower_word <= lower_read;
      upper_multiplicand <= lower_read;
      lower_multiplicand <= upper_read;
      for (int f = 0; f < 4; f++) begin
        digit_one[f] <= booth_one(read_factor[f]);
        digit_two[f] <= booth_two(read_factor[f]);
      end
      for (int f = 0; f < 3; f++) begin
        digit_sign[f] <= booth_sign(read_factor[f]);
      end
      digit_sign[3] <= ~booth_sign(read_factor[3]);
    end
  end

  // running sums enter the product trees as one more row
  // each sum is written back at the end of its step and is the addend of its next step two or more cycles later
  assign upper_addend = keep_power ? pow_u : keep_cross ? 37'(re_sum[0]) : '0;
  assign lower_addend = keep_power ? pow_l : keep_cross ? 37'(im_sum[0]) : '0;

  // products and sums, three partial rows up to the accumulators
  scr_product_sum u_product_upper (
    .one_a(digit_one[0]),
    .two_a(digit_two[0]),
    .sign_a(digit_sign[0]),
    .multiplicand_a(upper_multiplicand[15:0]),
    .one_b(digit_one[1]),
    .two_b(digit_two[1]),
    .sign_b(digit_sign[1]),
    .multiplicand_b(upper_multiplicand[31:16]),
    .addend(upper_addend),
    .partial(upper_partial_next)
  );

  scr_product_sum u_product_lower (
    .one_a(digit_one[2]),
    .two_a(digit_two[2]),
    .sign_a(digit_sign[2]),
    .multiplicand_a(lower_multiplicand[15:0]),
    .one_b(digit_one[3]),
    .two_b(digit_two[3]),
    .sign_b(digit_sign[3]),
    .multiplicand_b(lower_multiplicand[31:16]),
    .addend(lower_addend),
    .partial(lower_partial_next)
  );

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      upper_partial <= '0;
      lower_partial <= '0;
    end else begin
      upper_partial <= upper_partial_next;
      lower_partial <= lower_partial_next;
    end
  end

  // last carry-save level, then a carry select in three parts
  // the part sums are kept as nets, so that synthesis cannot merge a carry select back into one long ripple carry
  // a part with its carry in set is added with an extra low bit of ones in both operands
  assign part_sum[0] = upper_partial[0] ^ upper_partial[1] ^ upper_partial[2];
  assign part_carry[0] = ((upper_partial[0] & upper_partial[1]) | (upper_partial[0] & upper_partial[2]) | (upper_partial[1] & upper_partial[2])) << 1;
  assign part_sum[1] = lower_partial[0] ^ lower_partial[1] ^ lower_partial[2];
  assign part_carry[1] = ((lower_partial[0] & lower_partial[1]) | (lower_partial[0] & lower_partial[2]) | (lower_partial[1] & lower_partial[2])) << 1;

  for (genvar p = 0; p < 2; p++) begin : g_resolve
    assign low_part[p] = 13'(part_sum[p][11:0]) + 13'(part_carry[p][11:0]);
    assign middle_plain[p] = 13'(part_sum[p][23:12]) + 13'(part_carry[p][23:12]);
    assign middle_raised[p] = {1'b0, part_sum[p][23:12], 1'b1} + {1'b0, part_carry[p][23:12], 1'b1};
    assign middle_part[p] = low_part[p][12] ? middle_raised[p][13:1] : middle_plain[p];
    assign high_plain[p] = part_sum[p][36:24] + part_carry[p][36:24];
    assign high_raised[p] = {part_sum[p][36:24], 1'b1} + {part_carry[p][36:24], 1'b1};
    assign total[p][11:0] = low_part[p][11:0];
    assign total[p][23:12] = middle_part[p][11:0];
    assign total[p][36:24] = middle_part[p][12] ? high_raised[p][13:1] : high_plain[p];
  end

  // write back
  // the cross sums rotate one place per cross step, so the bin of the next cross step is always at index 0,
  // and after the 32 cross steps every bin is back at its own index
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      re_sum <= '0;
      im_sum <= '0;
    end else if (accumulate_cross) begin
      re_sum <= {total[0][35:0], re_sum[3:1]};
      im_sum <= {total[1][35:0], im_sum[3:1]};
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      pow_u <= '0;
      pow_l <= '0;
    end else if (accumulate_power) begin
      pow_u <= total[0];
      pow_l <= total[1];
    end
  end

  assign sum_re = re_sum;
  assign sum_im = im_sum;

endmodule

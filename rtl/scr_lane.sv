module scr_lane
  import scr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [4:0]  in_bin,
  input  logic        in_pass,
  input  logic [5:0]  in_tag,
  input  logic [15:0] coef_gain,
  input  logic [15:0] coef_phase,
  input  logic [15:0] coef_slope,
  input  logic        coef_bypass,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [5:0]  out_tag
);

  localparam int DATA_BITS = 21;
  localparam int PRODUCT_BITS = 24;
  localparam int ANGLE_BITS = 18;

  // Every reachable angle after iteration i is within atan_angle(i - 1) + 1,
  // so the stored angles are cut to this width.
  function automatic int angle_bits(int iteration);
    return $clog2(atan_angle(iteration - 1) + 1) + 1;
  endfunction

  // R2 align
  logic signed [15:0] r2_i;
  logic signed [15:0] r2_q;
  logic [4:0]         r2_bin;
  logic               r2_pass;
  logic [5:0]         r2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_i <= '0;
      r2_q <= '0;
      r2_bin <= '0;
      r2_pass <= 1'b0;
      r2_tag <= '0;
    end else begin
      r2_i <= in_i;
      r2_q <= in_q;
      r2_bin <= in_bin;
      r2_pass <= in_pass;
      r2_tag <= in_tag;
    end
  end

  // gain partial products, one per gain byte
  logic                           bypass;
  logic signed [PRODUCT_BITS-1:0] high_i;
  logic signed [15:0]             low_i;
  logic signed [PRODUCT_BITS-1:0] high_q;
  logic signed [15:0]             low_q;

  assign bypass = r2_pass | coef_bypass;
  assign high_i = $signed({1'b0, coef_gain[15:8]}) * r2_i;
  assign low_i = 16'(($signed({1'b0, coef_gain[7:0]}) * PRODUCT_BITS'(r2_i)) >>> 8);
  assign high_q = $signed({1'b0, coef_gain[15:8]}) * r2_q;
  assign low_q = 16'(($signed({1'b0, coef_gain[7:0]}) * PRODUCT_BITS'(r2_q)) >>> 8);

  // phase ramp and quadrant
  logic [15:0] theta;
  logic [1:0]  quadrant;

  assign theta = coef_phase + coef_slope * 16'(r2_bin);
  assign quadrant = theta[15:14] + {1'b0, theta[13]};

  // R3 products and angle
  // A bypassed pair is loaded as the products of unit gain at zero angle,
  // and the rotator holds it, so it leaves with its input bits.
  logic signed [PRODUCT_BITS-1:0] r3_high_i;
  logic signed [15:0]             r3_low_i;
  logic signed [PRODUCT_BITS-1:0] r3_high_q;
  logic signed [15:0]             r3_low_q;
  logic [13:0]                    r3_angle;
  logic                           r3_swap;
  logic                           r3_x_negate;
  logic                           r3_y_negate;
  logic                           r3_pass;
  logic [5:0]                     r3_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_high_i <= '0;
      r3_low_i <= '0;
      r3_high_q <= '0;
      r3_low_q <= '0;
      r3_angle <= '0;
      r3_swap <= 1'b0;
      r3_x_negate <= 1'b0;
      r3_y_negate <= 1'b0;
      r3_pass <= 1'b0;
      r3_tag <= '0;
    end else if (bypass) begin
      r3_high_i <= PRODUCT_BITS'(r2_i * (UNIT_GAIN / 256));
      r3_low_i <= '0;
      r3_high_q <= PRODUCT_BITS'(r2_q * (UNIT_GAIN / 256));
      r3_low_q <= '0;
      r3_angle <= '0;
      r3_swap <= 1'b0;
      r3_x_negate <= 1'b0;
      r3_y_negate <= 1'b0;
      r3_pass <= 1'b1;
      r3_tag <= r2_tag;
    end else begin
      r3_high_i <= high_i;
      r3_low_i <= low_i;
      r3_high_q <= high_q;
      r3_low_q <= low_q;
      r3_angle <= theta[13:0];
      r3_swap <= quadrant[0];
      r3_x_negate <= quadrant[0] ^ quadrant[1];
      r3_y_negate <= quadrant[1];
      r3_pass <= 1'b0;
      r3_tag <= r2_tag;
    end
  end

  // quadrant pre-rotation
  logic signed [PRODUCT_BITS-1:0] x_high;
  logic signed [PRODUCT_BITS-1:0] x_low;
  logic signed [PRODUCT_BITS-1:0] y_high;
  logic signed [PRODUCT_BITS-1:0] y_low;
  logic signed [PRODUCT_BITS-1:0] x_sum;
  logic signed [PRODUCT_BITS-1:0] y_sum;

  assign x_high = r3_swap ? r3_high_q : r3_high_i;
  assign x_low = PRODUCT_BITS'(r3_swap ? r3_low_q : r3_low_i);
  assign y_high = r3_swap ? r3_high_i : r3_high_q;
  assign y_low = PRODUCT_BITS'(r3_swap ? r3_low_i : r3_low_q);

  // The negation is folded into the final add ahead of the shift,
  // because -floor(s / 16) equals floor((~h + ~l + 17) / 16) for s = h + l.
  assign x_sum = (x_high ^ {PRODUCT_BITS{r3_x_negate}}) + (x_low ^ {PRODUCT_BITS{r3_x_negate}}) + (r3_x_negate ? PRODUCT_BITS'(17) : '0);
  assign y_sum = (y_high ^ {PRODUCT_BITS{r3_y_negate}}) + (y_low ^ {PRODUCT_BITS{r3_y_negate}}) + (r3_y_negate ? PRODUCT_BITS'(17) : '0);

  // angle path, stage k holds the directions of group k
  for (genvar k = 0; k < ROT_GROUPS; k++) begin : turn
    localparam int FIRST = group_first(k);
    localparam int COUNT = group_iterations(k);
    localparam int BITS = (k == 0) ? ANGLE_BITS : angle_bits(FIRST);

    logic signed [BITS-1:0] angle_in;
    logic                   pass_in;
    logic signed [BITS-1:0] z;
    logic [COUNT-1:0]       direction_next;
    logic [COUNT-1:0]       direction;
    logic                   pass;

    if (k == 0) begin : load
      assign angle_in = $signed({r3_angle, 4'd0});
      assign pass_in = r3_pass;
    end else begin : follow
      assign angle_in = turn[k-1].residual.angle;
      assign pass_in = turn[k-1].pass;
    end

    // direction bit set means z < 0 and d = -1
    always_comb begin
      z = angle_in;
      for (int step = 0; step < COUNT; step++) begin
        direction_next[step] = z[BITS-1];
        if (z[BITS-1]) begin
          z = z + BITS'(atan_angle(FIRST + step));
        end else begin
          z = z - BITS'(atan_angle(FIRST + step));
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        direction <= '0;
        pass <= 1'b0;
      end else begin
        direction <= direction_next;
        pass <= pass_in;
      end
    end

    if (k < ROT_GROUPS - 1) begin : residual
      localparam int STORED = angle_bits(group_first(k + 1));

      logic signed [STORED-1:0] angle;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          angle <= '0;
        end else begin
          angle <= STORED'(z);
        end
      end
    end
  end

  // rotator, stage k holds x and y after groups 0 to k - 1
  for (genvar k = 0; k <= ROT_GROUPS; k++) begin : rotate
    logic signed [DATA_BITS-1:0] x_next;
    logic signed [DATA_BITS-1:0] y_next;
    logic [5:0]                  tag_next;
    logic signed [DATA_BITS-1:0] x;
    logic signed [DATA_BITS-1:0] y;
    logic [5:0]                  tag;

    if (k == 0) begin : load
      assign x_next = DATA_BITS'(x_sum >>> 4);
      assign y_next = DATA_BITS'(y_sum >>> 4);
      assign tag_next = r3_tag;
    end else begin : iterate
      localparam int FIRST = group_first(k - 1);
      localparam int COUNT = group_iterations(k - 1);

      logic signed [DATA_BITS-1:0] x_shifted;
      logic signed [DATA_BITS-1:0] y_shifted;
      logic                        negative;
      logic signed [DATA_BITS-1:0] x_rotated;
      logic signed [DATA_BITS-1:0] y_rotated;

      // one adder per update, operand inverted with a carry in for d = +1
      always_comb begin
        x_rotated = rotate[k-1].x;
        y_rotated = rotate[k-1].y;
        for (int step = 0; step < COUNT; step++) begin
          x_shifted = x_rotated >>> (FIRST + step);
          y_shifted = y_rotated >>> (FIRST + step);
          negative = turn[k-1].direction[step];
          x_rotated = x_rotated + (y_shifted ^ {DATA_BITS{!negative}}) + DATA_BITS'(!negative);
          y_rotated = y_rotated + (x_shifted ^ {DATA_BITS{negative}}) + DATA_BITS'(negative);
        end
      end

      // bypass holds the pair
      assign x_next = turn[k-1].pass ? rotate[k-1].x : x_rotated;
      assign y_next = turn[k-1].pass ? rotate[k-1].y : y_rotated;

      assign tag_next = rotate[k-1].tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
        tag <= '0;
      end else begin
        x <= x_next;
        y <= y_next;
        tag <= tag_next;
      end
    end
  end

  // round half to even and saturate
  function automatic logic [15:0] round_saturate(logic signed [DATA_BITS-1:0] value);
    logic                        round_up;
    logic signed [DATA_BITS-2:0] rounded;
    round_up = value[1] & (value[0] | value[2]);
    rounded = (DATA_BITS-1)'(value >>> 2) + (DATA_BITS-1)'(round_up);
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // R10 rounded
  logic [15:0] r10_i;
  logic [15:0] r10_q;
  logic [5:0]  r10_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r10_i <= '0;
      r10_q <= '0;
      r10_tag <= '0;
    end else begin
      r10_i <= round_saturate(rotate[ROT_GROUPS].x);
      r10_q <= round_saturate(rotate[ROT_GROUPS].y);
      r10_tag <= rotate[ROT_GROUPS].tag;
    end
  end

  // R11 output flops, zero between pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_tag <= '0;
    end else if (r10_tag[0]) begin
      out_i <= r10_i;
      out_q <= r10_q;
      out_tag <= r10_tag;
    end else begin
      out_i <= '0;
      out_q <= '0;
      out_tag <= '0;
    end
  end

endmodule

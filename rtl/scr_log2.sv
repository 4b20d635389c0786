module scr_log2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [36:0] value,
  output logic [17:0] result
);

  // round(log2(1 + i/64) * 4096)
  localparam logic [12:0] LOG_TABLE [65] = '{
    13'd0,    13'd92,   13'd182,  13'd271,  13'd358,  13'd445,  13'd530,  13'd613,
    13'd696,  13'd778,  13'd858,  13'd937,  13'd1016, 13'd1093, 13'd1169, 13'd1244,
    13'd1319, 13'd1392, 13'd1465, 13'd1536, 13'd1607, 13'd1677, 13'd1746, 13'd1814,
    13'd1882, 13'd1949, 13'd2015, 13'd2080, 13'd2145, 13'd2208, 13'd2272, 13'd2334,
    13'd2396, 13'd2457, 13'd2518, 13'd2578, 13'd2637, 13'd2696, 13'd2754, 13'd2812,
    13'd2869, 13'd2926, 13'd2982, 13'd3037, 13'd3092, 13'd3146, 13'd3200, 13'd3254,
    13'd3307, 13'd3359, 13'd3412, 13'd3463, 13'd3514, 13'd3565, 13'd3615, 13'd3665,
    13'd3715, 13'd3764, 13'd3812, 13'd3861, 13'd3908, 13'd3956, 13'd4003, 13'd4050,
    13'd4096
  };

  // segment slopes are kept as their own constants, so no subtraction follows the lookup
  function automatic logic [64*7-1:0] slope_table();
    for (int i = 0; i < 64; i++)
      slope_table[i*7 +: 7] = 7'(LOG_TABLE[i+1] - LOG_TABLE[i]);
  endfunction

  localparam logic [64*7-1:0] LOG_SLOPE = slope_table();

  logic [5:0]  leading;
  logic [5:0]  exponent;
  logic [15:0] fraction;
  logic [15:0] fraction_next;
  logic [5:0]  segment;
  logic [5:0]  exponent_delayed;
  logic [12:0] base;
  logic [6:0]  slope;
  logic [6:0]  rise_high;
  logic [11:0] mantissa;

  // leading one and the 16 bits below it
  always_comb begin
    leading = '0;
    for (int b = 1; b < 37; b++)
      if (value[b])
        leading = 6'(b);
  end

  assign fraction_next = 16'((value << (6'd36 - leading)) >> 20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      fraction <= '0;
    end else begin
      exponent <= leading;
      fraction <= fraction_next;
    end
  end

  // table lookup and slope times remainder
  assign segment = fraction[15:10];
  assign slope = LOG_SLOPE[segment*7 +: 7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_delayed <= '0;
      base <= '0;
      rise_high <= '0;
    end else begin
      exponent_delayed <= exponent;
      base <= LOG_TABLE[{1'b0, segment}];
      rise_high <= 7'((17'(slope) * fraction[9:0]) >> 10);
    end
  end

  // interpolation
  assign mantissa = 12'(base + 13'(rise_high));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result <= '0;
    else
      result <= {exponent_delayed, mantissa};
  end

endmodule

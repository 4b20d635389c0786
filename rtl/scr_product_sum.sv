module scr_product_sum (
  input  logic [7:0]         one_a,
  input  logic [7:0]         two_a,
  input  logic [7:0]         sign_a,
  input  logic signed [15:0] multiplicand_a,
  input  logic [7:0]         one_b,
  input  logic [7:0]         two_b,
  input  logic [7:0]         sign_b,
  input  logic signed [15:0] multiplicand_b,
  input  logic [36:0]        addend,
  output logic [2:0][36:0]   partial
);

  // the three partial rows add up to addend + a * multiplicand_a + b * multiplicand_b, modulo 2^37,
  // where the factors a and b come in as their radix-4 booth digits (one, two, sign), and inverted signs negate

  localparam int ROWS = 18;

  // each partial product is kept as {~sign, value[16:0]}, which is the signed value plus 2^17,
  // and the constant row takes the 2^(17 + 2j) offsets of all 16 rows back out
  function automatic logic [36:0] offset_row();
    logic [36:0] total;
    total = '0;
    for (int j = 0; j < 8; j++)
      total = total - (37'd2 << (17 + 2 * j));
    return total;
  endfunction

  localparam logic [36:0] OFFSET = offset_row();

  function automatic logic [1:0][36:0] compress(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic signed [15:0] multiplicand [2];
  logic [7:0]        one [2];
  logic [7:0]        two [2];
  logic [7:0]        negative [2];
  logic [17:0]       magnitude [2][8];
  logic [17:0]       signed_part [2][8];
  logic [36:0]       rows [ROWS];
  logic [36:0]       level1 [12];
  logic [36:0]       level2 [8];
  logic [36:0]       level3 [6];
  logic [36:0]       level4 [4];

  assign one[0] = one_a;
  assign two[0] = two_a;
  assign negative[0] = sign_a;
  assign multiplicand[0] = multiplicand_a;
  assign one[1] = one_b;
  assign two[1] = two_b;
  assign negative[1] = sign_b;
  assign multiplicand[1] = multiplicand_b;

  // digit multiples of the multiplicand
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        if (two[p][j])
          magnitude[p][j] = {multiplicand[p][15], multiplicand[p], 1'b0};
        else if (one[p][j])
          magnitude[p][j] = {{2{multiplicand[p][15]}}, multiplicand[p]};
        else
          magnitude[p][j] = '0;
        signed_part[p][j] = magnitude[p][j] ^ {18{negative[p][j]}};
      end
    end
  end

  // partial product rows
  // the +1 of a negated digit j rides in a free low bit of row j + 1, and both last ones share the offset row
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < 8; j++) begin
        rows[8*p+j] = 37'({~signed_part[p][j][17], signed_part[p][j][16:0]}) << (2 * j);
        if (j > 0)
          rows[8*p+j][2*j-2] = negative[p][j-1];
      end
    end
    rows[16] = OFFSET;
    rows[16][14] = negative[0][7] ^ negative[1][7];
    rows[16][15] = negative[0][7] & negative[1][7];
    rows[17] = addend;
  end

  // carry-save tree, 18 rows to 3 in five levels
  // the last level to two rows is left to the next pipeline stage
  always_comb begin
    for (int i = 0; i < 6; i++)
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    for (int i = 0; i < 4; i++)
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    for (int i = 0; i < 2; i++)
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++)
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    {partial[1], partial[0]} = compress(level4[0], level4[1], level4[2]);
    partial[2] = level4[3];
  end

endmodule

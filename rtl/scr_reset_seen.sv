// The other domain's reset as this domain sees it, through this domain's clock at assertion and at release.
// The first flop catches the other reset at once, even while this clock is stopped; the two stages after it
// resolve the catch, so the output changes only at this clock's edges. The output is 0 while this domain is
// in its own reset, and from the second or third clock edge after the other reset asserts until the third
// or fourth edge after it ends.
module scr_reset_seen (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  output logic seen_n
);

  logic caught;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= caught;
      stage2 <= stage1;
    end
  end

  assign seen_n = stage2;

endmodule

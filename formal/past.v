module formal_past (input [1023:0] d, output reg [1023:0] q, output reg first);
  initial first = 1'b1;
  always @($global_clock) begin
    q <= d;
    first <= 1'b0;
  end
endmodule

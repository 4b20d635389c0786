module scr_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  // a third stage, where the receiver must see the sender's reset before any flag change that the reset makes
  if (STAGES == 3) begin : third
    logic stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3 <= 1'b0;
      end else begin
        stage3 <= stage2;
      end
    end

    assign q = stage3;
  end else begin : two
    assign q = stage2;
  end

endmodule

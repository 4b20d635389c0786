module scr_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_synced,
  input  logic [7:0]  in_pos,
  input  logic [2:0]  in_frame,
  input  logic [63:0] in_data,
  output logic        ue_wr_en,
  output logic [7:0]  ue_wr_addr,
  output logic [31:0] ue_wr_data,
  output logic        uo_wr_en,
  output logic [7:0]  uo_wr_addr,
  output logic [31:0] uo_wr_data,
  output logic        le_wr_en,
  output logic [7:0]  le_wr_addr,
  output logic [31:0] le_wr_data,
  output logic        lo_wr_en,
  output logic [7:0]  lo_wr_addr,
  output logic [31:0] lo_wr_data
);

  logic        upper;
  logic        lower;
  logic        upper_write;
  logic        lower_write;
  logic [7:0]  address;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  // edge pairs j = 0, 1 and 14, 15
  assign upper = in_valid & in_synced & (in_pos[3:1] == 3'b111);
  assign lower = in_valid & in_synced & (in_pos[3:1] == 3'b000);

  // one address and data register per bin parity, shared by both edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_write <= 1'b0;
      lower_write <= 1'b0;
      address <= '0;
      even_word <= '0;
      odd_word <= '0;
    end else begin
      upper_write <= upper;
      lower_write <= lower;
      if (upper || lower) begin
        address <= {in_frame, in_pos[7:4], in_pos[0]};
        even_word <= in_data[31:0];
        odd_word <= in_data[63:32];
      end
    end
  end

  assign ue_wr_en = upper_write;
  assign ue_wr_addr = address;
  assign ue_wr_data = even_word;
  assign uo_wr_en = upper_write;
  assign uo_wr_addr = address;
  assign uo_wr_data = odd_word;
  assign le_wr_en = lower_write;
  assign le_wr_addr = address;
  assign le_wr_data = even_word;
  assign lo_wr_en = lower_write;
  assign lo_wr_addr = address;
  assign lo_wr_data = odd_word;

endmodule

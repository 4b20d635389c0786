module scr_table
  import scr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  tab_rd_index,
  output logic [15:0] tab_g0,
  output logic [15:0] tab_p0,
  output logic [15:0] tab_s0,
  output logic [15:0] tab_g1,
  output logic [15:0] tab_p1,
  output logic [15:0] tab_s1,
  output logic [22:0] tab_g1x,
  output logic [22:0] tab_p1x,
  output logic [22:0] tab_s1x,
  input  logic        tab_wr_en,
  input  logic [3:0]  tab_wr_index,
  input  logic [22:0] tab_wr_g,
  input  logic [22:0] tab_wr_p,
  input  logic [22:0] tab_wr_s,
  input  logic [3:0]  s_next,
  input  logic        coef_load,
  input  logic        coef_sof,
  input  logic        ctrl_next_bypass,
  output logic [15:0] coef_gain,
  output logic [15:0] coef_phase,
  output logic [15:0] coef_slope,
  output logic        coef_bypass,
  input  logic [3:0]  status_index,
  output logic [15:0] status_g,
  output logic [15:0] status_p,
  output logic [15:0] status_s
);

  localparam logic [15:0] UNIT_GAIN_COMPENSATED = 16'((UNIT_GAIN * GAIN_COMPENSATION + 32768) >> 16);

  logic [22:0] stored_gain [16];
  logic [22:0] stored_phase [16];
  logic [22:0] stored_slope [16];
  logic [3:0]  next_index;
  logic [15:0] fetch_gain;
  logic [15:0] fetch_phase;
  logic [15:0] fetch_slope;
  logic [15:0] fetch_gain_compensated;
  logic [15:0] comp_gain;
  logic [15:0] comp_phase;
  logic [15:0] comp_slope;

  // entry 0 is fixed
  assign stored_gain[0] = STORED_UNIT_GAIN;
  assign stored_phase[0] = '0;
  assign stored_slope[0] = '0;

  // entries 1 to 15, each on its own gated clock
  for (genvar e = 1; e < 16; e++) begin : g_entry
    logic        entry_clock;
    logic [22:0] gain;
    logic [22:0] phase;
    logic [22:0] slope;

    scr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (tab_wr_en && tab_wr_index == 4'(e)),
      .scan_en   (scan_en),
      .clk_gated (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        gain <= STORED_UNIT_GAIN;
        phase <= '0;
        slope <= '0;
      end else begin
        gain <= tab_wr_g;
        phase <= tab_wr_p;
        slope <= tab_wr_s;
      end
    end

    assign stored_gain[e] = gain;
    assign stored_phase[e] = phase;
    assign stored_slope[e] = slope;
  end

  // loop read port, entries q and q + 1
  assign next_index = tab_rd_index + 4'd1;
  assign tab_g0 = stored_gain[tab_rd_index][22:FRAC_BITS];
  assign tab_p0 = stored_phase[tab_rd_index][22:FRAC_BITS];
  assign tab_s0 = stored_slope[tab_rd_index][22:FRAC_BITS];
  assign tab_g1x = stored_gain[next_index];
  assign tab_p1x = stored_phase[next_index];
  assign tab_s1x = stored_slope[next_index];
  assign tab_g1 = tab_g1x[22:FRAC_BITS];
  assign tab_p1 = tab_p1x[22:FRAC_BITS];
  assign tab_s1 = tab_s1x[22:FRAC_BITS];

  // status read port
  assign status_g = stored_gain[status_index][22:FRAC_BITS];
  assign status_p = stored_phase[status_index][22:FRAC_BITS];
  assign status_s = stored_slope[status_index][22:FRAC_BITS];

  // prefetch of the next subchannel, compensated one edge later
  // the table is sampled two cycles before the j = 0 pair, so a write reaches the
  // coefficients only if it happens three or more cycles ahead of that pair
  assign fetch_gain_compensated = 16'((32'(fetch_gain) * 32'(GAIN_COMPENSATION) + 32'd32768) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_gain <= '0;
      fetch_phase <= '0;
      fetch_slope <= '0;
      comp_gain <= '0;
      comp_phase <= '0;
      comp_slope <= '0;
    end else begin
      fetch_gain <= stored_gain[s_next][22:FRAC_BITS];
      fetch_phase <= stored_phase[s_next][22:FRAC_BITS];
      fetch_slope <= stored_slope[s_next][22:FRAC_BITS];
      comp_gain <= fetch_gain_compensated;
      comp_phase <= fetch_phase;
      comp_slope <= fetch_slope;
    end
  end

  // coefficient register, kept as one register for the flow to clone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_gain <= '0;
      coef_phase <= '0;
      coef_slope <= '0;
      coef_bypass <= 1'b0;
    end else if (coef_load) begin
      coef_gain <= coef_sof ? UNIT_GAIN_COMPENSATED : comp_gain;
      coef_phase <= coef_sof ? 16'd0 : comp_phase;
      coef_slope <= coef_sof ? 16'd0 : comp_slope;
      coef_bypass <= ctrl_next_bypass;
    end
  end

endmodule

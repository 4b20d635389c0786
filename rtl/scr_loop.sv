module scr_loop
  import scr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         corr_start,
  input  logic         error_event,
  input  logic         sums_valid,
  input  logic [3:0]   sums_pair,
  input  logic         sums_ok,
  input  logic [143:0] sum_re,
  input  logic [143:0] sum_im,
  input  logic [36:0]  pow_u,
  input  logic [36:0]  pow_l,
  input  logic [2:0]   ctrl_next_kg,
  input  logic [2:0]   ctrl_next_kp,
  input  logic [2:0]   ctrl_next_ks,
  input  logic [15:0]  ctrl_floor,
  input  logic         ctrl_freeze,
  output logic [3:0]   tab_rd_index,
  input  logic [15:0]  tab_g0,
  input  logic [15:0]  tab_p0,
  input  logic [15:0]  tab_s0,
  input  logic [15:0]  tab_g1,
  input  logic [15:0]  tab_p1,
  input  logic [15:0]  tab_s1,
  input  logic [22:0]  tab_g1x,
  input  logic [22:0]  tab_p1x,
  input  logic [22:0]  tab_s1x,
  output logic         tab_wr_en,
  output logic [3:0]   tab_wr_index,
  output logic [22:0]  tab_wr_g,
  output logic [22:0]  tab_wr_p,
  output logic [22:0]  tab_wr_s,
  output logic [14:0]  lock
);

  localparam logic [7:0] WRITE_CYCLE = 8'd184;

  logic clk_gated;

  logic [1:0]      slot_active;
  logic [1:0][7:0] slot_count;
  logic [1:0]      slot_cancel;
  logic [1:0]      slot_start;
  logic [1:0]      slot_due;
  logic            write_cycle;
  logic            write_cancel;
  logic            apply;

  logic [3:0] pair;
  logic       pair_ok;

  logic [34:0] magnitude;
  logic [4:0]  scale_next;
  logic [4:0]  scale;

  logic               table_capture;
  logic [15:0]        table_gain0;
  logic [15:0]        table_phase0;
  logic [15:0]        table_slope0;
  logic [15:0]        table_gain1;
  logic [15:0]        table_phase1;
  logic [15:0]        table_slope1;
  logic [22:0]        stored_gain;
  logic [22:0]        stored_phase;
  logic [22:0]        stored_slope;

  logic        upper_zero;
  logic        upper_large;
  logic [15:0] upper_middle;
  logic        lower_zero;
  logic        lower_large;
  logic [15:0] lower_middle;
  logic        below_floor;

  logic        vector_busy;
  logic        vector_load;
  logic        vector_fold;
  logic [2:0]  vector_index;
  logic [3:0]  iteration;
  logic signed [35:0] load_re;
  logic signed [35:0] load_im;
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [19:0]        z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [19:0]        angle;
  logic [15:0]        psi;

  logic [15:0]        psi_first;
  logic               step_pending;
  logic signed [15:0] step_error;
  logic signed [18:0] slope_sum;
  logic signed [18:0] phase_sum;
  logic signed [33:0] slope_product;
  logic signed [33:0] phase_product;
  logic               measure_pending;
  logic               error_pending;
  logic signed [15:0] sigma;
  logic [15:0]        phase_offset;
  logic [15:0]        phi;
  logic signed [17:0] slope_base;
  logic [15:0]        phase_base;
  logic               total_pending;
  logic signed [17:0] slope_total;
  logic [15:0]        phase_total;
  logic [15:0]        phase_error;
  logic signed [15:0] slope_error;

  logic [3:0]         log_step;
  logic [36:0]        log_input;
  logic [17:0]        log_result;
  logic signed [19:0] log_sum;
  logic signed [19:0] gain_total;
  logic signed [12:0] gain_error;
  logic [23:0]        gain_low;
  logic signed [20:0] gain_high;
  logic signed [23:0] gain_correction;

  logic               locked;
  logic [22:0]        phase_step;
  logic signed [23:0] slope_step;
  logic signed [23:0] gain_step;
  logic signed [23:0] slope_next;
  logic signed [24:0] gain_next;

  // the shifts go in constant steps so that resource sharing in synthesis never merges
  // the load shifters with the rotation shifters, which would put both on one path
  function automatic logic signed [35:0] shift_down(input logic signed [35:0] value, input logic [4:0] amount);
    shift_down = value;
    for (int b = 0; b < 5; b++)
      if (amount[b])
        shift_down = shift_down >>> (1 << b);
  endfunction

  // clock runs from a start to its table write
  scr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(corr_start | (|slot_active)),
    .scan_en(scan_en),
    .clk_gated(clk_gated)
  );

  // write timers
  // a start can arrive 128 cycles after the previous one while that pair still waits for its write,
  // so two timers alternate, each collecting the error events of its own window
  assign slot_start[0] = corr_start & ~slot_active[0];
  assign slot_start[1] = corr_start & slot_active[0];

  always_comb begin
    for (int s = 0; s < 2; s++)
      slot_due[s] = slot_active[s] & (slot_count[s] == WRITE_CYCLE);
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= '0;
      slot_count <= '0;
      slot_cancel <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_start[s]) begin
          slot_active[s] <= 1'b1;
          slot_count[s] <= 8'd1;
          slot_cancel[s] <= 1'b0;
        end else if (slot_active[s]) begin
          slot_active[s] <= ~slot_due[s];
          slot_count[s] <= slot_count[s] + 8'd1;
          slot_cancel[s] <= slot_cancel[s] | error_event;
        end
      end
    end
  end

  assign write_cycle = |slot_due;
  assign write_cancel = (|(slot_due & slot_cancel)) | error_event;
  assign apply = write_cycle & pair_ok & ~write_cancel;

  // pair and normalisation shift
  always_comb begin
    magnitude = '0;
    for (int k = 0; k < 4; k++) begin
      magnitude = magnitude | (sum_re[k*36 +: 35] ^ {35{sum_re[k*36+35]}});
      magnitude = magnitude | (sum_im[k*36 +: 35] ^ {35{sum_im[k*36+35]}});
    end
  end

  always_comb begin
    scale_next = '0;
    for (int b = 17; b < 35; b++)
      if (magnitude[b])
        scale_next = 5'(b - 16);
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      pair_ok <= 1'b0;
      scale <= '0;
      upper_zero <= 1'b0;
      upper_large <= 1'b0;
      upper_middle <= '0;
      lower_zero <= 1'b0;
      lower_large <= 1'b0;
      lower_middle <= '0;
    end else if (sums_valid) begin
      pair <= sums_pair;
      pair_ok <= sums_ok;
      scale <= scale_next;
      upper_zero <= pow_u == '0;
      upper_large <= |pow_u[36:32];
      upper_middle <= pow_u[31:16];
      lower_zero <= pow_l == '0;
      lower_large <= |pow_l[36:32];
      lower_middle <= pow_l[31:16];
    end
  end

  assign tab_rd_index = pair;

  // table copy
  // entries q and q + 1 are copied in the cycle after the sums to keep the table read mux off the
  // arithmetic paths, and the copies equal the entries in the write cycle because only this unit writes
  // the table and the previous pair's write lands by 56 cycles after this pair's start
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
      table_gain0 <= '0;
      table_phase0 <= '0;
      table_slope0 <= '0;
      table_gain1 <= '0;
      table_phase1 <= '0;
      table_slope1 <= '0;
      stored_gain <= '0;
      stored_phase <= '0;
      stored_slope <= '0;
    end else begin
      table_capture <= sums_valid;
      if (table_capture) begin
        table_gain0 <= tab_g0;
        table_phase0 <= tab_p0;
        table_slope0 <= tab_s0;
        table_gain1 <= tab_g1;
        table_phase1 <= tab_p1;
        table_slope1 <= tab_s1;
        stored_gain <= tab_g1x;
        stored_phase <= tab_p1x;
        stored_slope <= tab_s1x;
      end
    end
  end

  // vectoring sequence
  // each bin takes a load cycle, a fold cycle and 16 iterations, the load cycle of bin k also takes
  // psi of bin k - 1, and index 4 is a final load cycle that only takes psi of bin 3
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      vector_busy <= 1'b0;
      vector_load <= 1'b0;
      vector_fold <= 1'b0;
      vector_index <= '0;
      iteration <= '0;
    end else if (sums_valid) begin
      vector_busy <= 1'b1;
      vector_load <= 1'b1;
      vector_fold <= 1'b0;
      vector_index <= '0;
      iteration <= '0;
    end else if (vector_busy & vector_load) begin
      vector_busy <= vector_index != 3'd4;
      vector_load <= 1'b0;
      vector_fold <= 1'b1;
    end else if (vector_busy & vector_fold) begin
      vector_fold <= 1'b0;
    end else if (vector_busy) begin
      vector_load <= iteration == 4'd15;
      vector_index <= vector_index + 3'(iteration == 4'd15);
      iteration <= iteration + 4'd1;
    end
  end

  // load and scale, then fold into the right half plane
  assign load_re = sum_re[vector_index[1:0]*36 +: 36];
  assign load_im = sum_im[vector_index[1:0]*36 +: 36];
  assign scaled_re = 20'(shift_down(load_re, scale));
  assign scaled_im = 20'(shift_down(load_im, scale));

  // rotate
  assign x_shifted = 20'(shift_down(36'(x), {1'b0, iteration}));
  assign y_shifted = 20'(shift_down(36'(y), {1'b0, iteration}));
  assign angle = 20'(atan_angle(int'(iteration)));

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (vector_busy & vector_load) begin
      x <= scaled_re;
      y <= scaled_im;
      z <= '0;
    end else if (vector_busy & vector_fold) begin
      if (x[19]) begin
        x <= -x;
        y <= -y;
        z <= 20'h80000;
      end
    end else if (vector_busy & ~y[19]) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
      z <= z + angle;
    end else if (vector_busy) begin
      x <= x - y_shifted;
      y <= y + x_shifted;
      z <= z - angle;
    end
  end

  // psi = (z + 8) >> 4
  assign psi = z[19:4] + 16'(z[3]);

  // steps against bin 0
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      psi_first <= '0;
      step_error <= '0;
      step_pending <= 1'b0;
      slope_sum <= '0;
      phase_sum <= '0;
    end else begin
      step_pending <= vector_busy & vector_load & (vector_index >= 3'd2);
      if (vector_busy & vector_load & (vector_index == 3'd1))
        psi_first <= psi;
      if (vector_busy & vector_load)
        step_error <= psi - psi_first;
      if (sums_valid) begin
        slope_sum <= '0;
        phase_sum <= '0;
      end else if (step_pending & (vector_index == 3'd2)) begin
        slope_sum <= slope_sum - 19'(step_error);
        phase_sum <= phase_sum + (19'(step_error) <<< 2);
      end else if (step_pending & (vector_index == 3'd3)) begin
        slope_sum <= slope_sum + 19'(step_error);
        phase_sum <= phase_sum + 19'(step_error);
      end else if (step_pending) begin
        slope_sum <= slope_sum + 19'(step_error) * 19'sd3;
        phase_sum <= phase_sum - (19'(step_error) <<< 1);
      end
    end
  end

  // measured slope and phase, then errors against the table
  assign slope_product = 34'(slope_sum) * 34'sd6554;
  assign phase_product = 34'(phase_sum) * 34'sd6554;
  assign phi = psi_first + phase_offset;

  // the table terms of both errors settle in the cycle after the table copy, long before the errors
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      slope_base <= '0;
      phase_base <= '0;
    end else begin
      slope_base <= 18'($signed(table_slope1)) - 18'($signed(table_slope0));
      phase_base <= table_phase1 - table_phase0 - 16'(table_slope0 * 16'd28);
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      measure_pending <= 1'b0;
      error_pending <= 1'b0;
      total_pending <= 1'b0;
      sigma <= '0;
      phase_offset <= '0;
      slope_total <= '0;
      phase_total <= '0;
      phase_error <= '0;
      slope_error <= '0;
    end else begin
      measure_pending <= step_pending & (vector_index == 3'd4);
      error_pending <= measure_pending;
      total_pending <= error_pending;
      if (measure_pending) begin
        sigma <= 16'(slope_product >>> 16);
        phase_offset <= 16'(phase_product >>> 16);
      end
      if (error_pending) begin
        slope_total <= 18'(sigma) + slope_base;
        phase_total <= phi + phase_base;
      end
      if (total_pending) begin
        phase_error <= phase_total;
        if (slope_total > 18'sd32767)
          slope_error <= 16'sd32767;
        else if (slope_total < -18'sd32768)
          slope_error <= -16'sd32768;
        else
          slope_error <= 16'(slope_total);
      end
    end
  end

  // log2 of the two powers and the two gains in turn, three cycles each
  always_comb begin
    case (log_step)
      4'd1: log_input = pow_l;
      4'd2: log_input = pow_u;
      4'd3: log_input = 37'(table_gain1);
      default: log_input = 37'(table_gain0);
    endcase
  end

  scr_log2 u_log2 (
    .clk(clk_gated),
    .rst_n(rst_n),
    .value(log_input),
    .result(log_result)
  );

  assign gain_total = log_sum - 20'(log_result);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      log_step <= '0;
      log_sum <= '0;
      gain_error <= '0;
      gain_low <= '0;
      gain_high <= '0;
      gain_correction <= '0;
    end else begin
      if (sums_valid)
        log_step <= 4'd1;
      else if (log_step == 4'd9)
        log_step <= 4'd0;
      else if (log_step != 4'd0)
        log_step <= log_step + 4'd1;
      if (log_step == 4'd4)
        log_sum <= 20'(log_result);
      if (log_step == 4'd5)
        log_sum <= gain_total;
      if (log_step == 4'd6)
        log_sum <= (log_sum >>> 1) + $signed(20'(log_result));
      if (log_step == 4'd7) begin
        if (gain_total > 20'sd4095)
          gain_error <= 13'sd4095;
        else if (gain_total < -20'sd4096)
          gain_error <= -13'sd4096;
        else
          gain_error <= 13'(gain_total);
      end
      if (log_step == 4'd8) begin
        gain_low <= table_gain1 * gain_error[7:0];
        gain_high <= $signed({1'b0, table_gain1}) * $signed(gain_error[12:8]);
      end
      // gain times gain error times 5/8, with the fixed part of the shift already applied:
      // 5 * (gain_high * 256 + gain_low) >>> 8 as one sum of four terms
      if (log_step == 4'd9)
        gain_correction <= 24'(((32'(gain_high) <<< 10) + (32'(gain_high) <<< 8)
                                + $signed(32'(gain_low) << 2) + $signed(32'(gain_low))) >>> 8);
    end
  end

  // lock and table write in the write cycle
  assign below_floor = upper_zero | lower_zero
                     | (~upper_large & (upper_middle < ctrl_floor))
                     | (~lower_large & (lower_middle < ctrl_floor));
  assign locked = ($signed(phase_error) > -16'sd256) & ($signed(phase_error) < 16'sd256)
                & (slope_error > -16'sd64) & (slope_error < 16'sd64)
                & (gain_error > -13'sd256) & (gain_error < 13'sd256);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n)
      lock <= '0;
    else if (apply)
      lock[pair] <= locked & ~below_floor;
  end

  // shifted errors
  // the steps take the shift gains that are in force in the next cycle, so the write cycle uses its own
  // gains while the shifts stay off the paths into the table
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= '0;
      slope_step <= '0;
      gain_step <= '0;
    end else begin
      phase_step <= 23'($signed(phase_error)) << ~ctrl_next_kp;
      slope_step <= 24'(slope_error) <<< ~ctrl_next_ks;
      gain_step <= gain_correction >>> ctrl_next_kg;
    end
  end

  assign slope_next = 24'($signed(stored_slope)) - slope_step;
  assign gain_next = 25'(stored_gain) - 25'(gain_step);

  assign tab_wr_en = apply & ~below_floor & ~ctrl_freeze;
  assign tab_wr_index = pair + 4'd1;
  assign tab_wr_p = stored_phase - phase_step;

  always_comb begin
    if (slope_next > 24'sd4194303)
      tab_wr_s = 23'h3fffff;
    else if (slope_next < -24'sd4194304)
      tab_wr_s = 23'h400000;
    else
      tab_wr_s = 23'(slope_next);
  end

  always_comb begin
    if (gain_next < 25'sd128)
      tab_wr_g = 23'd128;
    else if (gain_next > 25'sd8388607)
      tab_wr_g = 23'h7fffff;
    else
      tab_wr_g = 23'(gain_next);
  end

endmodule

module scr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_valid,
  input  logic        ch_sof,
  input  logic [3:0]  ch_sub,
  input  logic [63:0] ch_data,
  input  logic        alarm_clear,
  output logic        in_valid,
  output logic        in_sof,
  output logic [3:0]  in_sub,
  output logic [63:0] in_data,
  output logic        in_synced,
  output logic [7:0]  in_pos,
  output logic [2:0]  in_frame,
  output logic        coef_load,
  output logic        coef_sof,
  output logic        pass,
  output logic [3:0]  s_next,
  output logic        sof_event,
  output logic        corr_start,
  output logic [3:0]  corr_pair,
  output logic        corr_slots_ok,
  output logic        error_event,
  output logic        alarm,
  output logic [7:0]  err_count
);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_GOOD,
    SLOT_BAD
  } slot_state_t;

  logic        synced;
  logic [7:0]  last_pos;
  logic [2:0]  frame;
  slot_state_t slot_state [8];
  logic [7:0]  prev_good;
  logic [7:0]  start_gap;

  logic        sof_pair;
  logic        counted;
  logic        frame_end;
  logic        sub_error;
  logic        short_error;
  logic        wrap_error;
  slot_state_t slot_next [8];
  logic [7:0]  prev_good_next;
  logic [1:0]  slots_failed;
  logic [8:0]  err_sum;
  logic        start_hit;
  logic [3:0]  start_pair;
  logic        start_written;
  logic        start_open;
  logic        others_good;
  logic        current_ok;

  // input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sub <= '0;
      in_data <= '0;
    end else begin
      in_valid <= ch_valid;
      in_sof <= ch_sof;
      in_sub <= ch_sub;
      in_data <= ch_data;
    end
  end

  // position of the pair at R1
  assign sof_pair = in_valid & in_sof;
  assign in_synced = synced | sof_pair;
  assign counted = in_valid & in_synced;
  assign frame_end = sof_pair & synced;
  assign in_pos = sof_pair ? 8'd0 : last_pos + 8'd1;

  always_comb begin
    if (frame_end) begin
      in_frame = frame + 3'd1;
    end else if (sof_pair) begin
      in_frame = 3'd0;
    end else begin
      in_frame = frame;
    end
  end

  // marker errors
  assign sub_error = counted & (in_sub != in_pos[7:4]);
  assign short_error = frame_end & (last_pos != 8'd255);
  assign wrap_error = in_valid & synced & ~in_sof & (last_pos == 8'd255);

  // combinational, so an error in the loop's write cycle still cancels that write
  assign error_event = sub_error | short_error | wrap_error;

  // slot states
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      slot_next[v] = slot_state[v];
    end
    prev_good_next = prev_good;
    slots_failed = 2'd0;

    if (frame_end && slot_state[frame] == SLOT_FILLING) begin
      if (short_error) begin
        slot_next[frame] = SLOT_BAD;
        slots_failed = 2'd1;
      end else begin
        slot_next[frame] = SLOT_GOOD;
      end
    end

    if (sof_pair) begin
      prev_good_next[in_frame] = slot_state[in_frame] == SLOT_GOOD;
      slot_next[in_frame] = SLOT_FILLING;
    end

    if ((sub_error || wrap_error) && slot_next[in_frame] == SLOT_FILLING) begin
      slot_next[in_frame] = SLOT_BAD;
      slots_failed = slots_failed + 2'd1;
    end
  end

  // counters and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      last_pos <= '0;
      frame <= '0;
      prev_good <= '0;
      for (int v = 0; v < 8; v++) begin
        slot_state[v] <= SLOT_EMPTY;
      end
    end else begin
      if (counted) begin
        synced <= 1'b1;
        last_pos <= in_pos;
        frame <= in_frame;
      end
      prev_good <= prev_good_next;
      for (int v = 0; v < 8; v++) begin
        slot_state[v] <= slot_next[v];
      end
    end
  end

  // alarm and frame error count
  assign err_sum = {1'b0, err_count} + {7'd0, slots_failed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
      err_count <= '0;
    end else begin
      if (slots_failed != 2'd0) begin
        alarm <= 1'b1;
      end else if (alarm_clear) begin
        alarm <= 1'b0;
      end
      err_count <= err_sum[8] ? 8'd255 : err_sum[7:0];
    end
  end

  // correlator start schedule
  always_comb begin
    start_hit = 1'b0;
    start_pair = '0;
    start_written = 1'b0;
    for (int q = 0; q < 15; q++) begin
      if ({in_frame, in_pos} == 11'((256 * (q % 8) + 16 * (q + 2)) % 2048)) begin
        start_hit = 1'b1;
        start_pair = 4'(q);
        start_written = (16 * (q + 2)) % 256 >= 16 * q + 18;
      end
    end
  end

  // starts less than 128 cycles apart are dropped
  assign start_open = start_gap[7];
  assign corr_start = counted & start_hit & start_open;
  assign corr_pair = start_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_gap <= 8'd128;
    end else if (corr_start) begin
      start_gap <= 8'd1;
    end else if (!start_open) begin
      start_gap <= start_gap + 8'd1;
    end
  end

  // slot validity, taken after the start pair's own update
  always_comb begin
    others_good = 1'b1;
    for (int v = 0; v < 8; v++) begin
      if (3'(v) != in_frame && slot_next[v] != SLOT_GOOD) begin
        others_good = 1'b0;
      end
    end
  end

  assign current_ok = start_written ? slot_next[in_frame] == SLOT_FILLING : prev_good_next[in_frame];
  assign corr_slots_ok = others_good & current_ok;

  // coefficient control
  assign coef_load = counted & (in_pos[3:0] == 4'd0);
  assign coef_sof = sof_pair;
  assign pass = ~in_synced;
  assign s_next = last_pos[7:4] + 4'd1;
  assign sof_event = sof_pair;

endmodule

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

  typedef struct packed {
    logic       hit;
    logic       written;
    logic [3:0] pair;
  } start_t;

  // schedule lookup, ahead moves the position and never carries into the frame
  function automatic start_t start_at(logic [2:0] frame_index, logic [7:0] position, int ahead);
    int start;
    start_at = '0;
    for (int q = 0; q < 15; q++) begin
      start = (256 * (q % 8) + 16 * (q + 2)) % 2048;
      if (frame_index == 3'(start / 256) && position == 8'(start % 256 - ahead)) begin
        start_at.hit = 1'b1;
        start_at.written = start % 256 >= 16 * q + 18;
        start_at.pair = 4'(q);
      end
    end
  endfunction

  logic        synced;
  logic [7:0]  next_pos;
  logic [2:0]  frame;
  slot_state_t slot_state [8];
  logic [7:0]  prev_good;
  logic [7:0]  start_gap;
  start_t      start_ahead;

  logic        sof_pair;
  logic        counted;
  logic        frame_end;
  logic        at_end;
  logic        sub_error;
  logic        wrap_error;
  logic        line_error;
  logic        short_error;
  logic [7:0]  current_slot;
  logic [7:0]  following_slot;
  logic [7:0]  open_slot;
  logic [7:0]  good;
  logic [7:0]  filling;
  logic        current_filling;
  logic        current_good;
  logic        current_prev_good;
  logic        following_good;
  logic        others_good;
  logic        rest_good;
  slot_state_t slot_next [8];
  logic [7:0]  prev_good_next;
  logic        close_failed;
  logic        open_failed;
  logic [7:0]  err_count_next;
  start_t      start_after;
  start_t      start_sof;
  start_t      start_now;
  logic        start_written;
  logic        start_open;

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
  assign in_pos = sof_pair ? 8'd0 : next_pos;
  assign at_end = next_pos == 8'd0;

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
  assign sub_error = in_valid & (in_sof ? in_sub != 4'd0 : synced & (in_sub != next_pos[7:4]));
  assign wrap_error = in_valid & ~in_sof & synced & at_end;
  assign short_error = frame_end & ~at_end;
  assign line_error = sub_error | wrap_error;

  // combinational, so an error in the loop's write cycle still cancels that write
  assign error_event = line_error | short_error;

  // slot flags, from registers only
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      current_slot[v] = frame == 3'(v);
      good[v] = slot_state[v] == SLOT_GOOD;
      filling[v] = slot_state[v] == SLOT_FILLING;
    end
  end

  assign following_slot = {current_slot[6:0], current_slot[7]};
  assign current_filling = |(current_slot & filling);
  assign current_good = |(current_slot & good);
  assign current_prev_good = |(current_slot & prev_good);
  assign following_good = |(following_slot & good);
  assign others_good = &(current_slot | good);
  assign rest_good = &(current_slot | following_slot | good);

  // slot of the pair at R1
  always_comb begin
    if (frame_end) begin
      open_slot = following_slot;
    end else if (sof_pair) begin
      open_slot = 8'd1;
    end else begin
      open_slot = current_slot;
    end
  end

  // slot states
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      slot_next[v] = slot_state[v];
      prev_good_next[v] = prev_good[v];
      if (frame_end && current_slot[v] && filling[v] && at_end) begin
        slot_next[v] = SLOT_GOOD;
      end else if (frame_end && current_slot[v] && filling[v]) begin
        slot_next[v] = SLOT_BAD;
      end
      if (sof_pair && open_slot[v]) begin
        prev_good_next[v] = good[v];
        slot_next[v] = SLOT_FILLING;
      end
      if (line_error && open_slot[v] && (sof_pair || filling[v])) begin
        slot_next[v] = SLOT_BAD;
      end
    end
  end

  // slots going from filling to bad
  assign close_failed = short_error & current_filling;
  assign open_failed = line_error & (sof_pair | current_filling);

  // counters and slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      next_pos <= 8'd1;
      s_next <= 4'd1;
      frame <= '0;
      start_ahead <= '0;
      prev_good <= '0;
      for (int v = 0; v < 8; v++) begin
        slot_state[v] <= SLOT_EMPTY;
      end
    end else begin
      if (counted) begin
        synced <= 1'b1;
        next_pos <= sof_pair ? 8'd1 : next_pos + 8'd1;
        s_next <= sof_pair ? 4'd1 : next_pos[7:4] + 4'd1;
        frame <= in_frame;
        start_ahead <= sof_pair ? '0 : start_after;
      end
      prev_good <= prev_good_next;
      for (int v = 0; v < 8; v++) begin
        slot_state[v] <= slot_next[v];
      end
    end
  end

  // alarm and frame error count
  // both increments come from the register alone, so the late fail flags only select
  always_comb begin
    if (close_failed && open_failed) begin
      err_count_next = err_count >= 8'd254 ? 8'd255 : err_count + 8'd2;
    end else if (close_failed || open_failed) begin
      err_count_next = err_count == 8'd255 ? 8'd255 : err_count + 8'd1;
    end else begin
      err_count_next = err_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
      err_count <= '0;
    end else begin
      if (close_failed || open_failed) begin
        alarm <= 1'b1;
      end else if (alarm_clear) begin
        alarm <= 1'b0;
      end
      err_count <= err_count_next;
    end
  end

  // correlator start schedule
  // start_ahead is the lookup for the next pair without ch_sof, made a cycle early, so only a sof pair is decoded at R1
  assign start_after = start_at(frame, next_pos, 1);
  assign start_sof = start_at(frame + 3'd1, 8'd0, 0);

  always_comb begin
    if (frame_end) begin
      start_now = start_sof;
    end else if (sof_pair) begin
      start_now = '0;
    end else begin
      start_now = start_ahead;
    end
  end

  // starts less than 128 cycles apart are dropped
  assign start_open = start_gap[7];
  assign corr_start = counted & start_now.hit & start_open;
  assign corr_pair = start_now.pair;
  assign start_written = start_now.written;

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
  // the rule is expanded per case from registered slot flags to keep slot_next off this path
  // a sof pair is never past its pair's written words, so it always checks prev_good
  always_comb begin
    if (frame_end) begin
      corr_slots_ok = rest_good & (current_filling ? at_end : current_good) & following_good;
    end else if (sof_pair) begin
      corr_slots_ok = others_good & current_good;
    end else begin
      corr_slots_ok = others_good & (start_written ? current_filling & ~line_error : current_prev_good);
    end
  end

  // coefficient control
  assign coef_load = counted & (in_pos[3:0] == 4'd0);
  assign coef_sof = sof_pair;
  assign pass = ~in_synced;
  assign sof_event = sof_pair;

endmodule

module scr_ring
  import scr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_ring_in_core_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        rst_core_in_ring_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  output logic        sts_lock,
  output logic        sts_alarm,
  input  logic        sof_event,
  output logic [2:0]  ctrl_next_kg,
  output logic [2:0]  ctrl_next_kp,
  output logic [2:0]  ctrl_next_ks,
  output logic [15:0] ctrl_floor,
  output logic        ctrl_freeze,
  output logic        ctrl_bypass,
  output logic [3:0]  ctrl_index,
  output logic        ctrl_next_bypass,
  output logic        alarm_clear,
  input  logic [14:0] lock,
  input  logic        alarm,
  input  logic [7:0]  err_count,
  input  logic [15:0] status_g,
  input  logic [15:0] status_p,
  input  logic [15:0] status_s
);

  localparam logic [71:0] STATUS_DEFAULT = {15'd0, 1'b0, 8'd0, ENTRY0_GAIN, ENTRY0_PHASE, ENTRY0_SLOPE};
  localparam logic [5:0] PUBLISH_GAP = 6'd63;


  logic        ring_live;
  logic        ring_live_delayed;
  logic        ring_start;
  logic        update_take;
  logic        capture_take;
  logic [71:0] segment;
  logic        shadow_load;
  logic        shadow_clock;
  logic [31:0] shadow;
  logic        control_flag;
  logic        control_extra;
  logic        control_toggle;
  logic        control_ready_seen;
  logic        status_flag_sync;
  logic [1:0]  status_settle;
  logic        status_ready;
  logic        status_last;
  logic        copy_load;
  logic        copy_clock;
  logic [71:0] status_copy;

  logic        core_live;
  logic        core_live_delayed;
  logic        core_start;
  logic        control_flag_sync;
  logic [1:0]  control_settle;
  logic        control_ready;
  logic        control_last;
  logic        control_sample;
  logic        pending_clock;
  logic [31:0] pending;
  logic        pending_valid;
  logic        control_apply;
  logic [2:0]  ctrl_kg;
  logic [2:0]  ctrl_kp;
  logic [2:0]  ctrl_ks;
  logic        control_clock;
  logic        status_request;
  logic        publish_pending;
  logic [5:0]  publish_wait;
  logic        publish_open;
  logic        publish;
  logic        resend;
  logic        status_toggle;
  logic        status_flag;
  logic        status_extra;
  logic        status_ready_seen;
  logic        status_load;
  logic        status_clock;
  logic [71:0] status_snapshot;
  logic [71:0] status_word;

  // Handshake state clears while either side is in reset. Each side's own reset clears it at once; the other
  // side's reset clears it synchronously, as that side's reset seen through this side's clock
  // (rst_ring_in_core_n, rst_core_in_ring_n from scr_reset_seen), so no reset reaches a load enable here
  // between clock edges. The flag synchronizers have one stage more than scr_reset_seen, so a receiver sees
  // the sender's reset no later than any flag change that the reset makes, and ignores the flag from then on.

  // ring start
  // the delayed copy is set, not cleared, in reset so ring_start cannot glitch when reset asserts
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_live <= 1'b0;
      ring_live_delayed <= 1'b1;
    end else begin
      ring_live <= 1'b1;
      ring_live_delayed <= ring_live;
    end
  end

  assign ring_start = ring_live & ~ring_live_delayed;
  assign update_take = ring_live & ring_update;
  assign capture_take = ring_live & ring_capture;

  // segment
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else if (capture_take) begin
      segment <= status_copy;
    end else if (ring_live && !ring_update) begin
      segment <= {ring_in, segment[71:1]};
    end
  end

  assign ring_out = segment[0];

  // control shadow
  assign shadow_load = update_take | ring_start;

  scr_clock_gate u_gate_shadow (
    .clk       (clk_ring),
    .enable    (shadow_load),
    .scan_en   (scan_en),
    .clk_gated (shadow_clock)
  );

  // no asynchronous reset, so a reset cannot change the word while the core samples it
  always_ff @(posedge shadow_clock) begin
    if (update_take) begin
      shadow <= segment[31:0];
    end else begin
      shadow <= CONTROL_DEFAULT;
    end
  end

  // control flag, one extra toggle after any reset
  scr_sync u_sync_control_ready (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (control_ready),
    .q     (control_ready_seen)
  );

  assign control_toggle = control_ready_seen & rst_core_in_ring_n & (update_take | control_extra);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      control_flag <= 1'b0;
    end else if (control_toggle) begin
      control_flag <= ~control_flag;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      control_extra <= 1'b1;
    end else if (!rst_core_in_ring_n) begin
      control_extra <= 1'b1;
    end else if (control_toggle) begin
      control_extra <= 1'b0;
    end
  end

  // status receiver
  scr_sync #(.STAGES(3)) u_sync_status_flag (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_flag),
    .q     (status_flag_sync)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_settle <= '0;
      status_ready <= 1'b0;
      status_last <= 1'b0;
    end else if (!rst_core_in_ring_n) begin
      status_settle <= '0;
      status_ready <= 1'b0;
      status_last <= 1'b0;
    end else if (!status_ready) begin
      status_settle <= status_settle + 2'd1;
      if (status_settle == 2'd2) begin
        status_ready <= 1'b1;
        status_last <= status_flag_sync;
      end
    end else begin
      status_last <= status_flag_sync;
    end
  end

  assign copy_load = status_ready & rst_core_in_ring_n & (status_flag_sync != status_last);

  scr_clock_gate u_gate_copy (
    .clk       (clk_ring),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .clk_gated (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_copy <= STATUS_DEFAULT;
      sts_lock <= 1'b0;
      sts_alarm <= 1'b0;
    end else begin
      status_copy <= status_word;
      sts_lock <= &status_word[71:57];
      sts_alarm <= status_word[56];
    end
  end

  // core start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
      core_live_delayed <= 1'b1;
    end else begin
      core_live <= 1'b1;
      core_live_delayed <= core_live;
    end
  end

  assign core_start = core_live & ~core_live_delayed;

  // control receiver
  scr_sync #(.STAGES(3)) u_sync_control_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_flag),
    .q     (control_flag_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_settle <= '0;
      control_ready <= 1'b0;
      control_last <= 1'b0;
    end else if (!rst_ring_in_core_n) begin
      control_settle <= '0;
      control_ready <= 1'b0;
      control_last <= 1'b0;
    end else if (!control_ready) begin
      control_settle <= control_settle + 2'd1;
      if (control_settle == 2'd2) begin
        control_ready <= 1'b1;
        control_last <= control_flag_sync;
      end
    end else begin
      control_last <= control_flag_sync;
    end
  end

  assign control_sample = control_ready & rst_ring_in_core_n & (control_flag_sync != control_last);

  scr_clock_gate u_gate_pending (
    .clk       (clk),
    .enable    (control_sample),
    .scan_en   (scan_en),
    .clk_gated (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending <= CONTROL_DEFAULT;
    end else begin
      pending <= shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (control_sample) begin
      pending_valid <= 1'b1;
    end else if (sof_event) begin
      pending_valid <= 1'b0;
    end
  end

  // control in force from the pair with ch_sof on
  assign control_apply = sof_event & pending_valid;
  assign ctrl_next_bypass = control_apply ? pending[26] : ctrl_bypass;
  assign ctrl_next_kg = control_apply ? pending[18:16] : ctrl_kg;
  assign ctrl_next_kp = control_apply ? pending[21:19] : ctrl_kp;
  assign ctrl_next_ks = control_apply ? pending[24:22] : ctrl_ks;
  assign alarm_clear = control_apply & pending[27];

  scr_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (control_apply),
    .scan_en   (scan_en),
    .clk_gated (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_floor <= CONTROL_DEFAULT[15:0];
      ctrl_kg <= CONTROL_DEFAULT[18:16];
      ctrl_kp <= CONTROL_DEFAULT[21:19];
      ctrl_ks <= CONTROL_DEFAULT[24:22];
      ctrl_freeze <= CONTROL_DEFAULT[25];
      ctrl_bypass <= CONTROL_DEFAULT[26];
      ctrl_index <= CONTROL_DEFAULT[31:28];
    end else begin
      ctrl_floor <= pending[15:0];
      ctrl_kg <= pending[18:16];
      ctrl_kp <= pending[21:19];
      ctrl_ks <= pending[24:22];
      ctrl_freeze <= pending[25];
      ctrl_bypass <= pending[26];
      ctrl_index <= pending[31:28];
    end
  end

  // status publish
  // a publish waits for the ready level and for 64 cycles after the previous toggle,
  // so the word stays stable until the ring side has sampled it
  scr_sync u_sync_status_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ready),
    .q     (status_ready_seen)
  );

  assign status_request = sof_event | publish_pending;
  assign publish_open = status_ready_seen & rst_ring_in_core_n & (publish_wait == 6'd0);
  assign publish = status_request & publish_open;
  assign resend = status_extra & publish_open;
  assign status_toggle = publish | resend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_pending <= 1'b0;
      publish_wait <= '0;
      status_flag <= 1'b0;
    end else begin
      publish_pending <= status_request & ~publish;
      if (status_toggle) begin
        publish_wait <= PUBLISH_GAP;
        status_flag <= ~status_flag;
      end else if (publish_wait != 6'd0) begin
        publish_wait <= publish_wait - 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_extra <= 1'b1;
    end else if (!rst_ring_in_core_n) begin
      status_extra <= 1'b1;
    end else if (status_toggle) begin
      status_extra <= 1'b0;
    end
  end

  // status register
  assign status_snapshot = {lock, alarm, err_count, status_g, status_p, status_s};
  assign status_load = publish | core_start;

  scr_clock_gate u_gate_status (
    .clk       (clk),
    .enable    (status_load),
    .scan_en   (scan_en),
    .clk_gated (status_clock)
  );

  // no asynchronous reset, so a reset cannot change the word while the ring side samples it
  always_ff @(posedge status_clock) begin
    if (core_start) begin
      status_word <= STATUS_DEFAULT;
    end else begin
      status_word <= status_snapshot;
    end
  end

endmodule

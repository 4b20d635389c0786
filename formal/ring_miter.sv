module ring_miter
  import scr_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        rst_ring_in_core_n,
  input logic        clk_ring,
  input logic        rst_ring_n,
  input logic        rst_core_in_ring_n,
  input logic        scan_en,
  input logic        ring_in,
  input logic        ring_update,
  input logic        ring_capture,
  input logic        sof_event,
  input logic [14:0] lock,
  input logic        alarm,
  input logic [7:0]  err_count,
  input logic [15:0] status_g,
  input logic [15:0] status_p,
  input logic [15:0] status_s
);

  typedef struct packed {
    logic        ring_out;
    logic        sts_lock;
    logic        sts_alarm;
    logic [2:0]  ctrl_next_kg;
    logic [2:0]  ctrl_next_kp;
    logic [2:0]  ctrl_next_ks;
    logic [15:0] ctrl_floor;
    logic        ctrl_freeze;
    logic        ctrl_bypass;
    logic [3:0]  ctrl_index;
    logic        ctrl_next_bypass;
    logic        alarm_clear;
  } ports_t;

  ports_t original;
  ports_t mutated;

  scr_ring gold (
    .clk, .rst_n, .rst_ring_in_core_n, .clk_ring, .rst_ring_n, .rst_core_in_ring_n, .scan_en,
    .ring_in, .ring_update, .ring_capture, .sof_event, .lock, .alarm, .err_count, .status_g, .status_p, .status_s,
    .ring_out(original.ring_out), .sts_lock(original.sts_lock), .sts_alarm(original.sts_alarm),
    .ctrl_next_kg(original.ctrl_next_kg), .ctrl_next_kp(original.ctrl_next_kp), .ctrl_next_ks(original.ctrl_next_ks),
    .ctrl_floor(original.ctrl_floor), .ctrl_freeze(original.ctrl_freeze), .ctrl_bypass(original.ctrl_bypass),
    .ctrl_index(original.ctrl_index), .ctrl_next_bypass(original.ctrl_next_bypass), .alarm_clear(original.alarm_clear)
  );

  scr_ring_mutant gate (
    .clk, .rst_n, .rst_ring_in_core_n, .clk_ring, .rst_ring_n, .rst_core_in_ring_n, .scan_en,
    .ring_in, .ring_update, .ring_capture, .sof_event, .lock, .alarm, .err_count, .status_g, .status_p, .status_s,
    .ring_out(mutated.ring_out), .sts_lock(mutated.sts_lock), .sts_alarm(mutated.sts_alarm),
    .ctrl_next_kg(mutated.ctrl_next_kg), .ctrl_next_kp(mutated.ctrl_next_kp), .ctrl_next_ks(mutated.ctrl_next_ks),
    .ctrl_floor(mutated.ctrl_floor), .ctrl_freeze(mutated.ctrl_freeze), .ctrl_bypass(mutated.ctrl_bypass),
    .ctrl_index(mutated.ctrl_index), .ctrl_next_bypass(mutated.ctrl_next_bypass), .alarm_clear(mutated.alarm_clear)
  );

  always_comb ports_equal: assert (original == mutated);

`ifdef INVARIANTS
  `define SAME(name) always_comb assert (gold.name == gate.name);

  `SAME(ring_live) `SAME(ring_live_delayed) `SAME(segment) `SAME(shadow) `SAME(control_flag) `SAME(control_extra)
  `SAME(u_sync_control_ready.stage1) `SAME(u_sync_control_ready.stage2) `SAME(u_sync_status_flag.stage1)
  `SAME(u_sync_status_flag.stage2) `SAME(u_sync_status_flag.third.stage3) `SAME(status_settle) `SAME(status_ready)
  `SAME(status_last) `SAME(status_copy) `SAME(sts_lock) `SAME(sts_alarm) `SAME(u_gate_shadow.u_icg.enable)
  `SAME(u_gate_copy.u_icg.enable) `SAME(core_live) `SAME(core_live_delayed) `SAME(u_sync_control_flag.stage1)
  `SAME(u_sync_control_flag.stage2) `SAME(u_sync_control_flag.third.stage3) `SAME(control_ready)
  `SAME(control_last) `SAME(pending) `SAME(pending_valid) `SAME(ctrl_floor) `SAME(ctrl_kg) `SAME(ctrl_kp)
  `SAME(ctrl_ks) `SAME(ctrl_freeze) `SAME(ctrl_bypass) `SAME(ctrl_index) `SAME(u_sync_status_ready.stage1)
  `SAME(u_sync_status_ready.stage2) `SAME(publish_pending) `SAME(publish_wait) `SAME(status_flag) `SAME(status_extra)
  `SAME(status_word) `SAME(u_gate_pending.u_icg.enable) `SAME(u_gate_control.u_icg.enable)
  `SAME(u_gate_status.u_icg.enable)

  // the mutant's settle count runs 0, 3, 2 where the design's runs 0, 1, 2, and both then hold 3
  always_comb begin
    if (gold.control_ready)
      assert (gold.control_settle == 2'd3 && gate.control_settle == 2'd3);
    else
      assert (gold.control_settle == 2'd0 && gate.control_settle == 2'd0
              || gold.control_settle == 2'd1 && gate.control_settle == 2'd3
              || gold.control_settle == 2'd2 && gate.control_settle == 2'd2);
  end

`endif

endmodule

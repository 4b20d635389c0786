`timescale 1ns / 1ps

module reset_tb;

  localparam real period_ns = 7.14;
  localparam real ring_period_ns = 50.0;
  localparam real ring_phase_ns = 13.3;
  localparam real reset_ns = 150.0;
  localparam int idle_cycles = 300;
  localparam int frames = 3;
  localparam logic [31:0] control_word = 32'h0092_0004;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ch_valid = 1'b0;
  logic ch_sof = 1'b0;
  logic [3:0] ch_sub = 4'd0;
  logic [63:0] ch_data = 64'd0;
  logic sw_valid;
  logic sw_sof;
  logic [3:0] sw_sub;
  logic [63:0] sw_data;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_out;
  logic sts_lock;
  logic sts_alarm;
  logic [7:0] scan_out;

  scr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ch_valid(ch_valid),
    .ch_sof(ch_sof),
    .ch_sub(ch_sub),
    .ch_data(ch_data),
    .sw_valid(sw_valid),
    .sw_sof(sw_sof),
    .sw_sub(sw_sub),
    .sw_data(sw_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in(ring_in),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .sts_lock(sts_lock),
    .sts_alarm(sts_alarm),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, first rising edges at 10 ns and at the ring phase
  initial begin
    #10.0;
    forever begin
      clk = 1'b1;
      #(period_ns / 2);
      clk = 1'b0;
      #(period_ns / 2);
    end
  end
  initial begin
    #(ring_phase_ns);
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2);
      clk_ring = 1'b0;
      #(ring_period_ns / 2);
    end
  end

  // both resets from 1 ns, each output checked from then on at the middle of its clock's cycle
  bit reset_acted = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int valid_pairs = 0;
  int ring_ones = 0;
  bit ring_done = 1'b0;

  task automatic unknown(string name, logic [63:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("%0.1f ns: %s is %h", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (reset_acted) begin
      core_checks++;
      if ($isunknown(sw_valid)) unknown("sw_valid", sw_valid);
      if ($isunknown(sw_sof)) unknown("sw_sof", sw_sof);
      if ($isunknown(sw_sub)) unknown("sw_sub", sw_sub);
      if (sw_valid === 1'b0 && $isunknown(sw_data)) unknown("sw_data", sw_data);
      if ($isunknown(scan_out)) unknown("scan_out", scan_out);
      if (sw_valid === 1'b1) valid_pairs++;
    end
  end

  always @(negedge clk_ring) begin
    if (reset_acted) begin
      ring_checks++;
      if ($isunknown(ring_out)) unknown("ring_out", ring_out);
      if ($isunknown(sts_lock)) unknown("sts_lock", sts_lock);
      if ($isunknown(sts_alarm)) unknown("sts_alarm", sts_alarm);
      if (ring_out === 1'b1) ring_ones++;
    end
  end

  // channel: idle after the release, then frames of 256 pairs with a gap in about one cycle of eight
  initial begin
    int pos;
    int seed;
    seed = 7;
    #1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.001;
    reset_acted = 1'b1;
    #(reset_ns);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    for (int frame = 0; frame < frames; frame++) begin
      pos = 0;
      while (pos < 256) begin
        @(posedge clk);
        #1;
        ch_valid = ($random(seed) & 7) != 0;
        ch_sof = ch_valid && pos == 0;
        ch_sub = pos[7:4];
        ch_data = {$random(seed), $random(seed)};
        if (ch_valid) begin
          pos++;
        end
      end
    end
    @(posedge clk);
    #1;
    ch_valid = 1'b0;
    ch_sof = 1'b0;
    wait (ring_done);
    repeat (100) @(posedge clk);
    $display("FIGURE reset_core_checks %0d", core_checks);
    $display("FIGURE reset_ring_checks %0d", ring_checks);
    $display("FIGURE reset_unknown_outputs %0d", unknowns);
    $display("FIGURE reset_valid_pairs_out %0d", valid_pairs);
    // a design that shows no pair and no status bit proves nothing
    if (unknowns == 0 && valid_pairs > 0 && ring_ones > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d unknown output samples, %0d pairs out, %0d ones from the ring", unknowns, valid_pairs,
               ring_ones);
    end
    $finish;
  end

  // ring: a control write once both sides have settled, then a status read during the frames
  initial begin
    #(reset_ns + 500.0);
    @(negedge clk_ring);
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      ring_in = bit_index < 32 ? control_word[bit_index] : 1'b0;
      @(negedge clk_ring);
    end
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    #500;
    @(negedge clk_ring);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    repeat (72) @(negedge clk_ring);
    ring_done = 1'b1;
  end

endmodule

`timescale 1ns / 1ps

module scr_tb;

  localparam int latency = 12;
  localparam int reset_release = 2;
  localparam int ring_length = 72;
  localparam real ring_period_ns = 50.0;
  localparam real ring_drive_ns = 5.0;
  localparam real power_up_ns = 250.0;
  localparam int print_limit = 10;
  localparam int stop_limit = 200;

  typedef struct packed {
    int cycle;
    logic sof;
    logic [3:0] sub;
  } pair_t;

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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  real period_ns = 7.14;
  real ring_phase_ns = 13.3;
  string case_file = "";
  int minimum_window = 0;

  // current vector line
  int file = 0;
  int file_line = 0;
  int cycle = 0;
  logic [3:0] vector_op = 4'd0;
  logic [3:0] vector_rst_n = 4'd0;
  logic [3:0] vector_rst_ring_n = 4'd0;
  logic [3:0] vector_valid = 4'd0;
  logic [3:0] vector_sof = 4'd0;
  logic [3:0] vector_sub = 4'd0;
  logic [63:0] vector_data = 64'd0;
  logic [3:0] expected_valid = 4'd0;
  logic [3:0] expected_sof = 4'd0;
  logic [3:0] expected_sub = 4'd0;
  logic [63:0] expected_data = 64'd0;
  logic [71:0] vector_arg = 72'd0;

  // ring operation in progress
  event ring_start;
  logic ring_busy = 1'b0;
  logic [3:0] ring_op = 4'd0;
  logic [71:0] ring_arg = 72'd0;
  int ring_cycle = 0;
  logic [71:0] segment = 72'd0;
  logic [71:0] segment_known = 72'd0;
  logic [reset_release-1:0] segment_history = '0;

  // independent checks
  logic [reset_release:0] reset_history = '0;
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;
  int core_up_cycles = 0;
  int ring_up_cycles = 0;
  pair_t pairs[$];
  int sof_cycles[$];
  int sof_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int window_first = -1;
  int window_last = -1;
  longint window_bins = 0;

  // verdict
  int mismatches = 0;
  int failures = 0;
  string first_problem = "";
  logic finishing = 1'b0;
  logic completed = 1'b0;

  function automatic void finish_run();
    int window;
    finishing = 1'b1;

    if (sof_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("sof latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    else
      fail("no frame start reached sw_sof");

    if (minimum_window > 0 && completed) begin
      window = (window_first < 0) ? 0 : window_last - window_first + 1;
      if (window > 0)
        $display("FIGURE bins_per_cycle %.3f", real'(window_bins) / real'(window));
      if (window < minimum_window)
        fail($sformatf("throughput window of %0d cycles is shorter than %0d", window, minimum_window));
    end

    if (mismatches == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d mismatches, %0d check failures)", first_problem, mismatches, failures);
    $finish;
  endfunction

  function automatic void fail(input string reason);
    failures++;
    if (first_problem == "")
      first_problem = reason;
    if (failures <= print_limit)
      $display("error: %s", reason);
    if (!finishing && failures + mismatches >= stop_limit)
      finish_run();
  endfunction

  function automatic void mismatch(input string reason);
    mismatches++;
    if (first_problem == "")
      first_problem = reason;
    if (mismatches <= print_limit)
      $display("mismatch: %s", reason);
    if (!finishing && failures + mismatches >= stop_limit)
      finish_run();
  endfunction

  // vector file
  function automatic int count_lines(input string name);
    int handle;
    int lines;
    string text;
    string word;
    handle = $fopen(name, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if ($sscanf(text, "%s", word) == 1 && word[0] != "#")
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit read_line();
    string text;
    string word;
    int fields;
    while ($fgets(text, file) > 0) begin
      file_line++;
      if ($sscanf(text, "%s", word) != 1 || word[0] == "#")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h", vector_op, vector_rst_n, vector_rst_ring_n,
                       vector_valid, vector_sof, vector_sub, vector_data, expected_valid, expected_sof, expected_sub,
                       expected_data, vector_arg);
      if (fields != 12 || vector_op > 2 || vector_rst_n > 1 || vector_rst_ring_n > 1 || vector_valid > 1
          || vector_sof > 1 || expected_valid > 1 || expected_sof > 1) begin
        fail($sformatf("%s line %0d is not a vector line", case_file, file_line));
        return 1'b0;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // clocks, in step with the case timeline that starts after power-up
  function automatic real first_edge(input real edge_ns, input real period);
    real first;
    first = power_up_ns + edge_ns - period * $floor((power_up_ns + edge_ns) / period);
    return (first < 0.001) ? first + period : first;
  endfunction

  task automatic run_core_clock();
    #(first_edge(10.0, period_ns));
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_ring_clock();
    #(first_edge(ring_phase_ns, ring_period_ns));
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  // ring operations
  task automatic run_ring();
    logic [71:0] word;
    logic [71:0] status;
    forever begin
      @(ring_start);
      @(posedge clk_ring);
      #(ring_drive_ns);

      if (ring_op == 4'd1) begin
        word = {40'd0, ring_arg[31:0]};
        for (int i = 0; i < ring_length; i++) begin
          ring_in = word[i];
          @(posedge clk_ring);
          #(ring_drive_ns);
        end
        ring_in = 1'b0;
        ring_update = 1'b1;
        @(posedge clk_ring);
        #(ring_drive_ns);
        ring_update = 1'b0;
      end
      else begin
        ring_capture = 1'b1;
        @(posedge clk_ring);
        #(ring_drive_ns);
        ring_capture = 1'b0;
        status = 72'd0;
        for (int i = 0; i < ring_length; i++) begin
          @(negedge clk_ring);
          status[i] = ring_out;
          if (i == 0) begin
            if (sts_lock !== &ring_arg[71:57])
              fail($sformatf("status read of cycle %0d: sts_lock %b, expected %b", ring_cycle, sts_lock,
                             &ring_arg[71:57]));
            if (sts_alarm !== ring_arg[56])
              fail($sformatf("status read of cycle %0d: sts_alarm %b, expected %b", ring_cycle, sts_alarm,
                             ring_arg[56]));
          end
          if (i < ring_length - 1)
            @(posedge clk_ring);
        end
        if (status !== ring_arg) begin
          mismatch($sformatf("status read of cycle %0d: ring_out gave %018h, expected %018h", ring_cycle, status,
                             ring_arg));
          segment_known = '0;
        end
      end

      ring_busy = 1'b0;
    end
  endtask

  // ring segment as seen from the ports, bits known only after a capture or a shift
  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment_history <= '0;
      segment_known <= '0;
    end
    else begin
      if (&segment_history) begin
        if (ring_capture) begin
          segment <= ring_arg;
          segment_known <= '1;
        end
        else if (!ring_update) begin
          segment <= {ring_in, segment[71:1]};
          segment_known <= {1'b1, segment_known[71:1]};
        end
      end
      segment_history <= {segment_history[reset_release-2:0], 1'b1};
    end
  end

  always @(negedge clk_ring) begin
    if (rst_ring_n && segment_known[0] && !(ring_busy && ring_op == 4'd2) && ring_out !== segment[0])
      mismatch($sformatf("ring_out %b at %0t (cycle %0d), the segment holds %b", ring_out, $realtime, cycle, segment[0]));
  end

  task automatic start_ring_op();
    if (ring_busy) begin
      fail($sformatf("ring op of cycle %0d starts before the one of cycle %0d ends", cycle, ring_cycle));
      return;
    end
    ring_busy = 1'b1;
    ring_op = vector_op;
    ring_arg = vector_arg;
    ring_cycle = cycle;
    ->ring_start;
  endtask

  // per-cycle checks
  function automatic void check_outputs();
    logic [69:0] observed;
    logic [69:0] expected;
    logic [2:0] ring_outputs;
    pair_t oldest;
    int distance;

    // expected values
    observed = {sw_valid, sw_sof, sw_sub, sw_data};
    expected = {expected_valid[0], expected_sof[0], expected_sub, expected_data};
    if (observed !== expected)
      mismatch($sformatf("cycle %0d: sw_valid %b sw_sof %b sw_sub %h sw_data %016h, expected %b %b %h %016h",
                         cycle, sw_valid, sw_sof, sw_sub, sw_data, expected_valid[0], expected_sof[0], expected_sub,
                         expected_data));

    // core reset
    reset_history = {reset_history[reset_release-1:0], vector_rst_n[0]};
    if (!vector_rst_n[0]) begin
      core_reset_seen = 1'b1;
      core_up_cycles = 0;
      if (observed !== 70'd0)
        fail($sformatf("cycle %0d: sw_* not 0 while rst_n is low", cycle));
      pairs.delete();
      sof_cycles.delete();
      window_first = -1;
      window_last = -1;
      window_bins = 0;
    end
    else begin
      core_up_cycles++;
      if (core_reset_seen && $isunknown(observed))
        fail($sformatf("cycle %0d: sw_* unknown after reset", cycle));
    end
    if (sw_valid === 1'b0 && {sw_sof, sw_sub, sw_data} !== 69'd0)
      fail($sformatf("cycle %0d: sw_* not 0 while sw_valid is 0", cycle));

    // ring reset
    ring_outputs = {ring_out, sts_lock, sts_alarm};
    if (!vector_rst_ring_n[0]) begin
      ring_reset_seen = 1'b1;
      ring_up_cycles = 0;
      if (ring_outputs !== 3'b000)
        fail($sformatf("cycle %0d: ring_out, sts_lock, sts_alarm = %b while rst_ring_n is low", cycle, ring_outputs));
    end
    else begin
      ring_up_cycles++;
      if (ring_reset_seen && $isunknown(ring_outputs))
        fail($sformatf("cycle %0d: ring outputs unknown after reset", cycle));
    end

    // scan_out settles once both domains have left reset and the crossings have handed over
    if (core_reset_seen && ring_reset_seen && core_up_cycles > 64 && ring_up_cycles > 64 && $isunknown(scan_out))
      fail($sformatf("cycle %0d: scan_out unknown", cycle));

    // pairs taken by the core, which needs rst_n high in the two synchronizer cycles before
    if (vector_valid[0] && &reset_history) begin
      pairs.push_back('{cycle: cycle, sof: vector_sof[0], sub: vector_sub});
      if (vector_sof[0])
        sof_cycles.push_back(cycle);
    end

    // every pair leaves exactly latency cycles later
    while (pairs.size() > 0 && pairs[0].cycle + latency < cycle) begin
      oldest = pairs.pop_front();
      fail($sformatf("pair of cycle %0d (sub %0d) did not reach sw_* in cycle %0d", oldest.cycle, oldest.sub,
                     oldest.cycle + latency));
    end
    if (sw_valid === 1'b1) begin
      if (pairs.size() == 0)
        fail($sformatf("cycle %0d: sw_valid with no pair in flight", cycle));
      else begin
        oldest = pairs.pop_front();
        if (cycle - oldest.cycle != latency || sw_sof !== oldest.sof || sw_sub !== oldest.sub)
          fail($sformatf("cycle %0d: sw_sof %b sw_sub %0d, oldest pair in flight is of cycle %0d (sof %b sub %0d)",
                         cycle, sw_sof, sw_sub, oldest.cycle, oldest.sof, oldest.sub));
      end
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
      window_bins += 2;
    end

    // frame start latency
    if (sw_valid === 1'b1 && sw_sof === 1'b1) begin
      if (sof_cycles.size() == 0)
        fail($sformatf("cycle %0d: sw_sof with no ch_sof in flight", cycle));
      else begin
        distance = cycle - sof_cycles.pop_front();
        if (sof_count == 0 || distance < latency_min)
          latency_min = distance;
        if (sof_count == 0 || distance > latency_max)
          latency_max = distance;
        sof_count++;
      end
    end
  endfunction

  task automatic drive_inputs();
    rst_n = vector_rst_n[0];
    rst_ring_n = vector_rst_ring_n[0];
    ch_valid = vector_valid[0];
    ch_sof = vector_sof[0];
    ch_sub = vector_sub;
    ch_data = vector_data;
  endtask

  task automatic run_case();
    if (!read_line()) begin
      fail($sformatf("%s has no vector lines", case_file));
      return;
    end

    // both resets stay inactive with the clocks running before line 0, so that the synchronized resets fall
    // when line 0 asserts them; flops on gated clocks otherwise never see their reset in a simulator that acts on edges
    #(power_up_ns);
    rst_n = vector_rst_n[0];
    rst_ring_n = vector_rst_ring_n[0];
    #(9.5);

    forever begin
      @(posedge clk);
      if (vector_op != 4'd0)
        start_ring_op();
      #(period_ns / 4.0);
      drive_inputs();
      @(negedge clk);
      check_outputs();
      cycle++;
      if (!read_line())
        break;
    end

    // a status read may run past the last line
    ch_valid = 1'b0;
    ch_sof = 1'b0;
    ch_sub = 4'd0;
    ch_data = 64'd0;
    while (ring_busy)
      @(posedge clk_ring);
  endtask

  initial begin
    int lines;
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("case=%s", case_file)) begin
      fail("no +case given");
      finish_run();
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("min_window=%d", minimum_window));

    lines = count_lines(case_file);
    if (lines < 0) begin
      fail($sformatf("cannot open %s", case_file));
      finish_run();
    end
    file = $fopen(case_file, "r");

    fork
      run_core_clock();
      run_ring_clock();
      run_ring();
      begin
        // watchdog, with room for a final status read
        #(power_up_ns + 10.0 + (lines + 1000) * period_ns + 2 * ring_length * ring_period_ns);
        fail($sformatf("watchdog: %s not finished by %0t", case_file, $realtime));
        finish_run();
      end
    join_none

    run_case();
    completed = 1'b1;
    $fclose(file);
    finish_run();
  end

endmodule

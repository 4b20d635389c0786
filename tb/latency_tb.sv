`timescale 1ns / 1ps

module latency_tb;

  localparam int latency = 12;
  localparam int search = 4;
  localparam int reset_release = 2;
  localparam int ring_length = 72;
  localparam real ring_period_ns = 50.0;
  localparam real ring_drive_ns = 5.0;
  localparam real power_up_ns = 250.0;
  localparam real first_edge_ns = 10.0;
  localparam int print_limit = 10;
  localparam int stop_limit = 200;
  localparam int max_lines = 40000;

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

  // settings
  real period_ns = 7.14;
  real ring_phase_ns = 13.3;
  real clock_arrival_ns = -1.0;
  real input_delay_ns = -1.0;
  real output_delay_ns = -1.0;
  real output_hold_ns = -1.0;
  string case_file = "";
  int line_limit = 0;

  // the case
  logic [3:0] line_op[max_lines];
  logic line_rst_n[max_lines];
  logic line_rst_ring_n[max_lines];
  logic line_valid[max_lines];
  logic line_sof[max_lines];
  logic [3:0] line_sub[max_lines];
  logic [63:0] line_data[max_lines];
  logic [69:0] line_expected[max_lines];
  logic [71:0] line_arg[max_lines];
  bit accepted[max_lines];
  int line_count = 0;

  // checks
  logic [reset_release:0] reset_history = '0;
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  int reset_age = 0;
  bit timing_on = 1'b0;
  int pairs[$];
  int latency_min = 1000;
  int latency_max = -1;
  int lane_min[2] = '{1000, 1000};
  int lane_max[2] = '{-1, -1};
  int pairs_checked = 0;
  realtime output_change = 0.0;
  int window_failures = 0;
  int timing_failures = 0;
  int status_reads = 0;

  // verdict
  int failures = 0;
  string first_problem = "";
  bit finishing = 1'b0;

  function automatic void fail(input string reason);
    failures++;
    if (first_problem == "")
      first_problem = reason;
    if (failures <= print_limit)
      $display("error: %s", reason);
    if (!finishing && failures >= stop_limit)
      finish_run();
  endfunction

  // called by the timing checks of every cell
  function automatic void timing_violation(input string reason);
    timing_failures++;
    fail($sformatf("timing check: %s", reason));
  endfunction

  function automatic void finish_run();
    finishing = 1'b1;
    $display("FIGURE latency_lines %0d", line_count);
    $display("FIGURE latency_pairs_checked %0d", pairs_checked);
    $display("FIGURE latency_bins_checked %0d", 2 * pairs_checked);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE latency_even_bin_cycles %0d %0d", lane_min[0], lane_max[0]);
    $display("FIGURE latency_odd_bin_cycles %0d %0d", lane_min[1], lane_max[1]);
    $display("FIGURE latency_status_reads %0d", status_reads);
    $display("FIGURE latency_output_window_failures %0d", window_failures);
    $display("FIGURE latency_timing_check_failures %0d", timing_failures);
    if (pairs_checked == 0)
      fail("no pair reached sw_*");
    if (failures == 0)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL: %s (%0d failures)", first_problem, failures);
    $finish;
  endfunction

  // vector file, read whole
  function automatic void read_case();
    int handle;
    string text;
    string word;
    int fields;
    int number;
    logic [3:0] op;
    logic [3:0] resets[2];
    logic [3:0] flags[2];
    logic [3:0] sub;
    logic [63:0] data;
    logic [3:0] expected_flags[2];
    logic [3:0] expected_sub;
    logic [63:0] expected_data;
    logic [71:0] arg;
    handle = $fopen(case_file, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", case_file));
      finish_run();
    end
    number = 0;
    while ($fgets(text, handle) > 0 && (line_limit == 0 || line_count < line_limit)) begin
      number++;
      if ($sscanf(text, "%s", word) != 1 || word[0] == "#")
        continue;
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h", op, resets[0], resets[1], flags[0], flags[1],
                       sub, data, expected_flags[0], expected_flags[1], expected_sub, expected_data, arg);
      if (fields != 12 || op > 2 || resets[0] > 1 || resets[1] > 1 || flags[0] > 1 || flags[1] > 1
          || expected_flags[0] > 1 || expected_flags[1] > 1) begin
        fail($sformatf("%s line %0d is not a vector line", case_file, number));
        finish_run();
      end
      if (line_count == max_lines) begin
        fail($sformatf("%s has more than %0d lines, give +lines", case_file, max_lines));
        finish_run();
      end
      line_op[line_count] = op;
      line_rst_n[line_count] = resets[0][0];
      line_rst_ring_n[line_count] = resets[1][0];
      line_valid[line_count] = flags[0][0];
      line_sof[line_count] = flags[1][0];
      line_sub[line_count] = sub;
      line_data[line_count] = data;
      line_expected[line_count] = {expected_flags[0][0], expected_flags[1][0], expected_sub, expected_data};
      line_arg[line_count] = arg;
      accepted[line_count] = 1'b0;
      line_count++;
    end
    $fclose(handle);
    if (line_count == 0) begin
      fail($sformatf("%s has no vector lines", case_file));
      finish_run();
    end
  endfunction

  // port clock edge of a line, as in the functional bench
  function automatic real edge_ns(input int line);
    return power_up_ns + first_edge_ns + line * period_ns;
  endfunction

  function automatic real first_edge(input real offset_ns, input real period);
    real first;
    first = power_up_ns + offset_ns - period * $floor((power_up_ns + offset_ns) / period);
    return (first < 0.001) ? first + period : first;
  endfunction

  task automatic run_core_clock();
    #(first_edge(first_edge_ns, period_ns));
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

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // ring operations, driven and read as in the functional bench
  event ring_start;
  bit ring_busy = 1'b0;
  logic [3:0] ring_op = 4'd0;
  logic [71:0] ring_arg = 72'd0;
  int ring_line = 0;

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
          if (i < ring_length - 1)
            @(posedge clk_ring);
        end
        status_reads++;
        if (status !== ring_arg)
          fail($sformatf("status read of line %0d: ring_out gave %018h, expected %018h", ring_line, status, ring_arg));
      end
      ring_busy = 1'b0;
    end
  endtask

  task automatic run_ring_ops();
    for (int line = 0; line < line_count; line++) begin
      wait_until(edge_ns(line));
      if (line_op[line] != 4'd0) begin
        if (ring_busy)
          fail($sformatf("ring op of line %0d starts before the one of line %0d ends", line, ring_line));
        else begin
          ring_busy = 1'b1;
          ring_op = line_op[line];
          ring_arg = line_arg[line];
          ring_line = line;
          ->ring_start;
        end
      end
    end
  endtask

  // inputs change at the input budget after the mean clock arrival at the registers
  task automatic drive_inputs();
    for (int line = 0; line < line_count; line++) begin
      wait_until(edge_ns(line) + clock_arrival_ns + input_delay_ns);
      rst_n = line_rst_n[line];
      rst_ring_n = line_rst_ring_n[line];
      ch_valid = line_valid[line];
      ch_sof = line_sof[line];
      ch_sub = line_sub[line];
      ch_data = line_data[line];
    end
    wait_until(edge_ns(line_count) + clock_arrival_ns + input_delay_ns);
    ch_valid = 1'b0;
    ch_sof = 1'b0;
    ch_sub = 4'd0;
    ch_data = 64'd0;
  endtask

  // a lane's word matches the pair taken distance lines earlier
  function automatic bit lane_matches(input int line, input int distance, input int lane, input logic [31:0] word);
    int taken;
    taken = line - distance;
    if (taken < 0 || taken + latency >= line_count || !accepted[taken])
      return 1'b0;
    return line_expected[taken + latency][69] === 1'b1 && line_expected[taken + latency][lane*32+:32] === word;
  endfunction

  function automatic void note_latency(input int cycles);
    if (cycles < latency_min)
      latency_min = cycles;
    if (cycles > latency_max)
      latency_max = cycles;
  endfunction

  function automatic void check_line(input int line);
    logic [69:0] observed;
    logic [69:0] expected;
    logic [2:0] ring_outputs;
    logic [31:0] word;
    string bin;
    bit in_reset;
    bit ring_in_reset;
    int found;
    int oldest;

    observed = {sw_valid, sw_sof, sw_sub, sw_data};
    expected = line_expected[line];

    // a reset driven in one line shows from the next sample on
    in_reset = line > 0 && !line_rst_n[line - 1];
    ring_in_reset = line > 0 && !line_rst_ring_n[line - 1];
    if (in_reset)
      core_reset_seen = 1'b1;
    if (ring_in_reset)
      ring_reset_seen = 1'b1;
    if (core_reset_seen && ring_reset_seen)
      reset_age++;
    timing_on = reset_age > 3;

    // outputs in and after reset
    if (in_reset) begin
      if (observed !== 70'd0)
        fail($sformatf("line %0d: sw_* = %b, not 0 while rst_n is low", line, observed));
    end
    else if (core_reset_seen && $isunknown(observed))
      fail($sformatf("line %0d: sw_* unknown after reset: %b %b %h %h", line, sw_valid, sw_sof, sw_sub, sw_data));
    ring_outputs = {ring_out, sts_lock, sts_alarm};
    if (ring_in_reset) begin
      if (ring_outputs !== 3'b000)
        fail($sformatf("line %0d: ring_out, sts_lock, sts_alarm = %b while rst_ring_n is low", line, ring_outputs));
    end
    else if (ring_reset_seen && $isunknown(ring_outputs))
      fail($sformatf("line %0d: ring outputs unknown after reset: %b", line, ring_outputs));
    if (core_reset_seen && observed !== expected)
      fail($sformatf("line %0d: sw_valid %b sw_sof %b sw_sub %h sw_data %016h, expected %b %b %h %016h", line,
                     sw_valid, sw_sof, sw_sub, sw_data, expected[69], expected[68], expected[67:64],
                     expected[63:0]));

    // pairs taken by the core, which needs rst_n high in the two synchronizer cycles before
    reset_history = {reset_history[reset_release-1:0], line_rst_n[line]};
    if (line_rst_n[line] !== 1'b1)
      pairs.delete();
    else if (line_valid[line] && &reset_history) begin
      pairs.push_back(line);
      accepted[line] = 1'b1;
    end

    // valid, frame start and subchannel of the oldest pair in flight
    while (pairs.size() > 0 && pairs[0] + latency + search < line) begin
      oldest = pairs.pop_front();
      fail($sformatf("pair of line %0d (sub %0d) never reached sw_*", oldest, line_sub[oldest]));
    end
    if (sw_valid !== 1'b1)
      return;
    if (pairs.size() == 0) begin
      fail($sformatf("line %0d: sw_valid with no pair in flight", line));
      return;
    end
    oldest = pairs.pop_front();
    pairs_checked++;
    note_latency(line - oldest);
    if (line - oldest != latency || sw_sof !== line_sof[oldest] || sw_sub !== line_sub[oldest])
      fail($sformatf("line %0d: sw_sof %b sw_sub %0d after %0d cycles, the pair of line %0d had sof %b sub %0d",
                     line, sw_sof, sw_sub, line - oldest, oldest, line_sof[oldest], line_sub[oldest]));

    // each bin is matched to the pair whose corrected word it carries, nearest to the latency first
    for (int lane = 0; lane < 2; lane++) begin
      word = sw_data[lane*32+:32];
      if (lane == 0)
        bin = "even";
      else
        bin = "odd";
      found = -1;
      for (int offset = 0; offset <= search && found < 0; offset++) begin
        if (lane_matches(line, latency - offset, lane, word))
          found = latency - offset;
        else if (offset > 0 && lane_matches(line, latency + offset, lane, word))
          found = latency + offset;
      end
      if (found < 0) begin
        fail($sformatf("line %0d: %s bin %08h matches no pair within %0d cycles of the latency", line, bin, word,
                       search));
        continue;
      end
      note_latency(found);
      if (found < lane_min[lane])
        lane_min[lane] = found;
      if (found > lane_max[lane])
        lane_max[lane] = found;
      if (found != latency)
        fail($sformatf("line %0d: %s bin of the pair of line %0d left after %0d cycles", line, bin, line - found,
                       found));
    end
  endfunction

  // outputs are sampled at the period less the output budget after the mean arrival, and must then hold
  // until the arrival of the next edge plus the hold budget
  always @(sw_valid or sw_sof or sw_sub or sw_data)
    output_change = $realtime;

  task automatic sample_outputs();
    realtime sampled;
    for (int line = 0; line < line_count; line++) begin
      wait_until(edge_ns(line) + clock_arrival_ns + period_ns - output_delay_ns);
      sampled = $realtime;
      check_line(line);
      if (line % 1000 == 0) begin
        $display("progress: line %0d of %0d at %.1f ns", line, line_count, $realtime);
        $fflush();
      end
      wait_until(edge_ns(line + 1) + clock_arrival_ns + output_hold_ns);
      if (timing_on && output_change > sampled && output_change < $realtime) begin
        window_failures++;
        fail($sformatf("line %0d: sw_* changed at %.3f ns, inside the window from %.3f to %.3f ns", line,
                       output_change, sampled, $realtime));
      end
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_file))
      fail("no +case given");
    if (!$value$plusargs("clock_arrival_ns=%f", clock_arrival_ns))
      fail("no +clock_arrival_ns given");
    if (!$value$plusargs("input_delay_ns=%f", input_delay_ns))
      fail("no +input_delay_ns given");
    if (!$value$plusargs("output_delay_ns=%f", output_delay_ns))
      fail("no +output_delay_ns given");
    if (!$value$plusargs("output_hold_ns=%f", output_hold_ns))
      fail("no +output_hold_ns given");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("lines=%d", line_limit));
    if (failures > 0)
      finish_run();
    read_case();
    $display("case %s, %0d lines, period %.3f ns, clock arrival %.4f ns, inputs at %.4f ns, outputs from %.4f to %.4f ns",
             case_file, line_count, period_ns, clock_arrival_ns, clock_arrival_ns + input_delay_ns,
             clock_arrival_ns + period_ns - output_delay_ns, clock_arrival_ns + period_ns + output_hold_ns);

    fork
      run_core_clock();
      run_ring_clock();
      run_ring();
      run_ring_ops();
      drive_inputs();
      begin
        // watchdog, with room for a final status read
        #(edge_ns(line_count + 1000) + 2 * ring_length * ring_period_ns);
        fail($sformatf("watchdog: %s not finished by %0t", case_file, $realtime));
        finish_run();
      end
    join_none

    sample_outputs();
    while (ring_busy)
      @(posedge clk_ring);
    finish_run();
  end

endmodule

// setup and hold windows and pulse widths of one cell's pins against one reference edge, as its model
// declares them, with the limits of the delay file; the simulator ignores the models' own timing checks
module timing_window #(
  parameter int pins = 1,
  parameter logic [pins*32-1:0] setup_rise = '0,
  parameter logic [pins*32-1:0] setup_fall = '0,
  parameter logic [pins*32-1:0] hold_rise = '0,
  parameter logic [pins*32-1:0] hold_fall = '0,
  parameter logic [pins*32-1:0] high_width = '0,
  parameter logic [pins*32-1:0] low_width = '0,
  parameter int reference_high = 0,
  parameter int reference_low = 0,
  parameter logic [pins*192-1:0] pin_names = '0,
  parameter string instance_name = "",
  parameter string reference_name = ""
) (
  input logic reference,
  input logic enable,
  input logic [pins-1:0] data
);

  localparam int depth = 2;
  localparam realtime never = -1.0e9;

  realtime setup_rises[pins];
  realtime setup_falls[pins];
  realtime hold_rises[pins];
  realtime hold_falls[pins];
  realtime high_widths[pins];
  realtime low_widths[pins];
  realtime rise_times[pins*depth];
  realtime fall_times[pins*depth];
  int rise_next[pins];
  int fall_next[pins];
  realtime reference_rise = never;
  realtime reference_fall = never;
  realtime clock_time = never;
  realtime latest_change = never;
  realtime longest_setup = 0.0;
  realtime longest_hold = 0.0;
  bit widths = 1'b0;
  realtime now;
  realtime change;
  logic previous_reference = 1'bx;
  logic [pins-1:0] previous = 'x;

  function automatic void violation(input string what, input int index, input realtime data_time,
                                    input realtime clock);
    latency_tb.timing_violation($sformatf("%s of %s.%0s at %.3f ns against %s at %.3f ns", what, instance_name,
                                          pin_names[index*192+:192], data_time, reference_name, clock));
  endfunction

  initial begin
    for (int i = 0; i < pins; i++) begin
      setup_rises[i] = $signed(setup_rise[i*32+:32]) / 1000.0;
      setup_falls[i] = $signed(setup_fall[i*32+:32]) / 1000.0;
      hold_rises[i] = $signed(hold_rise[i*32+:32]) / 1000.0;
      hold_falls[i] = $signed(hold_fall[i*32+:32]) / 1000.0;
      high_widths[i] = $signed(high_width[i*32+:32]) / 1000.0;
      low_widths[i] = $signed(low_width[i*32+:32]) / 1000.0;
      longest_setup = setup_rises[i] > longest_setup ? setup_rises[i] : longest_setup;
      longest_setup = setup_falls[i] > longest_setup ? setup_falls[i] : longest_setup;
      longest_hold = hold_rises[i] > longest_hold ? hold_rises[i] : longest_hold;
      longest_hold = hold_falls[i] > longest_hold ? hold_falls[i] : longest_hold;
      widths = widths || high_widths[i] > 0.0 || low_widths[i] > 0.0;
      rise_next[i] = 0;
      fall_next[i] = 0;
      for (int k = 0; k < depth; k++) begin
        rise_times[i*depth+k] = never;
        fall_times[i*depth+k] = never;
      end
    end
  end

  // a change inside (edge - setup, edge + hold) violates; changes before the edge are looked at on the edge,
  // and only when one is recent, changes after it when they happen
  always @(reference) begin
    now = $realtime;
    if (reference === 1'b1 && previous_reference === 1'b0) begin
      if (latency_tb.timing_on && now - reference_fall < reference_low / 1000.0)
        violation("low pulse", 0, reference_fall, now);
      reference_rise = now;
      if (enable !== 1'b0) begin
        clock_time = now;
        if (latency_tb.timing_on && latest_change > now - longest_setup)
          for (int i = 0; i < pins; i++)
            for (int k = 0; k < depth; k++) begin
              change = rise_times[i*depth+k];
              if (change <= now && change > now - setup_rises[i] && change < now + hold_rises[i])
                violation("setup of a rise", i, change, now);
              change = fall_times[i*depth+k];
              if (change <= now && change > now - setup_falls[i] && change < now + hold_falls[i])
                violation("setup of a fall", i, change, now);
            end
      end
    end
    else if (reference === 1'b0 && previous_reference === 1'b1) begin
      if (latency_tb.timing_on && now - reference_rise < reference_high / 1000.0)
        violation("high pulse", 0, reference_rise, now);
      reference_fall = now;
    end
    else if (latency_tb.timing_on && $isunknown(reference))
      latency_tb.timing_violation($sformatf("%s.%s unknown at %.3f ns", instance_name, reference_name, now));
    previous_reference = reference;
  end

  always @(data) begin
    now = $realtime;
    latest_change = now;
    for (int i = 0; i < pins; i++) begin
      if (data[i] !== previous[i]) begin
        if (data[i] !== 1'b0) begin
          if (latency_tb.timing_on && now - clock_time < longest_hold && now > clock_time - setup_rises[i]
              && now < clock_time + hold_rises[i])
            violation("hold of a rise", i, now, clock_time);
          if (widths && latency_tb.timing_on && now - fall_times[i*depth+(fall_next[i]+depth-1)%depth] < low_widths[i])
            violation("low pulse", i, fall_times[i*depth+(fall_next[i]+depth-1)%depth], now);
          rise_times[i*depth+rise_next[i]] = now;
          rise_next[i] = (rise_next[i] + 1) % depth;
        end
        if (data[i] !== 1'b1) begin
          if (latency_tb.timing_on && now - clock_time < longest_hold && now > clock_time - setup_falls[i]
              && now < clock_time + hold_falls[i])
            violation("hold of a fall", i, now, clock_time);
          if (widths && latency_tb.timing_on && now - rise_times[i*depth+(rise_next[i]+depth-1)%depth] < high_widths[i])
            violation("high pulse", i, rise_times[i*depth+(rise_next[i]+depth-1)%depth], now);
          fall_times[i*depth+fall_next[i]] = now;
          fall_next[i] = (fall_next[i] + 1) % depth;
        end
      end
    end
    previous = data;
  end

endmodule

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int chains = 8;
  localparam real period_ns = 40.0;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  scr dut (
    .clk(clk),
    .rst_n(1'b1),
    .ch_valid(1'b0),
    .ch_sof(1'b0),
    .ch_sub(4'd0),
    .ch_data(64'd0),
    .sw_valid(),
    .sw_sof(),
    .sw_sub(),
    .sw_data(),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .ring_in(1'b0),
    .ring_update(1'b0),
    .ring_capture(1'b0),
    .ring_out(),
    .sts_lock(),
    .sts_alarm(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  always #(period_ns / 2) clk = ~clk;
  always #(period_ns / 2) clk_ring = ~clk_ring;

  int length [chains];
  int cycles = 0;
  bit sent [chains][$];
  bit seen [chains][$];
  logic [15:0] lfsr [chains];

  initial begin
    int longest = 0;
    int failures = 0;
    int errors;
    int measured;
    int misses;

    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hace1 ^ (16'h1357 * (chain + 1));
    end
    cycles = 2 * longest + 64;

    // a new bit on every chain after each falling edge, the outputs read just before it
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // scan_out must repeat scan_in exactly one chain length later
    for (int chain = 0; chain < chains; chain++) begin
      errors = 0;
      measured = -1;
      for (int index = length[chain]; index < cycles; index++) begin
        if (seen[chain][index] !== sent[chain][index - length[chain]]) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], cycles - length[chain]);
      end else begin
        failures++;
        for (int delay = 1; delay < cycles - 64 && measured < 0; delay++) begin
          misses = 0;
          for (int index = delay; index < cycles; index++) begin
            if (seen[chain][index] !== sent[chain][index - delay]) begin
              misses++;
            end
          end
          if (misses == 0) begin
            measured = delay;
          end
        end
        if (measured < 0) begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, and no delay repeats its input", chain, length[chain],
                   errors, cycles - length[chain]);
        end else begin
          $display("chain %0d: %0d flops, %0d of %0d bits wrong, its input comes out after %0d cycles", chain,
                   length[chain], errors, cycles - length[chain], measured);
        end
      end
    end

    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule

  // pair schedule, counted by the start spacer (1 in the cycle after a start, held at 128)
  logic [7:0] age;
  logic       started;
  assign age = u_input.start_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      started <= 1'b0;
    else if (corr_start)
      started <= 1'b1;
  end

  always_comb begin
    assert (age <= 8'd128);
    if (!started) begin
      assert (!gold.busy && !gate.busy && !gold.reading && gold.read_step == 6'd0);
      assert (!gold.fetch_valid && !gold.capture_valid && !gold.multiply_valid && !gold.accumulate_cross);
      assert (!gold.accumulate_power && gold.last_delay == 4'd0 && !gold.sums_valid);
    end else begin
      assert (age >= 8'd1);
      assert (gold.busy == (age <= 8'd69) || !gold.busy && gate.busy);
      assert (gold.reading == (age <= 8'd64));
      assert (gold.read_step == (age <= 8'd64 ? 6'(age - 8'd1) : 6'd0));
      assert (gold.fetch_valid == (age >= 8'd2 && age <= 8'd65));
      assert (gold.capture_valid == (age >= 8'd3 && age <= 8'd66));
      if (age >= 8'd2 && age <= 8'd65)
        assert (gold.fetch_step == 3'(age - 8'd2));
      if (age >= 8'd3 && age <= 8'd66)
        assert (gold.capture_step == 3'(age - 8'd3));
      assert (gold.multiply_valid == (age >= 8'd4 && age <= 8'd67));
      assert (!(gold.accumulate_cross || gold.accumulate_power) || age >= 8'd5 && age <= 8'd68);
      assert (gold.last_delay == (age >= 8'd65 && age <= 8'd68 ? 4'b0001 << (age - 8'd65) : 4'b0000));
      assert (gold.sums_valid == (age == 8'd69));
      if (age >= 8'd66 && age <= 8'd69)
        assert (gold.fetch_step == 3'd0 && gold.fetch_first);
      if (age >= 8'd67 && age <= 8'd69)
        assert (gold.capture_step == 3'd0 && gold.capture_first);
      if (age >= 8'd68 && age <= 8'd69)
        assert (!gold.multiply_power && !gold.keep_cross && !gold.keep_power);
    end
  end


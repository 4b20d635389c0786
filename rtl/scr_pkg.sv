package scr_pkg;

  // rotator size and latency
  localparam int ROT_ITERATIONS = 12;
  localparam int ROT_GROUPS = 6;
  localparam int LATENCY = ROT_GROUPS + 6;

  // rotator angles in 2^-20 turn, round(atan(2^-i) / (2 pi) * 2^20)
  function automatic int atan_angle(int iteration);
    case (iteration)
      0: return 131072;
      1: return 77376;
      2: return 40884;
      3: return 20753;
      4: return 10417;
      5: return 5213;
      6: return 2607;
      7: return 1304;
      8: return 652;
      9: return 326;
      10: return 163;
      11: return 81;
      12: return 41;
      13: return 20;
      14: return 10;
      default: return 5;
    endcase
  endfunction

  // iterations per rotator stage, larger groups first
  function automatic int group_iterations(int group);
    return ROT_ITERATIONS / ROT_GROUPS + ((group < ROT_ITERATIONS % ROT_GROUPS) ? 1 : 0);
  endfunction

  function automatic int group_first(int group);
    return group * (ROT_ITERATIONS / ROT_GROUPS) + ((group < ROT_ITERATIONS % ROT_GROUPS) ? group : ROT_ITERATIONS % ROT_GROUPS);
  endfunction

  // round(65536 / prod sqrt(1 + 2^-2i)), the same for 12, 13 and 14 iterations
  localparam int GAIN_COMPENSATION = 39797;

  // table formats
  localparam int VALUE_BITS = 16;
  localparam int FRAC_BITS = 7;
  localparam int STORED_BITS = VALUE_BITS + FRAC_BITS;
  localparam int TABLE_ENTRIES = 16;
  localparam int PAIRS = TABLE_ENTRIES - 1;

  // entry 0 and reset values
  localparam int UNIT_GAIN = 16384;
  localparam logic [VALUE_BITS-1:0] ENTRY0_GAIN = VALUE_BITS'(UNIT_GAIN);
  localparam logic [VALUE_BITS-1:0] ENTRY0_PHASE = '0;
  localparam logic [VALUE_BITS-1:0] ENTRY0_SLOPE = '0;
  localparam logic [STORED_BITS-1:0] STORED_UNIT_GAIN = STORED_BITS'(UNIT_GAIN << FRAC_BITS);

  // ring words, control default floor 1 and shift gains 2
  localparam int CONTROL_BITS = 32;
  localparam int STATUS_BITS = 72;
  localparam logic [CONTROL_BITS-1:0] CONTROL_DEFAULT = 32'h0092_0001;

endpackage

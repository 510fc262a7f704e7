package pna_pkg;

  // Sizing, with LINES at 6 or 8
  localparam int LINES = 6;
  localparam int TILES = 4;
  localparam int LANE_LINES = LINES / 2;
  localparam int ALL_LINES = TILES * LINES;
  localparam int CHANNELS = 2 + ALL_LINES;
  localparam int OCTAVES = 15;
  localparam int ENTRY_SLICES = 5;
  localparam int SCAN_CHAINS = 8;

  // Lane 1 runs one cycle behind lane 0 only when each lane fills all four slots. The CIC then
  // finds lane 1's block sums at its ring ends in the cycles after lane 0's. With three lines a
  // lane the idle slot gives the same spacing, and both lanes mix in slots 0 to 2.
  localparam int LANE_LAG = (LANE_LINES == 4) ? 1 : 0;

  // Epoch timing
  localparam int EPOCH_CYCLES = 512;
  localparam int SAMPLES_PER_EPOCH = 128;

  // Formats
  localparam int ADC_BITS = 12;
  localparam int PHASE_BITS = 32;
  localparam int FREQ_BITS = 32;
  localparam int INDEX_BITS = 16;
  localparam int FRACTION_BITS = 12;
  localparam int FIT_BITS = PHASE_BITS + FRACTION_BITS;
  localparam logic [31:0] MARKER_WORD = 32'h8000_0000;

  // FIR taps 0 to 15; taps 16 to 31 mirror them
  function automatic logic signed [15:0] fir_tap(input int unsigned index);
    int unsigned half;
    half = (index < 16) ? index : 31 - index;
    case (half)
      0: fir_tap = 16'sd13;
      1: fir_tap = 16'sd48;
      2: fir_tap = -16'sd17;
      3: fir_tap = -16'sd144;
      4: fir_tap = -16'sd41;
      5: fir_tap = 16'sd291;
      6: fir_tap = 16'sd234;
      7: fir_tap = -16'sd434;
      8: fir_tap = -16'sd647;
      9: fir_tap = 16'sd454;
      10: fir_tap = 16'sd1374;
      11: fir_tap = -16'sd120;
      12: fir_tap = -16'sd2633;
      13: fir_tap = -16'sd1215;
      14: fir_tap = 16'sd5964;
      default: fir_tap = 16'sd13257;
    endcase
  endfunction

endpackage

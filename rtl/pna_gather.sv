// Phase gather: the tiles' transport registers, the phase buffer and the previous epoch's phases.
// Each tile owns a chain of LINES phase words and a chain of LINES previous phases, filled in line
// order, so line k sits at position LINES - 1 - k. The fit shifts each phase into the previous chain
// as it reads it, and the residuals rotate the previous chain to read the raw phases again and shift
// their saturated results into the phase chain. The rounded common words A and B are kept beside the
// chains and go out with the residuals as the stream's frame.
module pna_gather
  import pna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [TILES-1:0]               tile_phase_valid,
  input  logic [TILES-1:0][31:0]         tile_phase_data,
  input  logic [TILES-1:0][3:0]          tile_status,
  output logic [TILES-1:0][3:0]          status,

  input  logic                           read_half,
  input  logic                           previous_shift,
  input  logic                           previous_rotate,
  output logic [1:0][31:0]               read_phase,
  output logic [1:0][31:0]               read_previous,

  input  logic                           residual_write,
  input  logic                           residual_half,
  input  logic [1:0][31:0]               residual_word,

  output logic [CHANNELS-1:0][31:0]      frame_word,

  input  logic [43:0]                    fit_a,
  input  logic [43:0]                    fit_b,
  input  logic [5:0]                     sample_channel,
  output logic [31:0]                    sample_word
);

  logic [TILES-1:0]                      transport_valid;
  logic [TILES-1:0][31:0]                phase_tail;
  logic [TILES-1:0][31:0]                previous_tail;
  logic [1:0][31:0]                      residual_saturated;
  logic [ALL_LINES-1:0][31:0]            phase_word;
  logic [1:0][31:0]                      common_word;

  // The residual rounded to -2^31 is written as -(2^31 - 1)
  for (genvar lane = 0; lane < 2; lane++) begin : g_saturate
    assign residual_saturated[lane] = (residual_word[lane] == MARKER_WORD) ? MARKER_WORD + 32'd1 : residual_word[lane];
  end

  // Transport registers and tile status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= '0;
      status <= '0;
    end else begin
      transport_valid <= tile_phase_valid;
      status <= tile_status;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam logic HALF = 1'(tile / 2);

    logic                    transport_clk;
    logic [31:0]             transport_data;
    logic                    phase_clk;
    logic                    previous_clk;
    logic                    selected;
    logic [LINES-1:0][31:0]  phase_chain;
    logic [LINES-1:0][31:0]  previous_chain;

    assign selected = read_half == HALF;

    pna_clock_gate u_transport_gate (
      .clk(clk),
      .enable(tile_phase_valid[tile]),
      .scan_en(scan_en),
      .gated_clk(transport_clk)
    );

    always_ff @(posedge transport_clk) begin
      transport_data <= tile_phase_data[tile];
    end

    // Phase chain: gathered phases, then the residuals
    pna_clock_gate u_phase_gate (
      .clk(clk),
      .enable(transport_valid[tile] || (previous_shift && selected) || (residual_write && residual_half == HALF)),
      .scan_en(scan_en),
      .gated_clk(phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (transport_valid[tile])
        phase_chain[0] <= transport_data;
      else
        phase_chain[0] <= residual_saturated[tile % 2];
      phase_chain[LINES-1:1] <= phase_chain[LINES-2:0];
    end

    // Previous chain: filled from the phase chain by the fit, rotated by the residuals
    pna_clock_gate u_previous_gate (
      .clk(clk),
      .enable((previous_shift || previous_rotate) && selected),
      .scan_en(scan_en),
      .gated_clk(previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      if (previous_shift)
        previous_chain[0] <= phase_chain[LINES-1];
      else
        previous_chain[0] <= previous_chain[LINES-1];
      previous_chain[LINES-1:1] <= previous_chain[LINES-2:0];
    end

    assign phase_tail[tile] = phase_chain[LINES-1];
    assign previous_tail[tile] = previous_chain[LINES-1];

    for (genvar line = 0; line < LINES; line++) begin : g_line
      assign phase_word[tile * LINES + line] = phase_chain[LINES - 1 - line];
    end
  end

  // Chain read, tiles 0 and 1 or tiles 2 and 3
  assign read_phase[0] = read_half ? phase_tail[2] : phase_tail[0];
  assign read_phase[1] = read_half ? phase_tail[3] : phase_tail[1];
  assign read_previous[0] = read_half ? previous_tail[2] : previous_tail[0];
  assign read_previous[1] = read_half ? previous_tail[3] : previous_tail[1];

  // Common words A = round(a) and B = round(b)
  // We round a and b here while the residuals are formed, when both hold still, and the stream and
  // the octave engine read A and B later in the epoch. In the residual cycles before the first
  // write-back we take the high bits, the rounding bit, the saturation case and which 8-bit groups
  // are all ones. The write-back cycles then add the rounding bit with no carry chain longer than a
  // group, and repeat harmlessly since the rounding bit is cleared.
  localparam logic [31:0] BELOW_MARKER = MARKER_WORD - 32'd1;

  logic common_clk;
  logic common_take;

  assign common_take = previous_rotate && !residual_write;

  pna_clock_gate u_common_gate (
    .clk(clk),
    .enable(previous_rotate || residual_write),
    .scan_en(scan_en),
    .gated_clk(common_clk)
  );

  for (genvar word = 0; word < 2; word++) begin : g_common
    logic [43:0] fit_word;
    logic        round_bit;
    logic        saturate;
    logic [2:0]  group_full;
    logic [3:0]  group_carry;
    logic [31:0] sum;
    logic [31:0] rounded;

    assign fit_word = (word == 0) ? fit_a : fit_b;

    assign group_carry[0] = round_bit;
    for (genvar group = 1; group < 4; group++) begin : g_carry
      assign group_carry[group] = group_carry[group - 1] && group_full[group - 1];
    end

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign sum[8 * group +: 8] = common_word[word][8 * group +: 8] + 8'(group_carry[group]);
    end

    assign rounded = {sum[31:1], sum[0] || saturate};

    always_ff @(posedge common_clk or negedge rst_n) begin
      if (!rst_n) begin
        common_word[word] <= '0;
        round_bit <= 1'b0;
        saturate <= 1'b0;
        group_full <= '0;
      end else if (common_take) begin
        common_word[word] <= fit_word[43:12];
        round_bit <= fit_word[11];
        saturate <= fit_word[43:12] == (fit_word[11] ? BELOW_MARKER : MARKER_WORD);
        for (int group = 0; group < 3; group++)
          group_full[group] <= &fit_word[12 + 8 * group +: 8];
      end else begin
        common_word[word] <= rounded;
        round_bit <= 1'b0;
      end
    end
  end

  assign frame_word = {phase_word, common_word[1], common_word[0]};

  // Octave engine sample port
  always_comb begin
    if (sample_channel == 6'd0)
      sample_word = common_word[0];
    else if (sample_channel == 6'd1)
      sample_word = common_word[1];
    else
      sample_word = phase_word[5'(sample_channel - 6'd2)];
  end

endmodule

// Phase gather: the tiles' transport registers, the phase buffer and the previous epoch's phases.
// Each tile owns a chain of LINES phase words and a chain of LINES previous phases. A tile's
// words arrive in line order and are shifted in, so line k sits at position LINES - 1 - k. The fit
// shifts each phase into the previous chain as it reads it, the residuals rotate the previous
// chain to read the raw phases again and shift their results into the phase chain.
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

  output logic [ALL_LINES-1:0][31:0]     phase_word,

  input  logic [31:0]                    word_a,
  input  logic [31:0]                    word_b,
  input  logic [5:0]                     sample_channel,
  output logic [31:0]                    sample_word
);

  logic [TILES-1:0]                      transport_valid;
  logic [TILES-1:0][31:0]                phase_tail;
  logic [TILES-1:0][31:0]                previous_tail;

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
        phase_chain[0] <= residual_word[tile % 2];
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

  // Octave engine sample port
  always_comb begin
    if (sample_channel == 6'd0)
      sample_word = word_a;
    else if (sample_channel == 6'd1)
      sample_word = word_b;
    else
      sample_word = phase_word[5'(sample_channel - 6'd2)];
  end

endmodule

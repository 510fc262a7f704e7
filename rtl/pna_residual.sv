// Line residuals r_k = phase_k - a - b n_k, two lines a cycle, written back into the phase buffer.
// The product n_k x b[31:0] comes from the fit's multipliers. We fold in the small product of
// n_k and b[43:32], which only reaches bits 43:32, and the rounding half, so each residual is
// rounded once from the full 44-bit value and saturated so that it never equals the marker word.
module pna_residual
  import pna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load,
  input  logic                  half,
  input  logic [1:0][31:0]      read_phase,
  input  logic [1:0][15:0]      read_index,
  input  logic [43:0]           fit_a,
  input  logic [43:0]           fit_b,
  input  logic [1:0][49:0]      product,

  output logic                  write,
  output logic                  write_half,
  output logic [1:0][31:0]      write_word
);

  function automatic logic [31:0] saturate(input logic [31:0] value);
    if (value == MARKER_WORD)
      saturate = MARKER_WORD + 32'd1;
    else
      saturate = value;
  endfunction

  logic                  capture_valid;
  logic                  base_valid;
  logic                  capture_half;
  logic                  base_half;
  logic [1:0][31:0]      capture_phase;
  logic [1:0][11:0]      capture_index;
  logic [1:0][43:0]      base;

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      base_valid <= 1'b0;
      write <= 1'b0;
    end else begin
      capture_valid <= load;
      base_valid <= capture_valid;
      write <= base_valid;
    end
  end

  // Capture with the multiplier operands
  logic capture_clk;

  pna_clock_gate u_capture_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_half <= half;
    capture_phase <= read_phase;
    capture_index[0] <= read_index[0][11:0];
    capture_index[1] <= read_index[1][11:0];
  end

  // Phase less a, the rounding half and the high part of b n_k
  logic base_clk;

  pna_clock_gate u_base_gate (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_base
    logic [11:0] high_product;

    assign high_product = capture_index[lane] * fit_b[43:32];

    always_ff @(posedge base_clk) begin
      base[lane] <= {capture_phase[lane], 12'h800} - fit_a - {high_product, 32'd0};
    end
  end

  always_ff @(posedge base_clk) begin
    base_half <= capture_half;
  end

  // Low part of b n_k, rounding and saturation
  logic result_clk;

  pna_clock_gate u_result_gate (
    .clk(clk),
    .enable(base_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_result
    logic [43:0] residual;

    assign residual = base[lane] - product[lane][43:0];

    always_ff @(posedge result_clk) begin
      write_word[lane] <= saturate(residual[43:12]);
    end
  end

  always_ff @(posedge result_clk) begin
    write_half <= base_half;
  end

endmodule

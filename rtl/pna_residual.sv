// Line residuals r_k = phase_k - a - b n_k, two lines a cycle, written back into the phase buffer.
// The product n_k x b[31:0] comes from the fit's multipliers. We fold in the small product of
// n_k and b[43:32], which only reaches bits 43:32, and the rounding half, so each residual is
// rounded once from the full 44-bit value. The last subtraction takes two cycles, split at bit 24,
// and the gather saturates the word as it writes it back.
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

  logic                  capture_valid;
  logic                  base_valid;
  logic                  part_valid;
  logic                  capture_half;
  logic                  base_half;
  logic                  part_half;
  logic [1:0][31:0]      capture_phase;
  logic [1:0][11:0]      capture_index;
  logic [31:0]           capture_a_high;
  logic [12:0]           capture_low;
  logic [11:0]           capture_b_high;
  logic [1:0][31:0]      base;
  logic [1:0][11:0]      high_product;
  logic [1:0][11:0]      part_low;
  logic [1:0]            part_borrow;
  logic [1:0][19:0]      part_high;

  // Pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      base_valid <= 1'b0;
      part_valid <= 1'b0;
      write <= 1'b0;
    end else begin
      capture_valid <= load;
      base_valid <= capture_valid;
      part_valid <= base_valid;
      write <= part_valid;
    end
  end

  // Capture with the multiplier operands
  // a and b hold still during the residuals. We keep a[43:12] and b[43:32] here, so that the long
  // wires from the fit end at a register, and the low 12 bits of the phase less a with their borrow,
  // which are the same for every line.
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
    capture_a_high <= fit_a[43:12];
    capture_low <= {1'b0, 12'h800} - {1'b0, fit_a[11:0]};
    capture_b_high <= fit_b[43:32];
  end

  // Phase less a, with the high part of b n_k beside it
  logic base_clk;

  pna_clock_gate u_base_gate (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gated_clk(base_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_base
    always_ff @(posedge base_clk) begin
      base[lane] <= capture_phase[lane] - capture_a_high - 32'(capture_low[12]);
      high_product[lane] <= capture_index[lane] * capture_b_high;
    end
  end

  always_ff @(posedge base_clk) begin
    base_half <= capture_half;
  end

  // Both parts of b n_k, bits 23:0 and bits 43:24 apart
  // The product arrives late from the fit, so this stage only forms the low 24 bits with their
  // borrow and the high 20 bits without it, and the next stage takes the borrow off.
  logic part_clk;

  pna_clock_gate u_part_gate (
    .clk(clk),
    .enable(base_valid),
    .scan_en(scan_en),
    .gated_clk(part_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_part
    logic [24:0] low;

    assign low = {1'b0, base[lane][11:0], capture_low[11:0]} - {1'b0, product[lane][23:0]};

    always_ff @(posedge part_clk) begin
      part_low[lane] <= low[23:12];
      part_borrow[lane] <= low[24];
      part_high[lane] <= base[lane][31:12] - product[lane][43:24] - {high_product[lane], 8'd0};
    end
  end

  always_ff @(posedge part_clk) begin
    part_half <= base_half;
  end

  // Residual word
  logic result_clk;

  pna_clock_gate u_result_gate (
    .clk(clk),
    .enable(part_valid),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_result
    always_ff @(posedge result_clk) begin
      write_word[lane] <= {part_high[lane] - 20'(part_borrow[lane]), part_low[lane]};
    end
  end

  always_ff @(posedge result_clk) begin
    write_half <= part_half;
  end

endmodule

// Comb fit on the epoch's phase increments, and the two multipliers that the top shares out.
// From t = 61 we read two lines a cycle, form d_k = phase_k - prev_k and n_k d_k, and sum them into
// dS0 and dS1. The sums are then multiplied by the Q2.30 coefficients in 16-bit chunks, and the
// rounded products are added into a and b at t = 87. The same two 17 x 33 multipliers take the
// loop's operands in t = 102 to 105 and the residual operands (n_k and b) in t = 109 to 124.
module pna_fit
  import pna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           epoch_running,
  input  logic [8:0]                     epoch_time,

  input  logic [31:0]                    c00,
  input  logic [31:0]                    c01,
  input  logic [31:0]                    c10,
  input  logic [31:0]                    c11,
  input  logic [ALL_LINES-1:0][15:0]     line_index,

  output logic                           read_half,
  input  logic [1:0][31:0]               read_phase,
  input  logic [1:0][31:0]               read_previous,
  output logic                           previous_shift,
  output logic [1:0][15:0]               read_index,
  output logic                           residual_load,

  input  logic                           loop_load,
  input  logic [16:0]                    loop_x,
  input  logic [1:0][32:0]               loop_y,
  output logic [1:0][49:0]               product,

  output logic [43:0]                    fit_a,
  output logic [43:0]                    fit_b,
  output logic [31:0]                    word_a,
  output logic [31:0]                    word_b
);

  localparam int PAIRS = ALL_LINES / 2;
  localparam int CHUNKS = 7;
  localparam logic [8:0] T_LINES = 9'd61;
  localparam logic [8:0] T_CHUNKS = 9'd78;
  localparam logic [8:0] T_UPDATE = 9'd87;
  localparam logic [8:0] T_RESIDUALS = 9'd109;
  localparam logic [61:0] ROUND_HALF = 62'd1 << 17;

  function automatic logic [31:0] round_word(input logic [43:0] value);
    logic [43:0] rounded;
    rounded = value + 44'h800;
    if (rounded[43:12] == MARKER_WORD)
      round_word = MARKER_WORD + 32'd1;
    else
      round_word = rounded[43:12];
  endfunction

  function automatic logic [61:0] chunk_term(input logic [49:0] value, input logic [1:0] shift);
    logic [61:0] wide;
    wide = {{12{value[49]}}, value};
    case (shift)
      2'd0: chunk_term = wide;
      2'd1: chunk_term = wide << 16;
      2'd2: chunk_term = wide << 32;
      default: chunk_term = wide << 48;
    endcase
  endfunction

  // Carry-select sum in four blocks, so no carry runs further than 16 bits before a select
  function automatic logic [61:0] add_62(input logic [61:0] left, input logic [61:0] right);
    logic [16:0] block_0;
    logic [16:0] block_1;
    logic [17:0] block_1_carry;
    logic [16:0] block_2;
    logic [17:0] block_2_carry;
    logic [13:0] block_3;
    logic [14:0] block_3_carry;
    logic [16:0] sum_1;
    logic [16:0] sum_2;
    block_0 = {1'b0, left[15:0]} + {1'b0, right[15:0]};
    block_1 = {1'b0, left[31:16]} + {1'b0, right[31:16]};
    block_1_carry = {1'b0, left[31:16], 1'b1} + {1'b0, right[31:16], 1'b1};
    block_2 = {1'b0, left[47:32]} + {1'b0, right[47:32]};
    block_2_carry = {1'b0, left[47:32], 1'b1} + {1'b0, right[47:32], 1'b1};
    block_3 = left[61:48] + right[61:48];
    block_3_carry = {left[61:48], 1'b1} + {right[61:48], 1'b1};
    sum_1 = block_0[16] ? block_1_carry[17:1] : block_1;
    sum_2 = sum_1[16] ? block_2_carry[17:1] : block_2;
    add_62 = {sum_2[16] ? block_3_carry[14:1] : block_3, sum_2[15:0], sum_1[15:0], block_0[15:0]};
  endfunction

  // Three-term sum as a carry-save row and one carry-select add
  function automatic logic [61:0] add_three(input logic [61:0] first, input logic [61:0] second, input logic [61:0] third);
    logic [61:0] partial;
    logic [61:0] carry;
    partial = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    add_three = add_62(partial, carry);
  endfunction

  // Schedule
  // The windows are decoded a cycle early and registered, because they steer the
  // operand muxes. epoch_running stays high once set, so the early decode sees the same value.
  logic [8:0] line_offset;
  logic [8:0] chunk_offset;
  logic [8:0] residual_offset;
  logic       fit_begin;
  logic       line_load;
  logic       chunk_load;
  logic [2:0] chunk;
  logic       update_step;
  logic [3:0] read_step;

  assign line_offset = epoch_time - (T_LINES - 9'd1);
  assign chunk_offset = epoch_time - (T_CHUNKS - 9'd1);
  assign residual_offset = epoch_time - (T_RESIDUALS - 9'd1);
  assign fit_begin = epoch_running && epoch_time == T_LINES;
  assign update_step = epoch_running && epoch_time == T_UPDATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_load <= 1'b0;
      chunk_load <= 1'b0;
      chunk <= '0;
      residual_load <= 1'b0;
      read_step <= '0;
    end else begin
      line_load <= epoch_running && line_offset < 9'(PAIRS);
      chunk_load <= epoch_running && chunk_offset < 9'(CHUNKS);
      chunk <= chunk_offset[2:0];
      residual_load <= epoch_running && residual_offset < 9'(PAIRS);
      read_step <= (epoch_running && residual_offset < 9'(PAIRS)) ? residual_offset[3:0] : line_offset[3:0];
    end
  end

  // Chain read: step s takes line s of tiles 0 and 1, then line s - LINES of tiles 2 and 3
  logic [2:0] read_line;
  logic [4:0] read_base;

  assign read_line = read_half ? 3'(read_step - 4'(LINES)) : read_step[2:0];

  // The half select fans out to every chain read mux, so it comes straight from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_half <= 1'b0;
    else if (epoch_time == T_LINES + 9'(LINES - 1) || epoch_time == T_RESIDUALS + 9'(LINES - 1))
      read_half <= 1'b1;
    else if (epoch_time == T_LINES + 9'(2 * LINES - 1) || epoch_time == T_RESIDUALS + 9'(2 * LINES - 1))
      read_half <= 1'b0;
  end
  assign previous_shift = line_load;
  assign read_base = read_half ? 5'(2 * LINES) : 5'd0;
  assign read_index[0] = line_index[read_base + 5'(read_line)];
  assign read_index[1] = line_index[read_base + 5'(LINES) + 5'(read_line)];

  // Epoch 0 priming
  logic primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      primed <= 1'b0;
    else if (update_step)
      primed <= 1'b1;
  end

  // Coefficient snapshot at the fit start
  logic        coefficient_clk;
  logic [31:0] coefficient00;
  logic [31:0] coefficient01;
  logic [31:0] coefficient10;
  logic [31:0] coefficient11;

  pna_clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(fit_begin),
    .scan_en(scan_en),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient00 <= c00;
    coefficient01 <= c01;
    coefficient10 <= c10;
    coefficient11 <= c11;
  end

  // Chunks of the sums
  logic [36:0] sum0;
  logic [52:0] sum1;
  logic [16:0] chunk_x;
  logic [1:0]  chunk_shift;

  always_comb begin
    case (chunk)
      3'd0: chunk_x = {1'b0, sum0[15:0]};
      3'd1: chunk_x = {1'b0, sum0[31:16]};
      3'd2: chunk_x = {{12{sum0[36]}}, sum0[36:32]};
      3'd3: chunk_x = {1'b0, sum1[15:0]};
      3'd4: chunk_x = {1'b0, sum1[31:16]};
      3'd5: chunk_x = {1'b0, sum1[47:32]};
      default: chunk_x = {{12{sum1[52]}}, sum1[52:48]};
    endcase
  end

  always_comb begin
    case (chunk)
      3'd0: chunk_shift = 2'd0;
      3'd1: chunk_shift = 2'd1;
      3'd2: chunk_shift = 2'd2;
      3'd3: chunk_shift = 2'd0;
      3'd4: chunk_shift = 2'd1;
      3'd5: chunk_shift = 2'd2;
      default: chunk_shift = 2'd3;
    endcase
  end

  // Operand select
  logic [31:0]        increment0;
  logic [31:0]        increment1;
  logic signed [16:0] next_x0;
  logic signed [16:0] next_x1;
  logic signed [32:0] next_y0;
  logic signed [32:0] next_y1;
  logic               operand_load;

  assign increment0 = read_phase[0] - read_previous[0];
  assign increment1 = read_phase[1] - read_previous[1];
  assign operand_load = loop_load || chunk_load || residual_load || line_load;

  always_comb begin
    if (loop_load) begin
      next_x0 = loop_x;
      next_x1 = loop_x;
      next_y0 = loop_y[0];
      next_y1 = loop_y[1];
    end else if (chunk_load) begin
      next_x0 = chunk_x;
      next_x1 = chunk_x;
      next_y0 = (chunk < 3'd3) ? {coefficient00[31], coefficient00} : {coefficient01[31], coefficient01};
      next_y1 = (chunk < 3'd3) ? {coefficient10[31], coefficient10} : {coefficient11[31], coefficient11};
    end else if (residual_load) begin
      next_x0 = {read_index[0][15], read_index[0]};
      next_x1 = {read_index[1][15], read_index[1]};
      next_y0 = {1'b0, fit_b[31:0]};
      next_y1 = {1'b0, fit_b[31:0]};
    end else begin
      next_x0 = {read_index[0][15], read_index[0]};
      next_x1 = {read_index[1][15], read_index[1]};
      next_y0 = primed ? {increment0[31], increment0} : 33'd0;
      next_y1 = primed ? {increment1[31], increment1} : 33'd0;
    end
  end

  // Operand and product registers
  logic               operand_clk;
  logic               product_clk;
  logic signed [16:0] operand_x0;
  logic signed [16:0] operand_x1;
  logic signed [32:0] operand_y0;
  logic signed [32:0] operand_y1;
  logic signed [49:0] product0;
  logic signed [49:0] product1;
  logic               operand_valid;
  logic               line_operand;
  logic               line_product;
  logic               chunk_operand;
  logic               chunk_product;
  logic [1:0]         operand_shift;
  logic [1:0]         product_shift;

  pna_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_x0 <= next_x0;
    operand_x1 <= next_x1;
    operand_y0 <= next_y0;
    operand_y1 <= next_y1;
    operand_shift <= chunk_shift;
  end

  pna_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product0 <= operand_x0 * operand_y0;
    product1 <= operand_x1 * operand_y1;
    product_shift <= operand_shift;
  end

  assign product[0] = product0;
  assign product[1] = product1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      line_operand <= 1'b0;
      line_product <= 1'b0;
      chunk_operand <= 1'b0;
      chunk_product <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      line_operand <= line_load && !loop_load && !chunk_load && !residual_load;
      line_product <= line_operand;
      chunk_operand <= chunk_load && !loop_load;
      chunk_product <= chunk_operand;
    end
  end

  // Sums and coefficient products
  logic        sum_clk;
  logic [61:0] product_a;
  logic [61:0] product_b;

  pna_clock_gate u_sum_gate (
    .clk(clk),
    .enable(fit_begin || line_operand || line_product || chunk_product),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (fit_begin) begin
      sum0 <= '0;
      sum1 <= '0;
      product_a <= ROUND_HALF;
      product_b <= ROUND_HALF;
    end else begin
      if (line_operand)
        sum0 <= 37'(add_three(62'(sum0), 62'(operand_y0), 62'(operand_y1)));
      if (line_product)
        sum1 <= 53'(add_three(62'(sum1), 62'(product0), 62'(product1)));
      if (chunk_product) begin
        product_a <= add_62(product_a, chunk_term(product0, product_shift));
        product_b <= add_62(product_b, chunk_term(product1, product_shift));
      end
    end
  end

  // a, b and their rounded words
  logic result_clk;

  pna_clock_gate u_result_gate (
    .clk(clk),
    .enable(update_step),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_a <= '0;
      fit_b <= '0;
    end else begin
      fit_a <= 44'(add_62(62'(fit_a), 62'(product_a[61:18])));
      fit_b <= 44'(add_62(62'(fit_b), 62'(product_b[61:18])));
    end
  end

  assign word_a = round_word(fit_a);
  assign word_b = round_word(fit_b);

endmodule

// Comb fit on the epoch's phase increments, and the two multipliers that the top shares out.
// From t = 61 we read two lines a cycle and sum d_k = phase_k - prev_k and n_k d_k into dS0 and
// dS1. The sums are multiplied by the Q2.30 coefficients in 16-bit chunks and accumulated onto
// a and b, which load at t = 87. Each multiplier takes two cycles, Booth rows reduced to a
// registered carry-save pair and then one add, and also serves the loop and the residuals.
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
  input  logic [1:0][16:0]               loop_x,
  input  logic [1:0][32:0]               loop_y,
  output logic [1:0][49:0]               product,

  output logic [43:0]                    fit_a,
  output logic [43:0]                    fit_b,
  output logic [31:0]                    word_a,
  output logic [31:0]                    word_b
);

  localparam int PAIRS = ALL_LINES / 2;
  localparam logic [8:0] T_LINES = 9'd61;
  // Chunk loads start once dS0 is complete, at t = 78 with six lines and t = 79 with eight
  localparam logic [8:0] T_CHUNKS = (PAIRS > 12) ? T_LINES + 9'(PAIRS) + 9'd2 : 9'd78;
  localparam logic [8:0] T_TERMS = T_CHUNKS + 9'd3;
  localparam logic [8:0] T_TOP = T_CHUNKS + 9'd8;
  localparam logic [8:0] T_UPDATE = T_CHUNKS + 9'd9;
  localparam logic [8:0] T_LOOP = 9'd102;
  localparam logic [8:0] T_RESIDUALS = 9'd109;

  // Rounded word in two carry-select halves, with the marker test taken on the input so that
  // it does not wait for the carry
  function automatic logic [31:0] round_word(input logic [43:0] value);
    logic [16:0] low;
    logic [16:0] high;
    logic [16:0] high_carry;
    logic [32:0] rounded;
    logic        marker;
    low = {1'b0, value[26:11]} + 17'd1;
    high = value[43:27];
    high_carry = value[43:27] + 17'd1;
    rounded = {low[16] ? high_carry : high, low[15:0]};
    marker = value[43:11] == 33'h0_FFFF_FFFF || value[43:11] == 33'h1_0000_0000;
    round_word = marker ? MARKER_WORD + 32'd1 : rounded[32:1];
  endfunction

  // Radix-4 Booth rows of x * y, reduced to a sum and a carry row (x * y = sum + carry mod 2^50).
  // Each row's sign bit is inverted and the constant below restores it, so no row is sign-extended.
  // The +1 of a negative digit sits in the row that collects the constant.
  function automatic logic [1:0][49:0] booth_partial(input logic [16:0] x, input logic [32:0] y);
    logic [17:0]      digits;
    logic [33:0]      multiple;
    logic [9:0][49:0] rows;
    logic [49:0]      first_sum;
    logic [49:0]      first_carry;
    logic [49:0]      second_sum;
    logic [49:0]      second_carry;
    logic [49:0]      third_sum;
    logic [49:0]      third_carry;
    logic [49:0]      fourth_sum;
    logic [49:0]      fourth_carry;
    logic [49:0]      fifth_sum;
    logic [49:0]      fifth_carry;
    logic [49:0]      sixth_sum;
    logic [49:0]      sixth_carry;
    logic [49:0]      seventh_sum;
    logic [49:0]      seventh_carry;
    logic [49:0]      eighth_sum;
    logic [49:0]      eighth_carry;

    digits = {x, 1'b0};
    multiple = {y[32], y};
    rows[9] = '0;
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  code;
      logic        negative;
      logic        single;
      logic        double;
      logic [33:0] row;
      code = (i == 8) ? {x[16], digits[17:16]} : digits[2*i+2 -: 3];
      negative = code[2] & ~(code[1] & code[0]);
      single = code[1] ^ code[0];
      double = (code == 3'b100) || (code == 3'b011);
      row = ({34{single}} & multiple) | ({34{double}} & {multiple[32:0], 1'b0});
      row = row ^ {34{negative}};
      row[33] = ~row[33];
      rows[i] = 50'(row) << (2 * i);
      rows[9] = rows[9] - (50'd1 << (33 + 2 * i));
      rows[9][2*i] = negative;
    end

    // Three-to-two rows: 10, 7, 5, 4, 3, 2
    first_sum = rows[0] ^ rows[1] ^ rows[2];
    first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    second_sum = rows[3] ^ rows[4] ^ rows[5];
    second_carry = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    third_sum = rows[6] ^ rows[7] ^ rows[8];
    third_carry = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;
    fourth_sum = first_sum ^ first_carry ^ second_sum;
    fourth_carry = ((first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum)) << 1;
    fifth_sum = second_carry ^ third_sum ^ third_carry;
    fifth_carry = ((second_carry & third_sum) | (second_carry & third_carry) | (third_sum & third_carry)) << 1;
    sixth_sum = fourth_sum ^ fourth_carry ^ fifth_sum;
    sixth_carry = ((fourth_sum & fourth_carry) | (fourth_sum & fifth_sum) | (fourth_carry & fifth_sum)) << 1;
    seventh_sum = sixth_sum ^ sixth_carry ^ fifth_carry;
    seventh_carry = ((sixth_sum & sixth_carry) | (sixth_sum & fifth_carry) | (sixth_carry & fifth_carry)) << 1;
    eighth_sum = seventh_sum ^ seventh_carry ^ rows[9];
    eighth_carry = ((seventh_sum & seventh_carry) | (seventh_sum & rows[9]) | (seventh_carry & rows[9])) << 1;
    booth_partial[0] = eighth_sum;
    booth_partial[1] = eighth_carry;
  endfunction

  // Schedule
  // Windows are decoded a cycle early and registered, because they steer the operand muxes.
  // epoch_running stays high once set, so the early decode sees the same value.
  logic [8:0] line_offset;
  logic [8:0] operand_offset;
  logic [8:0] chunk_offset;
  logic [8:0] loop_offset;
  logic [8:0] residual_offset;
  logic [8:0] sum1_offset;
  logic [8:0] term_offset;
  logic       fit_begin;
  logic       update_step;
  logic       line_load;
  logic       increment_load;
  logic       line_operand;
  logic       chunk_load;
  logic       loop_window;
  logic       residual_operand;
  logic [3:0] index_step;
  logic [6:0] chunk_select;
  logic       chunk_second;
  logic       sum1_step;
  logic       term_step;
  logic [2:0] term_shift;
  logic       top_step;

  assign line_offset = epoch_time - (T_LINES - 9'd1);
  assign operand_offset = epoch_time - (T_LINES + 9'd1);
  assign chunk_offset = epoch_time - (T_CHUNKS - 9'd1);
  assign loop_offset = epoch_time - (T_LOOP - 9'd1);
  assign residual_offset = epoch_time - (T_RESIDUALS - 9'd2);
  assign sum1_offset = epoch_time - (T_LINES + 9'd4);
  assign term_offset = epoch_time - (T_TERMS - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_begin <= 1'b0;
      update_step <= 1'b0;
      line_load <= 1'b0;
      increment_load <= 1'b0;
      line_operand <= 1'b0;
      chunk_load <= 1'b0;
      loop_window <= 1'b0;
      residual_operand <= 1'b0;
      residual_load <= 1'b0;
      index_step <= '0;
      chunk_select <= '0;
      chunk_second <= 1'b0;
      sum1_step <= 1'b0;
      term_step <= 1'b0;
      term_shift <= '0;
      top_step <= 1'b0;
    end else begin
      fit_begin <= epoch_running && epoch_time == T_LINES - 9'd1;
      update_step <= epoch_running && epoch_time == T_UPDATE - 9'd1;
      line_load <= epoch_running && line_offset < 9'(PAIRS);
      increment_load <= line_load;
      line_operand <= epoch_running && operand_offset < 9'(PAIRS);
      chunk_load <= epoch_running && chunk_offset < 9'd7;
      loop_window <= loop_offset < 9'd4;
      residual_operand <= epoch_running && residual_offset < 9'(PAIRS);
      residual_load <= residual_operand;
      index_step <= (residual_offset < 9'(PAIRS)) ? residual_offset[3:0] : operand_offset[3:0];
      for (int j = 0; j < 7; j++)
        chunk_select[j] <= epoch_running && chunk_offset == 9'(j);
      chunk_second <= epoch_running && chunk_offset >= 9'd3 && chunk_offset < 9'd7;
      sum1_step <= epoch_running && sum1_offset < 9'(PAIRS);
      term_step <= epoch_running && term_offset < 9'd6;
      term_shift <= {term_offset == 9'd2 || term_offset == 9'd5, term_offset == 9'd1 || term_offset == 9'd4,
                     term_offset == 9'd0 || term_offset == 9'd3};
      top_step <= epoch_running && epoch_time == T_TOP - 9'd1;
    end
  end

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

  // Sum chunks, dS0 in 0 to 2 and dS1 in 3 to 6
  logic [36:0] sum0;
  logic [52:0] sum1;
  logic [16:0] chunk_x;

  assign chunk_x = ({17{chunk_select[0]}} & {1'b0, sum0[15:0]})
                 | ({17{chunk_select[1]}} & {1'b0, sum0[31:16]})
                 | ({17{chunk_select[2]}} & {{12{sum0[36]}}, sum0[36:32]})
                 | ({17{chunk_select[3]}} & {1'b0, sum1[15:0]})
                 | ({17{chunk_select[4]}} & {1'b0, sum1[31:16]})
                 | ({17{chunk_select[5]}} & {1'b0, sum1[47:32]})
                 | ({17{chunk_select[6]}} & {{12{sum1[52]}}, sum1[52:48]});

  // Chain read words, registered with no logic in front, and then their increments. The gather
  // sits beside the tiles, far from the multipliers, so each stage gets a cycle of that distance.
  logic             capture_clk;
  logic             increment_clk;
  logic [1:0][31:0] phase;
  logic [1:0][31:0] previous;
  logic [1:0][31:0] increment;

  pna_clock_gate u_capture_gate (
    .clk(clk),
    .enable(line_load),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    phase <= read_phase;
    previous <= read_previous;
  end

  pna_clock_gate u_increment_gate (
    .clk(clk),
    .enable(increment_load),
    .scan_en(scan_en),
    .gated_clk(increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment[0] <= phase[0] - previous[0];
    increment[1] <= phase[1] - previous[1];
  end

  // Operand select, one-hot from registered windows.
  // Line pair s is read at t = 61 + s and loaded two cycles later, a residual operand pair one
  // cycle before its load.
  logic               operand_load;
  logic               operand_clk;
  logic               stage_clk;
  logic               product_clk;
  logic               operand_valid;
  logic               stage_valid;
  logic [1:0][49:0]   stage_sum;
  logic [1:0][49:0]   stage_carry;
  logic [1:0][31:0]   coefficient;
  logic [1:0][15:0]   index;

  assign operand_load = line_operand || chunk_load || residual_operand || (loop_window && loop_load);
  assign coefficient[0] = chunk_second ? coefficient01 : coefficient00;
  assign coefficient[1] = chunk_second ? coefficient11 : coefficient10;

  // Lane 0 reads tiles 0 and 2, lane 1 tiles 1 and 3
  logic [1:0][PAIRS-1:0][15:0] lane_index;

  for (genvar step = 0; step < PAIRS; step++) begin : g_step
    localparam int LINE = step + ((step < LINES) ? 0 : LINES);

    assign lane_index[0][step] = line_index[LINE];
    assign lane_index[1][step] = line_index[LINE + LINES];
  end

  assign index[0] = lane_index[0][index_step];
  assign index[1] = lane_index[1][index_step];

  pna_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  pna_clock_gate u_stage_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  pna_clock_gate u_product_gate (
    .clk(clk),
    .enable(stage_valid),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [16:0] next_x;
    logic [32:0] next_y;
    logic [16:0] lane_x;
    logic [32:0] lane_y;
    logic [49:0] lane_sum;
    logic [49:0] lane_carry;
    logic [49:0] lane_product;

    assign next_x = ({17{loop_window}} & loop_x[lane])
                  | chunk_x
                  | ({17{!loop_window && !chunk_load}} & {index[lane][15], index[lane]});
    assign next_y = ({33{loop_window}} & loop_y[lane])
                  | ({33{chunk_load}} & {coefficient[lane][31], coefficient[lane]})
                  | ({33{residual_operand}} & {1'b0, fit_b[31:0]})
                  | ({33{line_operand}} & {increment[lane][31], increment[lane]});

    always_ff @(posedge operand_clk) begin
      lane_x <= next_x;
      lane_y <= next_y;
    end

    always_ff @(posedge stage_clk) begin
      {lane_carry, lane_sum} <= booth_partial(lane_x, lane_y);
    end

    always_ff @(posedge product_clk) begin
      lane_product <= lane_sum + lane_carry;
    end

    assign stage_sum[lane] = lane_sum;
    assign stage_carry[lane] = lane_carry;
    assign product[lane] = lane_product;
    assign read_index[lane] = lane_x[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
      stage_valid <= operand_valid;
    end
  end

  // Line sums: dS0 from the increments, dS1 from the products
  logic sum0_clk;
  logic sum1_clk;

  pna_clock_gate u_sum0_gate (
    .clk(clk),
    .enable(fit_begin || (primed && line_operand)),
    .scan_en(scan_en),
    .gated_clk(sum0_clk)
  );

  pna_clock_gate u_sum1_gate (
    .clk(clk),
    .enable(fit_begin || (primed && sum1_step)),
    .scan_en(scan_en),
    .gated_clk(sum1_clk)
  );

  always_ff @(posedge sum0_clk) begin
    if (fit_begin)
      sum0 <= '0;
    else
      sum0 <= sum0 + 37'(signed'(increment[0])) + 37'(signed'(increment[1]));
  end

  always_ff @(posedge sum1_clk) begin
    if (fit_begin)
      sum1 <= '0;
    else
      sum1 <= sum1 + 53'(signed'(product[0])) + 53'(signed'(product[1]));
  end

  // Coefficient products accumulated onto a x 2^18 plus the rounding half, so that the new a is
  // the top 44 bits. The top chunk of dS1 only reaches bits 61:48, which we take from its
  // carry-save rows in the cycle that adds chunk 5.
  logic             total_clk;
  logic [1:0][61:0] total;

  pna_clock_gate u_total_gate (
    .clk(clk),
    .enable(fit_begin || term_step),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_total
    logic [61:0] term;
    logic [13:0] top_sum;
    logic [13:0] top_carry;
    logic [43:0] fit;
    logic [61:0] lane_total;

    assign fit = (lane == 0) ? fit_a : fit_b;
    assign term = ({62{term_shift[0]}} & 62'(signed'(product[lane])))
                | ({62{term_shift[1]}} & {product[lane][45:0], 16'd0})
                | ({62{term_shift[2]}} & {product[lane][29:0], 32'd0});
    assign top_sum = {14{top_step}} & stage_sum[lane][13:0];
    assign top_carry = {14{top_step}} & stage_carry[lane][13:0];

    always_ff @(posedge total_clk) begin
      if (fit_begin)
        lane_total <= {fit, 18'h2_0000};
      else
        lane_total <= lane_total + term + {top_sum, 48'd0} + {top_carry, 48'd0};
    end

    assign total[lane] = lane_total;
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
      word_a <= '0;
      word_b <= '0;
    end else begin
      fit_a <= total[0][61:18];
      fit_b <= total[1][61:18];
      word_a <= round_word(total[0][61:18]);
      word_b <= round_word(total[1][61:18]);
    end
  end

endmodule

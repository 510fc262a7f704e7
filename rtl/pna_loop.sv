// Comb-lock loop: two PI filters, lane 0 steering the offset word from a and lane 1 the spacing
// word from b. At t = 101 an open loop copies the host words and holds a and b, and a closed loop
// takes its error against the held values. Each lane multiplies its error by the two 16-bit halves
// of each gain on its own fit multiplier, and one 32-bit adder takes the integrator, target,
// difference and word steps in turn. Both lanes run side by side, and both words leave at t = 115.
module pna_loop
  import pna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  epoch_running,
  input  logic [8:0]            epoch_time,

  input  logic [43:0]           fit_a,
  input  logic [43:0]           fit_b,
  input  logic                  ctrl_closed,
  input  logic [31:0]           offset_word,
  input  logic [31:0]           spacing_word,
  input  logic [31:0]           kp_offset,
  input  logic [31:0]           ki_offset,
  input  logic [31:0]           kp_spacing,
  input  logic [31:0]           ki_spacing,
  input  logic [31:0]           limit_offset,
  input  logic [31:0]           limit_spacing,

  output logic                  operand_load,
  output logic [1:0][16:0]      operand_x,
  output logic [1:0][32:0]      operand_y,
  input  logic [1:0][49:0]      product,

  output logic                  freq_valid,
  output logic [31:0]           freq_offset,
  output logic [31:0]           freq_spacing,
  output logic                  loop_closed
);

  localparam logic [8:0] T_START = 9'd101;
  localparam logic [8:0] T_OPERANDS = 9'd102;
  localparam logic [8:0] T_SEND = 9'd114;

  // Steps after the operand loads: low half of a gain product, its sum with the high half, and so on
  localparam logic [8:0] T_LOW_I = 9'd105;
  localparam logic [8:0] T_SUM_I = 9'd106;
  localparam logic [8:0] T_INTEG = 9'd107;
  localparam logic [8:0] T_SUM_P = 9'd108;
  localparam logic [8:0] T_TARGET = 9'd109;
  localparam logic [8:0] T_DIFFERENCE = 9'd110;
  localparam logic [8:0] T_BOUNDS = 9'd111;
  localparam logic [8:0] T_WORD = 9'd112;

  function automatic logic [31:0] saturate_error(input logic [43:0] value);
    if (value[43:31] == {13{value[43]}})
      saturate_error = value[31:0];
    else if (value[43])
      saturate_error = 32'h8000_0000;
    else
      saturate_error = 32'h7FFF_FFFF;
  endfunction

  // Schedule, decoded a cycle early and registered, because the flags steer wide muxes
  logic       loop_start;
  logic       send_step;
  logic       operand_window;
  logic [1:0] operand_step;
  logic       low_step;
  logic       sum_step;
  logic       integ_step;
  logic       target_step;
  logic       difference_step;
  logic       bounds_step;
  logic       word_step;
  logic       closed_step;

  assign send_step = epoch_running && epoch_time == T_SEND;
  assign closed_step = epoch_running && loop_closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start <= 1'b0;
      operand_window <= 1'b0;
      operand_step <= '0;
      low_step <= 1'b0;
      sum_step <= 1'b0;
      integ_step <= 1'b0;
      target_step <= 1'b0;
      difference_step <= 1'b0;
      bounds_step <= 1'b0;
      word_step <= 1'b0;
    end else begin
      loop_start <= epoch_running && epoch_time == T_START - 9'd1;
      operand_window <= (epoch_time >= T_OPERANDS - 9'd1) && (epoch_time <= T_OPERANDS + 9'd2);
      operand_step <= 2'(epoch_time - (T_OPERANDS - 9'd1));
      low_step <= epoch_time == T_LOW_I - 9'd1 || epoch_time == T_INTEG - 9'd1;
      sum_step <= epoch_time == T_SUM_I - 9'd1 || epoch_time == T_SUM_P - 9'd1;
      integ_step <= epoch_time == T_INTEG - 9'd1;
      target_step <= epoch_time == T_TARGET - 9'd1;
      difference_step <= epoch_time == T_DIFFERENCE - 9'd1;
      bounds_step <= epoch_time == T_BOUNDS - 9'd1;
      word_step <= epoch_time == T_WORD - 9'd1;
    end
  end

  assign operand_load = closed_step && operand_window;

  // Closed flag as seen at t = 101
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_closed <= 1'b0;
    else if (loop_start)
      loop_closed <= ctrl_closed;
  end

  // Lane inputs
  logic [1:0][43:0] fit_value;
  logic [1:0][31:0] host_word;
  logic [1:0][31:0] gain_p_in;
  logic [1:0][31:0] gain_i_in;
  logic [1:0][31:0] limit_in;
  logic [1:0][31:0] word;

  assign fit_value[0] = fit_a;
  assign fit_value[1] = fit_b;
  assign host_word[0] = offset_word;
  assign host_word[1] = spacing_word;
  assign gain_p_in[0] = kp_offset;
  assign gain_p_in[1] = kp_spacing;
  assign gain_i_in[0] = ki_offset;
  assign gain_i_in[1] = ki_spacing;
  assign limit_in[0] = limit_offset;
  assign limit_in[1] = limit_spacing;

  // Loop start capture
  logic start_clk;

  pna_clock_gate u_start_gate (
    .clk(clk),
    .enable(loop_start),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        step_clk;
    logic        target_clk;
    logic        bounds_clk;
    logic [31:0] gain_p;
    logic [31:0] gain_i;
    logic [31:0] limit;
    logic [43:0] held;
    logic [31:0] integ;
    logic [31:0] lane_word;
    logic [33:0] step;
    logic [31:0] target;
    logic        take_limit;
    logic        take_negative;

    logic [43:0] gain_sum;
    logic [43:0] error_difference;
    logic [31:0] error;
    logic [16:0] gain_half;

    // Gains, limit and the error a - held as seen at t = 101
    always_ff @(posedge start_clk) begin
      gain_p <= gain_p_in[lane];
      gain_i <= gain_i_in[lane];
      limit <= limit_in[lane];
      error_difference <= fit_value[lane] - held;
    end

    assign error = saturate_error(error_difference);

    // Gain halves on this lane's multiplier, against the error in y
    always_comb begin
      case (operand_step)
        2'd0: gain_half = {1'b0, gain_i[15:0]};
        2'd1: gain_half = {gain_i[31], gain_i[31:16]};
        2'd2: gain_half = {1'b0, gain_p[15:0]};
        default: gain_half = {gain_p[31], gain_p[31:16]};
      endcase
    end

    assign operand_x[lane] = gain_half;
    assign operand_y[lane] = {error[31], error};

    // A gain product's high half plus its low half >>> 16 gives (e K) >>> 28 in bits 43:12
    assign gain_sum = product[lane][43:0] + {{10{step[33]}}, step};

    // Low half products, then the gain steps in the same register
    pna_clock_gate u_step_gate (
      .clk(clk),
      .enable(closed_step && (low_step || sum_step)),
      .scan_en(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (low_step)
        step <= product[lane][49:16];
      else
        step <= {2'd0, gain_sum[43:12]};
    end

    // State adder: integ + step_i, integ + step_p, target - word and word + the limited change.
    // The change is chosen by flags from the bound compares, and -limit is ~limit + 1.
    logic [31:0] state_left;
    logic [31:0] state_right;
    logic        state_carry;
    logic [31:0] state_sum;

    always_comb begin
      if (integ_step || target_step)
        state_left = integ;
      else
        state_left = lane_word ^ {32{difference_step}};
      if (integ_step || target_step)
        state_right = step[31:0];
      else if (word_step && (take_limit || take_negative))
        state_right = limit ^ {32{take_negative}};
      else
        state_right = target;
      state_carry = difference_step || (word_step && take_negative);
    end

    assign state_sum = state_left + state_right + 32'(state_carry);

    // Target, then its difference to the word
    pna_clock_gate u_target_gate (
      .clk(clk),
      .enable(closed_step && (target_step || difference_step)),
      .scan_en(scan_en),
      .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk) begin
      target <= state_sum;
    end

    // Bounds: limit is read as signed, and the change is max(-limit, min(limit, difference)).
    // A negative limit puts limit below -limit, and then a difference above limit still ends
    // at -limit.
    logic over;
    logic under;
    logic [32:0] margin;

    assign over = signed'(target) > signed'(limit);
    assign margin = 33'(signed'(target)) + 33'(signed'(limit));
    assign under = margin[32];

    pna_clock_gate u_bounds_gate (
      .clk(clk),
      .enable(closed_step && bounds_step),
      .scan_en(scan_en),
      .gated_clk(bounds_clk)
    );

    always_ff @(posedge bounds_clk) begin
      take_limit <= over && !limit[31];
      take_negative <= (over || under) && !(over && !limit[31]);
    end

    // Word, integrator and held value. The open-loop load is in each gate's enable, so no
    // register needs a hold path.
    logic open_start;
    logic held_clk;
    logic integ_clk;
    logic word_clk;

    assign open_start = loop_start && !ctrl_closed;

    pna_clock_gate u_held_gate (
      .clk(clk),
      .enable(open_start),
      .scan_en(scan_en),
      .gated_clk(held_clk)
    );

    pna_clock_gate u_integ_gate (
      .clk(clk),
      .enable(open_start || (closed_step && integ_step)),
      .scan_en(scan_en),
      .gated_clk(integ_clk)
    );

    pna_clock_gate u_word_gate (
      .clk(clk),
      .enable(open_start || (closed_step && word_step)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n)
        held <= '0;
      else
        held <= fit_value[lane];
    end

    always_ff @(posedge integ_clk or negedge rst_n) begin
      if (!rst_n)
        integ <= '0;
      else if (loop_start)
        integ <= host_word[lane];
      else
        integ <= state_sum;
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        lane_word <= '0;
      else if (loop_start)
        lane_word <= host_word[lane];
      else
        lane_word <= state_sum;
    end

    assign word[lane] = lane_word;
  end

  // Words to the tiles
  logic send_clk;

  pna_clock_gate u_send_gate (
    .clk(clk),
    .enable(send_step),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_offset <= '0;
      freq_spacing <= '0;
    end else begin
      freq_offset <= word[0];
      freq_spacing <= word[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      freq_valid <= 1'b0;
    else
      freq_valid <= send_step;
  end

endmodule

// Comb-lock loop: two PI filters, lane 0 steering the offset word from a and lane 1 the spacing
// word from b. At t = 101 an open loop copies the host words and holds a and b, and a closed loop
// takes its error against the held values. The gain products go through the fit's multipliers in
// two 16-bit halves of the error. Lane 1 runs two cycles behind lane 0, so the two lanes share
// one set of adders, and both words leave at t = 115.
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
  output logic [16:0]           operand_x,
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

  function automatic logic [31:0] saturate_error(input logic [43:0] value);
    if (value[43:31] == {13{value[43]}})
      saturate_error = value[31:0];
    else if (value[43])
      saturate_error = 32'h8000_0000;
    else
      saturate_error = 32'h7FFF_FFFF;
  endfunction

  // Limit is read as a signed value, and the bounds are applied as max(-limit, min(limit, change)).
  // Both compares work on the change itself. A negative limit puts upper below lower, and
  // then a change above upper still ends at lower.
  function automatic logic [31:0] clamp_change(input logic [31:0] change, input logic [32:0] upper, input logic [32:0] lower);
    logic signed [32:0] value;
    logic               over;
    logic               under;
    value = {change[31], change};
    over = value > signed'(upper);
    under = value < signed'(lower);
    if (over && !upper[32])
      clamp_change = upper[31:0];
    else if (over || under)
      clamp_change = lower[31:0];
    else
      clamp_change = change;
  endfunction

  // Carry-select sums, so no carry runs through more than 16 bits before a select
  function automatic logic [31:0] add_32(input logic [31:0] left, input logic [31:0] right, input logic carry);
    logic [17:0] low;
    logic [16:0] high_carry;
    logic [15:0] high;
    low = {1'b0, left[15:0], 1'b1} + {1'b0, right[15:0], carry};
    high_carry = {left[31:16], 1'b1} + {right[31:16], 1'b1};
    high = left[31:16] + right[31:16];
    add_32 = {low[17] ? high_carry[16:1] : high, low[16:1]};
  endfunction

  function automatic logic [43:0] add_44(input logic [43:0] left, input logic [43:0] right, input logic carry);
    logic [16:0] low;
    logic [15:0] middle;
    logic [16:0] middle_carry;
    logic [13:0] high;
    logic [14:0] high_carry;
    logic [15:0] middle_sum;
    low = {1'b0, left[14:0], 1'b1} + {1'b0, right[14:0], carry};
    middle = {1'b0, left[29:15]} + {1'b0, right[29:15]};
    middle_carry = {1'b0, left[29:15], 1'b1} + {1'b0, right[29:15], 1'b1};
    high = left[43:30] + right[43:30];
    high_carry = {left[43:30], 1'b1} + {right[43:30], 1'b1};
    middle_sum = low[16] ? middle_carry[16:1] : middle;
    add_44 = {middle_sum[15] ? high_carry[14:1] : high, middle_sum[14:0], low[15:1]};
  endfunction

  // Steps of lane 0; lane 1 takes each step two cycles later
  localparam logic [8:0] T_LOW = 9'd104;
  localparam logic [8:0] T_SUM = 9'd105;
  localparam logic [8:0] T_INTEG = 9'd106;
  localparam logic [8:0] T_TARGET = 9'd107;
  localparam logic [8:0] T_DIFFERENCE = 9'd108;
  localparam logic [8:0] T_CHANGE = 9'd109;
  localparam logic [8:0] T_WORD = 9'd110;

  logic       loop_start;
  logic       send_step;
  logic       closed_step;
  logic       operand_window;
  logic [1:0] operand_offset;
  logic       operand_lane;
  logic       error_load;
  logic       error_lane;
  logic [1:0] low_lane;
  logic [1:0] sum_lane;
  logic [1:0] integ_lane;
  logic [1:0] target_lane;
  logic [1:0] difference_lane;
  logic [1:0] change_lane;
  logic [1:0] word_lane;

  assign send_step = epoch_running && epoch_time == T_SEND;
  assign closed_step = epoch_running && loop_closed;

  // Step flags are decoded a cycle early and registered, because they steer wide muxes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_start <= 1'b0;
      operand_window <= 1'b0;
      operand_offset <= '0;
      error_load <= 1'b0;
      error_lane <= 1'b0;
      low_lane <= '0;
      sum_lane <= '0;
      integ_lane <= '0;
      target_lane <= '0;
      difference_lane <= '0;
      change_lane <= '0;
      word_lane <= '0;
    end else begin
      loop_start <= epoch_running && epoch_time == T_START - 9'd1;
      operand_window <= (epoch_time >= T_OPERANDS - 9'd1) && (epoch_time <= T_OPERANDS + 9'd2);
      operand_offset <= 2'(epoch_time - (T_OPERANDS - 9'd1));
      error_load <= (epoch_time == T_START - 9'd1) || (epoch_time == T_OPERANDS);
      error_lane <= epoch_time == T_OPERANDS;
      low_lane <= {epoch_time == T_LOW + 9'd1, epoch_time == T_LOW - 9'd1};
      sum_lane <= {epoch_time == T_SUM + 9'd1, epoch_time == T_SUM - 9'd1};
      integ_lane <= {epoch_time == T_INTEG + 9'd1, epoch_time == T_INTEG - 9'd1};
      target_lane <= {epoch_time == T_TARGET + 9'd1, epoch_time == T_TARGET - 9'd1};
      difference_lane <= {epoch_time == T_DIFFERENCE + 9'd1, epoch_time == T_DIFFERENCE - 9'd1};
      change_lane <= {epoch_time == T_CHANGE + 9'd1, epoch_time == T_CHANGE - 9'd1};
      word_lane <= {epoch_time == T_WORD + 9'd1, epoch_time == T_WORD - 9'd1};
    end
  end

  assign operand_load = closed_step && operand_window;
  assign operand_lane = operand_offset[1];

  // Closed flag as seen at t = 101
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loop_closed <= 1'b0;
    else if (loop_start)
      loop_closed <= ctrl_closed;
  end

  // Lane inputs
  logic [1:0][43:0]      fit_value;
  logic [1:0][31:0]      host_word;
  logic [1:0][31:0]      gain_p_in;
  logic [1:0][31:0]      gain_i_in;
  logic [1:0][31:0]      limit_in;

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

  // Gains and limits as seen at t = 101
  logic             start_clk;
  logic [1:0][31:0] gain_p;
  logic [1:0][31:0] gain_i;
  logic [1:0][32:0] upper;
  logic [1:0][32:0] lower;

  pna_clock_gate u_start_gate (
    .clk(clk),
    .enable(loop_start),
    .scan_en(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    gain_p <= gain_p_in;
    gain_i <= gain_i_in;
    for (int lane = 0; lane < 2; lane++) begin
      upper[lane] <= {limit_in[lane][31], limit_in[lane]};
      lower[lane] <= -{limit_in[lane][31], limit_in[lane]};
    end
  end

  // Lane state
  logic [1:0][31:0] word;
  logic [1:0][31:0] integ;
  logic [1:0][43:0] held;
  logic [1:0][33:0] step_i;
  logic [1:0][33:0] step_p;
  logic [1:0][31:0] target;

  // Shared adders, each serving the lane whose step it is
  logic        sum_select;
  logic        integ_select;
  logic        target_select;
  logic        difference_select;
  logic        change_select;
  logic        word_select;
  logic [43:0] error_difference;
  logic [31:0] error;
  logic [43:0] sum_i;
  logic [43:0] sum_p;
  logic [31:0] integ_next;
  logic [31:0] target_next;
  logic [31:0] difference_next;
  logic [31:0] change_next;
  logic [31:0] word_next;

  assign sum_select = sum_lane[1];
  assign integ_select = integ_lane[1];
  assign target_select = target_lane[1];
  assign difference_select = difference_lane[1];
  assign change_select = change_lane[1];
  assign word_select = word_lane[1];

  // Error against the held value, taken at t = 101 for lane 0 and t = 103 for lane 1.
  // Both values are steady then while the loop is closed.
  logic error_clk;

  pna_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_load),
    .scan_en(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk)
    error_difference <= add_44(fit_value[error_lane], ~held[error_lane], 1'b1);

  assign error = saturate_error(error_difference);

  // (e K) >>> 28 from the high half product and the low half product >>> 16
  assign sum_i = add_44(product[0][43:0], {{10{step_i[sum_select][33]}}, step_i[sum_select]}, 1'b0);
  assign sum_p = add_44(product[1][43:0], {{10{step_p[sum_select][33]}}, step_p[sum_select]}, 1'b0);
  assign integ_next = add_32(integ[integ_select], step_i[integ_select][31:0], 1'b0);
  assign target_next = add_32(integ[target_select], step_p[target_select][31:0], 1'b0);
  assign difference_next = add_32(target[difference_select], ~word[difference_select], 1'b1);
  assign change_next = clamp_change(target[change_select], upper[change_select], lower[change_select]);
  assign word_next = add_32(word[word_select], target[word_select], 1'b0);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        step_clk;
    logic        target_clk;
    logic        state_clk;
    logic [33:0] lane_step_i;
    logic [33:0] lane_step_p;
    logic [31:0] lane_target;
    logic [31:0] lane_word;
    logic [31:0] lane_integ;
    logic [43:0] lane_held;

    // Low half products, then the gain steps in the same registers
    pna_clock_gate u_step_gate (
      .clk(clk),
      .enable(closed_step && (low_lane[lane] || sum_lane[lane])),
      .scan_en(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (low_lane[lane]) begin
        lane_step_i <= product[0][49:16];
        lane_step_p <= product[1][49:16];
      end else begin
        lane_step_i <= {2'd0, sum_i[43:12]};
        lane_step_p <= {2'd0, sum_p[43:12]};
      end
    end

    // Target, its difference to the word and the limited change in one register
    pna_clock_gate u_target_gate (
      .clk(clk),
      .enable(closed_step && (target_lane[lane] || difference_lane[lane] || change_lane[lane])),
      .scan_en(scan_en),
      .gated_clk(target_clk)
    );

    always_ff @(posedge target_clk) begin
      if (target_lane[lane])
        lane_target <= target_next;
      else if (difference_lane[lane])
        lane_target <= difference_next;
      else
        lane_target <= change_next;
    end

    // Word, integrator and held value
    pna_clock_gate u_state_gate (
      .clk(clk),
      .enable(loop_start || (closed_step && (integ_lane[lane] || word_lane[lane]))),
      .scan_en(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_word <= '0;
        lane_integ <= '0;
        lane_held <= '0;
      end else if (loop_start) begin
        if (!ctrl_closed) begin
          lane_word <= host_word[lane];
          lane_integ <= host_word[lane];
          lane_held <= fit_value[lane];
        end
      end else if (integ_lane[lane]) begin
        lane_integ <= integ_next;
      end else begin
        lane_word <= word_next;
      end
    end

    assign step_i[lane] = lane_step_i;
    assign step_p[lane] = lane_step_p;
    assign target[lane] = lane_target;
    assign word[lane] = lane_word;
    assign integ[lane] = lane_integ;
    assign held[lane] = lane_held;
  end

  // Multiplier operands: error halves against Ki (multiplier 0) and Kp (multiplier 1)
  assign operand_x = operand_offset[0] ? {error[31], error[31:16]} : {1'b0, error[15:0]};
  assign operand_y[0] = {gain_i[operand_lane][31], gain_i[operand_lane]};
  assign operand_y[1] = {gain_p[operand_lane][31], gain_p[operand_lane]};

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

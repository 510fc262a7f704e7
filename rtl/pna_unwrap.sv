// Per-line phase unwrap and the tile's phase output.
// The previous wrapped phase and the unwrapped phase of every line sit in two chains
// that rotate once per line, first when the CORDIC delivers the epoch's angles and
// again when the phases go out at the east port, so no line select is needed.
module pna_unwrap
  import pna_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  cycle,
  input  logic        first_epoch,
  input  logic        in_valid,
  input  logic [23:0] in_angle,
  output logic        step_large,
  output logic        phase_valid,
  output logic [2:0]  phase_line,
  output logic [31:0] phase_data
);

  localparam logic [8:0] SEND_FIRST = 9'd45;
  localparam logic [8:0] SEND_LAST = SEND_FIRST + 9'(LINES - 1);

  // Step from the previous wrapped phase
  logic [15:0]        wrapped;
  logic signed [15:0] step;
  logic [15:0]        previous [LINES];
  logic               previous_clk;

  assign wrapped = in_angle[23:8] + 16'(in_angle[7]);
  assign step = wrapped - previous[0];
  assign step_large = in_valid && ((step > 16'sd16384) || (step < -16'sd16384));

  pna_clock_gate u_previous_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++)
        previous[line] <= '0;
    end else begin
      for (int line = 0; line < LINES - 1; line++)
        previous[line] <= previous[line + 1];
      previous[LINES - 1] <= wrapped;
    end
  end

  logic signed [15:0] delta;
  logic               delta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta <= '0;
      delta_valid <= 1'b0;
    end else begin
      delta <= step;
      delta_valid <= in_valid;
    end
  end

  // Unwrapped phase
  logic        send;
  logic [31:0] unwrapped [LINES];
  logic [31:0] increment;
  logic        unwrapped_clk;

  assign send = !first_epoch && (cycle >= SEND_FIRST) && (cycle <= SEND_LAST);
  assign increment = delta_valid ? 32'(delta) : 32'd0;

  pna_clock_gate u_unwrapped_gate (
    .clk(clk),
    .enable(delta_valid || send),
    .scan_en(scan_en),
    .gated_clk(unwrapped_clk)
  );

  always_ff @(posedge unwrapped_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++)
        unwrapped[line] <= '0;
    end else begin
      for (int line = 0; line < LINES - 1; line++)
        unwrapped[line] <= unwrapped[line + 1];
      unwrapped[LINES - 1] <= unwrapped[0] + increment;
    end
  end

  // East port
  logic send_clk;

  pna_clock_gate u_send_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n)
      phase_data <= '0;
    else
      phase_data <= unwrapped[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_line <= '0;
    end else begin
      phase_valid <= send;
      phase_line <= 3'(cycle - SEND_FIRST);
    end
  end

endmodule

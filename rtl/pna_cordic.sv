// Vectoring CORDIC that turns each line's FIR output into an angle in turns x 2^24.
// The input is folded onto the right half-plane by a half-turn rotation. Eight stages
// of one iteration each form a ring, and every line goes round it twice, with
// iterations 0 to 7 on the first pass and 8 to 15 on the second. The ring takes one
// line per cycle in bursts of up to eight lines, which is what the FIR delivers.
module pna_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  output logic        out_valid,
  output logic [23:0] out_angle
);

  localparam int STAGES = 8;

  function automatic logic [23:0] arctangent(input int unsigned iteration);
    case (iteration)
      0: arctangent = 24'd2097152;
      1: arctangent = 24'd1238021;
      2: arctangent = 24'd654136;
      3: arctangent = 24'd332050;
      4: arctangent = 24'd166669;
      5: arctangent = 24'd83416;
      6: arctangent = 24'd41718;
      7: arctangent = 24'd20860;
      8: arctangent = 24'd10430;
      9: arctangent = 24'd5215;
      10: arctangent = 24'd2608;
      11: arctangent = 24'd1304;
      12: arctangent = 24'd652;
      13: arctangent = 24'd326;
      14: arctangent = 24'd163;
      default: arctangent = 24'd81;
    endcase
  endfunction

  logic               valid [STAGES];
  logic               second [STAGES];
  logic signed [26:0] x [STAGES];
  logic signed [26:0] y [STAGES];
  logic [23:0]        z [STAGES];
  logic signed [26:0] x_next [STAGES];
  logic signed [26:0] y_next [STAGES];
  logic [23:0]        z_next [STAGES];
  logic signed [26:0] y_load [STAGES];
  logic               second_load [STAGES];
  logic               wrap;
  logic               busy;
  logic               data_clk;

  // Pass control
  assign wrap = valid[STAGES - 1] && !second[STAGES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++)
        valid[stage] <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid[0] <= in_valid || wrap;
      for (int stage = 1; stage < STAGES; stage++)
        valid[stage] <= valid[stage - 1];
      out_valid <= valid[STAGES - 1] && second[STAGES - 1];
    end
  end

  // The pass flags and y are kept like their copies below, because synthesis
  // would otherwise fold the copies back into them
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++)
        second[stage] <= 1'b0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++)
        second[stage] <= second_load[stage];
    end
  end

  always_comb begin
    second_load[0] = !in_valid;
    for (int stage = 1; stage < STAGES; stage++)
      second_load[stage] = second[stage - 1];
  end

  always_comb begin
    busy = in_valid;
    for (int stage = 0; stage < STAGES; stage++)
      busy = busy || valid[stage];
  end

  pna_clock_gate u_data_gate (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  // Iterations
  // Each add or subtract is one adder with its operand inverted and a carry in,
  // and the angle step is a signed constant. The sign of y and the pass flag
  // steer all three words, so x, y and z each get their own copies of them,
  // loaded with y and with the pass flag and kept apart so that synthesis
  // does not merge them.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic               negative_x;
    logic               negative_y;
    logic               negative_z;
    logic               second_x;
    logic               second_y;
    logic               second_z;
    logic signed [26:0] x_shifted;
    logic signed [26:0] y_shifted;
    logic [23:0]        angle;

    (* keep *) always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        negative_x <= 1'b0;
      else
        negative_x <= y_load[stage][26];
    end

    (* keep *) always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        negative_y <= 1'b0;
      else
        negative_y <= y_load[stage][26];
    end

    (* keep *) always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        negative_z <= 1'b0;
      else
        negative_z <= y_load[stage][26];
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_x <= 1'b0;
      else
        second_x <= second_load[stage];
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_y <= 1'b0;
      else
        second_y <= second_load[stage];
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        second_z <= 1'b0;
      else
        second_z <= second_load[stage];
    end

    assign x_shifted = second_y ? (x[stage] >>> (stage + STAGES)) : (x[stage] >>> stage);
    assign y_shifted = second_x ? (y[stage] >>> (stage + STAGES)) : (y[stage] >>> stage);

    always_comb begin
      case ({second_z, negative_z})
        2'b00: angle = arctangent(stage);
        2'b01: angle = -arctangent(stage);
        2'b10: angle = arctangent(stage + STAGES);
        default: angle = -arctangent(stage + STAGES);
      endcase
    end

    assign x_next[stage] = x[stage] + (y_shifted ^ {27{negative_x}}) + 27'(negative_x);
    assign y_next[stage] = y[stage] + (x_shifted ^ {27{!negative_y}}) + 27'(!negative_y);
    assign z_next[stage] = z[stage] + angle;
  end

  // Half-turn fold and ring
  logic signed [26:0] start_i;
  logic signed [26:0] start_q;

  assign start_i = 27'(signed'(in_i));
  assign start_q = 27'(signed'(in_q));

  always_comb begin
    if (!in_valid)
      y_load[0] = y_next[STAGES - 1];
    else if (start_i < 0)
      y_load[0] = -start_q;
    else
      y_load[0] = start_q;
    for (int stage = 1; stage < STAGES; stage++)
      y_load[stage] = y_next[stage - 1];
  end

  (* keep *) always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++)
        y[stage] <= '0;
    end else begin
      for (int stage = 0; stage < STAGES; stage++)
        y[stage] <= y_load[stage];
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        x[stage] <= '0;
        z[stage] <= '0;
      end
      out_angle <= '0;
    end else begin
      if (!in_valid) begin
        x[0] <= x_next[STAGES - 1];
        z[0] <= z_next[STAGES - 1];
      end else if (start_i < 0) begin
        x[0] <= -start_i;
        z[0] <= 24'h800000;
      end else begin
        x[0] <= start_i;
        z[0] <= '0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        x[stage] <= x_next[stage - 1];
        z[stage] <= z_next[stage - 1];
      end
      out_angle <= z_next[STAGES - 1];
    end
  end

endmodule

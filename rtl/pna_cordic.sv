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
  logic               wrap;
  logic               busy;
  logic               data_clk;

  // Pass control
  assign wrap = valid[STAGES - 1] && !second[STAGES - 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        valid[stage] <= 1'b0;
        second[stage] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      valid[0] <= in_valid || wrap;
      second[0] <= !in_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        valid[stage] <= valid[stage - 1];
        second[stage] <= second[stage - 1];
      end
      out_valid <= valid[STAGES - 1] && second[STAGES - 1];
    end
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
  // and the angle step is a signed constant.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic               negative;
    logic signed [26:0] x_shifted;
    logic signed [26:0] y_shifted;
    logic [23:0]        angle;

    assign negative = y[stage][26];
    assign x_shifted = second[stage] ? (x[stage] >>> (stage + STAGES)) : (x[stage] >>> stage);
    assign y_shifted = second[stage] ? (y[stage] >>> (stage + STAGES)) : (y[stage] >>> stage);

    always_comb begin
      case ({second[stage], negative})
        2'b00: angle = arctangent(stage);
        2'b01: angle = -arctangent(stage);
        2'b10: angle = arctangent(stage + STAGES);
        default: angle = -arctangent(stage + STAGES);
      endcase
    end

    assign x_next[stage] = x[stage] + (y_shifted ^ {27{negative}}) + 27'(negative);
    assign y_next[stage] = y[stage] + (x_shifted ^ {27{!negative}}) + 27'(!negative);
    assign z_next[stage] = z[stage] + angle;
  end

  // Half-turn fold and ring
  logic signed [26:0] start_i;
  logic signed [26:0] start_q;

  assign start_i = 27'(signed'(in_i));
  assign start_q = 27'(signed'(in_q));

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        x[stage] <= '0;
        y[stage] <= '0;
        z[stage] <= '0;
      end
      out_angle <= '0;
    end else begin
      if (!in_valid) begin
        x[0] <= x_next[STAGES - 1];
        y[0] <= y_next[STAGES - 1];
        z[0] <= z_next[STAGES - 1];
      end else if (start_i < 0) begin
        x[0] <= -start_i;
        y[0] <= -start_q;
        z[0] <= 24'h800000;
      end else begin
        x[0] <= start_i;
        y[0] <= start_q;
        z[0] <= '0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        x[stage] <= x_next[stage - 1];
        y[stage] <= y_next[stage - 1];
        z[stage] <= z_next[stage - 1];
      end
      out_angle <= z_next[STAGES - 1];
    end
  end

endmodule

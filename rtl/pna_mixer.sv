// Two mixer lanes, I = x cos and Q = x (-sin), one line per lane and cycle
module pna_mixer
  import pna_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slot,
  input  logic [11:0]      sample,
  input  logic [1:0][11:0] cosine,
  input  logic [1:0][11:0] sine_negated,
  output logic [1:0][23:0] mix_i,
  output logic [1:0][23:0] mix_q
);

  // The held sample can change from slot 1 on, so a copy taken in slot 0
  // serves the rest of the group. When lane 1 runs a cycle behind lane 0 it
  // mixes its last line in the next group's slot 0, still from the copy.
  logic signed [11:0] sample_copy;
  logic signed [11:0] operand [2];
  logic               first_slot;

  // Slot 0 flag from a register, because it steers every multiplier operand.
  // The cycle count resets to slot 0, and so does the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_slot <= 1'b1;
    else
      first_slot <= slot == 2'd3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_copy <= '0;
    else if (first_slot)
      sample_copy <= sample;
  end

  assign operand[0] = first_slot ? signed'(sample) : sample_copy;
  assign operand[1] = (LANE_LAG == 0) ? operand[0] : sample_copy;

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        mix_i[lane] <= 24'(operand[lane]) * 24'(signed'(cosine[lane]));
        mix_q[lane] <= 24'(operand[lane]) * 24'(signed'(sine_negated[lane]));
      end
    end
  end

endmodule

// Two mixer lanes, I = x cos and Q = x (-sin), one line per lane and cycle
module pna_mixer
  import pna_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       slot,
  input  logic [11:0]      sample_next,
  input  logic [1:0][17:0] cosine_digits,
  input  logic [1:0][17:0] sine_negated_digits,
  output logic [1:0][23:0] mix_i,
  output logic [1:0][23:0] mix_q
);

  // Carry-save step: three words in, their sum and carry words out
  function automatic logic [47:0] compress(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    logic [23:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    compress = {first ^ second ^ third, carry[22:0], 1'b0};
  endfunction

  // Product of the sample and a value given as six Booth digits, each
  // {negative, two, one}. A negative row is the inverted multiple plus one at
  // its lowest bit. The rows' sign extension is replaced by an inverted sign
  // bit and one constant, and the seven words are reduced in four
  // carry-save steps before the only carry chain.
  function automatic logic [23:0] booth_product(input logic [11:0] sample, input logic [17:0] digits);
    logic [13:0] row;
    logic [23:0] term [7];
    logic [47:0] reduction [5];
    term[6] = '0;
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] code;
      code = digits[3 * digit +: 3];
      row = (({14{code[0]}} & 14'(signed'(sample))) | ({14{code[1]}} & {sample[11], sample, 1'b0})) ^ {14{code[2]}};
      term[digit] = 24'({~row[13], row[12:0]}) << (2 * digit);
      term[6] = term[6] - (24'd1 << (13 + 2 * digit)) + (24'(code[2]) << (2 * digit));
    end
    reduction[0] = compress(term[0], term[1], term[2]);
    reduction[1] = compress(term[3], term[4], term[5]);
    reduction[2] = compress(reduction[0][47:24], reduction[0][23:0], reduction[1][47:24]);
    reduction[3] = compress(reduction[2][47:24], reduction[2][23:0], reduction[1][23:0]);
    reduction[4] = compress(reduction[3][47:24], reduction[3][23:0], term[6]);
    booth_product = reduction[4][47:24] + reduction[4][23:0];
  endfunction

  // Operand copies
  // Every multiplier has its own copy of the group's sample, taken from the
  // held sample's next value at the end of slot 3, so no select sits in front
  // of the products. The copies also load while the tile is in reset,
  // because the first cycle after reset is slot 0 and mixes the sample held
  // then. A clock gate does the loading, which keeps the ADC port's path to
  // the copies down to one multiplexer.
  logic             last_slot;
  logic             load;
  logic             copy_clk;
  logic [1:0][11:0] operand_i;
  logic [1:0][11:0] operand_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_slot <= 1'b0;
    else
      last_slot <= slot == 2'd2;
  end

  assign load = last_slot || !rst_n;

  pna_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  // Kept apart so that synthesis does not merge the copies
  (* keep *) always_ff @(posedge copy_clk)
    operand_i[0] <= sample_next;

  (* keep *) always_ff @(posedge copy_clk)
    operand_q[0] <= sample_next;

  // When lane 1 runs a cycle behind lane 0 it copies lane 0 at the end of
  // slot 0 and mixes its last line in the next group's slot 0
  if (LANE_LAG == 0) begin : g_lane_together
    (* keep *) always_ff @(posedge copy_clk)
      operand_i[1] <= sample_next;

    (* keep *) always_ff @(posedge copy_clk)
      operand_q[1] <= sample_next;
  end else begin : g_lane_behind
    logic first_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        first_slot <= 1'b1;
      else
        first_slot <= slot == 2'd3;
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        operand_i[1] <= '0;
      else if (first_slot)
        operand_i[1] <= operand_i[0];
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        operand_q[1] <= '0;
      else if (first_slot)
        operand_q[1] <= operand_q[0];
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i <= '0;
      mix_q <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        mix_i[lane] <= booth_product(operand_i[lane], cosine_digits[lane]);
        mix_q[lane] <= booth_product(operand_q[lane], sine_negated_digits[lane]);
      end
    end
  end

endmodule

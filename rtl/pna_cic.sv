// Second-order CIC, decimation 64, for I and Q of every line.
// We build it in integrate-and-dump form: both integrators restart with every block of
// 64 samples, and the output is the block's second sum s2 plus a carry of 64 s1 - s2
// left by the block before. This is exactly the comb output of the specification, in
// fewer bits. Each lane's integrators form rings that turn once per line of the lane, and
// one shared output stage takes the lines in order after samples 63 and 127.
module pna_cic
  import pna_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [8:0]       cycle,
  input  logic [1:0][23:0] mix_i,
  input  logic [1:0][23:0] mix_q,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q
);

  // |u| < 2^22, so a block sum needs 29 bits, and the second sum, the carry and
  // the output (|c2| < 2^34) need 35.
  localparam int FIRST_WIDTH = 29;
  localparam int SECOND_WIDTH = 35;

  // Lowest bit of the upper half of a 35-bit word
  localparam int HIGH = SECOND_WIDTH / 2 + 1;

  // Integrators
  // Lane 1 runs LANE_LAG cycles behind lane 0, and the second integrator one
  // cycle behind the first, so each restarts on its own cycles of the block's
  // first sample group. With three lines a lane each ring holds for one cycle
  // in four, while the idle slot's product passes it.
  logic signed [FIRST_WIDTH-1:0]  first_i [2][LANE_LINES];
  logic signed [FIRST_WIDTH-1:0]  first_q [2][LANE_LINES];
  logic signed [SECOND_WIDTH-1:0] second_i [2][LANE_LINES];
  logic signed [SECOND_WIDTH-1:0] second_q [2][LANE_LINES];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]                     first_dump;
    logic [3:0]                     second_dump;
    logic signed [FIRST_WIDTH-1:0]  first_last_i;
    logic signed [FIRST_WIDTH-1:0]  first_last_q;
    logic signed [SECOND_WIDTH-1:0] second_last_i;
    logic signed [SECOND_WIDTH-1:0] second_last_q;
    logic                           first_clk;
    logic                           second_clk;

    // Restart flags
    // They are decoded a cycle ahead because each steers a whole ring. There
    // is a copy for I and one for Q, and for the 35-bit ring one for each
    // half of the word. The copies are kept apart so that synthesis does not
    // merge them.
    for (genvar copy = 0; copy < 2; copy++) begin : g_first_dump
      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          first_dump[copy] <= 1'b0;
        else
          first_dump[copy] <= (8'(cycle[7:0] - 8'(LANE_LAG * lane)) < 8'd4);
      end
    end

    for (genvar copy = 0; copy < 4; copy++) begin : g_second_dump
      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          second_dump[copy] <= 1'b0;
        else
          second_dump[copy] <= (8'(cycle[7:0] - 8'(LANE_LAG * lane + 1)) < 8'd4);
      end
    end

    assign first_last_i = first_dump[0] ? '0 : first_i[lane][LANE_LINES - 1];
    assign first_last_q = first_dump[1] ? '0 : first_q[lane][LANE_LINES - 1];
    assign second_last_i[SECOND_WIDTH-1:HIGH] = second_dump[1] ? '0 : second_i[lane][LANE_LINES - 1][SECOND_WIDTH-1:HIGH];
    assign second_last_i[HIGH-1:0] = second_dump[0] ? '0 : second_i[lane][LANE_LINES - 1][HIGH-1:0];
    assign second_last_q[SECOND_WIDTH-1:HIGH] = second_dump[3] ? '0 : second_q[lane][LANE_LINES - 1][SECOND_WIDTH-1:HIGH];
    assign second_last_q[HIGH-1:0] = second_dump[2] ? '0 : second_q[lane][LANE_LINES - 1][HIGH-1:0];

    if (LANE_LINES < 4) begin : g_ring_gate
      logic [1:0] first_position;
      logic [1:0] second_position;

      assign first_position = cycle[1:0] - 2'(LANE_LAG * lane + 1);
      assign second_position = cycle[1:0] - 2'(LANE_LAG * lane + 2);

      pna_clock_gate u_first_gate (
        .clk(clk),
        .enable(3'(first_position) < 3'(LANE_LINES)),
        .scan_en(scan_en),
        .gated_clk(first_clk)
      );

      pna_clock_gate u_second_gate (
        .clk(clk),
        .enable(3'(second_position) < 3'(LANE_LINES)),
        .scan_en(scan_en),
        .gated_clk(second_clk)
      );
    end else begin : g_ring_clock
      assign first_clk = clk;
      assign second_clk = clk;
    end

    always_ff @(posedge first_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int position = 0; position < LANE_LINES; position++) begin
          first_i[lane][position] <= '0;
          first_q[lane][position] <= '0;
        end
      end else begin
        first_i[lane][0] <= first_last_i + FIRST_WIDTH'(signed'(mix_i[lane]));
        first_q[lane][0] <= first_last_q + FIRST_WIDTH'(signed'(mix_q[lane]));
        for (int position = 1; position < LANE_LINES; position++) begin
          first_i[lane][position] <= first_i[lane][position - 1];
          first_q[lane][position] <= first_q[lane][position - 1];
        end
      end
    end

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int position = 0; position < LANE_LINES; position++) begin
          second_i[lane][position] <= '0;
          second_q[lane][position] <= '0;
        end
      end else begin
        second_i[lane][0] <= second_last_i + SECOND_WIDTH'(first_i[lane][0]);
        second_q[lane][0] <= second_last_q + SECOND_WIDTH'(first_q[lane][0]);
        for (int position = 1; position < LANE_LINES; position++) begin
          second_i[lane][position] <= second_i[lane][position - 1];
          second_q[lane][position] <= second_q[lane][position - 1];
        end
      end
    end
  end

  // Output sequence, lines 0 to LINES - 1 from cycles 254 and 510
  logic       block_run;
  logic [2:0] block_line;
  logic       sum_valid;
  logic [3:0] sum_lane;
  logic       out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_run <= 1'b0;
      block_line <= '0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (cycle == 9'd253 || cycle == 9'd509)
        block_run <= 1'b1;
      else if (block_line == 3'(LINES - 1))
        block_run <= 1'b0;
      block_line <= block_run ? block_line + 3'd1 : 3'd0;
      sum_valid <= block_run;
      out_valid <= sum_valid;
    end
  end

  // Lane select, with a copy for each half of I and of Q like the restart flags
  for (genvar copy = 0; copy < 4; copy++) begin : g_sum_lane
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sum_lane[copy] <= 1'b0;
      else
        sum_lane[copy] <= block_line >= 3'(LANE_LINES);
    end
  end

  // Block sums
  // A lane's first sum is overwritten one cycle before its second sum, so the
  // first is taken a cycle ahead. Lane 0 is read at the head of its rings and
  // lane 1, LANE_LINES cycles later, at their end.
  logic signed [FIRST_WIDTH-1:0] total_i;
  logic signed [FIRST_WIDTH-1:0] total_q;
  logic                          total_clk;

  pna_clock_gate u_total_gate (
    .clk(clk),
    .enable(block_run),
    .scan_en(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
    end else if (block_line >= 3'(LANE_LINES)) begin
      total_i <= first_i[1][LANE_LINES - 1];
      total_q <= first_q[1][LANE_LINES - 1];
    end else begin
      total_i <= first_i[0][0];
      total_q <= first_q[0][0];
    end
  end

  // Output and carry
  logic signed [SECOND_WIDTH-1:0] block_i;
  logic signed [SECOND_WIDTH-1:0] block_q;
  logic signed [SECOND_WIDTH-1:0] carry_i [LINES];
  logic signed [SECOND_WIDTH-1:0] carry_q [LINES];
  logic signed [SECOND_WIDTH-1:0] result_i;
  logic signed [SECOND_WIDTH-1:0] result_q;
  logic [15:0]                    early_i;
  logic [15:0]                    early_q;
  logic                           carry_clk;
  logic                           out_clk;

  assign block_i[SECOND_WIDTH-1:HIGH] = sum_lane[1] ? second_i[1][LANE_LINES - 1][SECOND_WIDTH-1:HIGH] : second_i[0][0][SECOND_WIDTH-1:HIGH];
  assign block_i[HIGH-1:0] = sum_lane[0] ? second_i[1][LANE_LINES - 1][HIGH-1:0] : second_i[0][0][HIGH-1:0];
  assign block_q[SECOND_WIDTH-1:HIGH] = sum_lane[3] ? second_q[1][LANE_LINES - 1][SECOND_WIDTH-1:HIGH] : second_q[0][0][SECOND_WIDTH-1:HIGH];
  assign block_q[HIGH-1:0] = sum_lane[2] ? second_q[1][LANE_LINES - 1][HIGH-1:0] : second_q[0][0][HIGH-1:0];
  assign result_i = block_i + carry_i[0];
  assign result_q = block_q + carry_q[0];

  pna_clock_gate u_carry_gate (
    .clk(clk),
    .enable(sum_valid),
    .scan_en(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES; line++) begin
        carry_i[line] <= '0;
        carry_q[line] <= '0;
      end
      early_i <= '0;
      early_q <= '0;
    end else begin
      for (int line = 0; line < LINES - 1; line++) begin
        carry_i[line] <= carry_i[line + 1];
        carry_q[line] <= carry_q[line + 1];
      end
      carry_i[LINES - 1] <= (SECOND_WIDTH'(total_i) <<< 6) - block_i;
      carry_q[LINES - 1] <= (SECOND_WIDTH'(total_q) <<< 6) - block_q;
      early_i <= result_i[34:19];
      early_q <= result_q[34:19];
    end
  end

  // One more stage puts the output on the cycles of the FIR's history writes
  pna_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_valid),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= early_i;
      out_q <= early_q;
    end
  end

endmodule

module pna_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The port clears both stages at once, so the output asserts without a clock
  // edge and releases on the second edge after the port. The port reaches the
  // stages' reset pins only, never a data input.
  // Scan bypass: the port drives the reset directly so that shift and capture control it.
  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule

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

  // The port also asserts the output at once, before any edge reaches the stages.
  // Scan bypass: the port drives the reset directly so that shift and capture control it.
  assign rst_sync_n = test_mode ? rst_n : stage[1] & rst_n;

endmodule

// Clock gate model, which read_liberty leaves out because the Liberty gives it as a statetable

// Enable latch transparent while CLK is low; GCLK follows CLK once enabled
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

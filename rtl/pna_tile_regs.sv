// Tile configuration registers and sticky status flags
module pna_tile_regs
  import pna_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_valid,
  input  logic [5:0]             cfg_addr,
  input  logic [15:0]            cfg_data,
  input  logic                   strobe_missing,
  input  logic                   strobe_extra,
  input  logic                   step_large,
  output logic [LINES-1:0][15:0] line_index,
  output logic [2:0]             sticky
);

  localparam logic [5:0] CLEAR_ADDR = 6'd63;

  // Line indices
  for (genvar line = 0; line < LINES; line++) begin : g_index
    logic        index_clk;
    logic [15:0] value;

    pna_clock_gate u_index_gate (
      .clk(clk),
      .enable((cfg_valid && cfg_addr == 6'(line))),
      .scan_en(scan_en),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= cfg_data;
    end

    assign line_index[line] = value;
  end

  // Sticky flags
  // An event in the cycle of a clear command is kept, so that none is lost.
  logic       clear;
  logic [2:0] events;
  logic       sticky_clk;

  assign clear = cfg_valid && (cfg_addr == CLEAR_ADDR) && cfg_data[0];
  assign events = {step_large, strobe_extra, strobe_missing};

  pna_clock_gate u_sticky_gate (
    .clk(clk),
    .enable(clear || (|events)),
    .scan_en(scan_en),
    .gated_clk(sticky_clk)
  );

  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n)
      sticky <= '0;
    else if (clear)
      sticky <= events;
    else
      sticky <= sticky | events;
  end

endmodule

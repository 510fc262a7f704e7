module pna_tile
  import pna_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [11:0] adc_data,
  input  logic        adc_strobe,

  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        freq_valid,
  input  logic [31:0] freq_offset,
  input  logic [31:0] freq_spacing,

  output logic        phase_valid,
  output logic [2:0]  phase_line,
  output logic [31:0] phase_data,
  output logic [3:0]  status,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule

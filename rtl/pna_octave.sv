module pna_octave
  import pna_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        epoch_boundary,
  input  logic        pass_start,
  input  logic        epoch_load,
  input  logic [31:0] epoch_load_value,
  input  logic        load_pending,
  output logic [31:0] epoch_count,
  output logic        clear_busy,
  output logic        pass_busy,
  output logic        overflow_event,

  output logic [5:0]  sample_channel,
  input  logic [31:0] sample_word,

  input  logic        entry_request,
  input  logic        entry_write,
  input  logic [5:0]  entry_channel,
  input  logic [3:0]  entry_octave,
  input  logic [2:0]  entry_slice,
  input  logic [31:0] entry_write_data,
  output logic        entry_done,
  output logic [31:0] entry_read_data
);

endmodule

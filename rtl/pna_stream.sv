// East-edge stream of the epoch's words A, B and the line residuals with valid/ready framing.
// At t = 159 the words are copied into the stream's own frame buffer and, when the port is free,
// word A goes out at t = 160. A frame that is still open when the next one is loaded is closed by
// one marker word with res_last: after its presented word when some of it went out (cut), or alone
// when none did (lost). Owed markers go out ahead of the newest frame and are counted as they go.
module pna_stream
  import pna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           epoch_running,
  input  logic [8:0]                     epoch_time,

  input  logic [CHANNELS-1:0][31:0]      frame_word,

  output logic [31:0]                    res_data,
  output logic                           res_valid,
  output logic                           res_last,
  input  logic                           res_ready,
  output logic [31:0]                    cut_frames
);

  localparam logic [8:0] T_LOAD = 9'd159;
  localparam logic [5:0] LAST_WORD = 6'(CHANNELS - 1);

  logic                                  load;
  logic [CHANNELS-1:0][31:0]             frame;
  logic                                  frame_open;
  logic [5:0]                            next_word;
  logic [7:0]                            owed;
  logic                                  res_marker;

  assign load = epoch_running && epoch_time == T_LOAD;

  // Frame buffer
  logic frame_clk;

  pna_clock_gate u_frame_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame <= frame_word;
  end

  // Next word to present
  logic        take;
  logic        advance;
  logic [7:0]  owed_after_load;
  logic        source_open;
  logic [5:0]  source_word;
  logic [31:0] source_data;

  assign take = res_valid && res_ready;
  assign advance = take || !res_valid;
  assign owed_after_load = (load && frame_open && owed != 8'hFF) ? owed + 8'd1 : owed;
  assign source_open = load || frame_open;
  assign source_word = load ? 6'd0 : next_word;
  assign source_data = load ? frame_word[0] : frame[next_word];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_marker <= 1'b0;
      frame_open <= 1'b0;
      next_word <= '0;
      owed <= '0;
    end else if (advance && owed_after_load != 8'd0) begin
      res_data <= MARKER_WORD;
      res_valid <= 1'b1;
      res_last <= 1'b1;
      res_marker <= 1'b1;
      owed <= owed_after_load - 8'd1;
      if (load) begin
        frame_open <= 1'b1;
        next_word <= '0;
      end
    end else if (advance && source_open) begin
      res_data <= source_data;
      res_valid <= 1'b1;
      res_last <= source_word == LAST_WORD;
      res_marker <= 1'b0;
      frame_open <= source_word != LAST_WORD;
      next_word <= source_word + 6'd1;
      owed <= owed_after_load;
    end else if (advance) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_marker <= 1'b0;
      owed <= owed_after_load;
    end else begin
      owed <= owed_after_load;
      if (load) begin
        frame_open <= 1'b1;
        next_word <= '0;
      end
    end
  end

  // Markers sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cut_frames <= '0;
    else if (take && res_marker)
      cut_frames <= cut_frames + 32'd1;
  end

endmodule

// East-edge stream of the epoch's words A, B and the line residuals with valid/ready framing.
// At t = 159 the words are copied into a shift-register frame buffer, which moves up by one word
// whenever a data word is presented, and word A goes out at t = 160 when the port is free. A frame
// that is still open when the next one is loaded is closed by one marker word with res_last: after
// its presented word when some of it went out (cut), or alone when none did (lost). Owed markers
// go out ahead of the newest frame and are counted as they go.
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
  output logic [31:0]                    cut_frames,
  output logic                           marker_sent
);

  localparam logic [8:0] T_LOAD = 9'd159;
  localparam logic [5:0] LAST_WORD = 6'(CHANNELS - 1);

  logic                                  load;
  logic                                  frame_load;
  logic [CHANNELS-1:0][31:0]             frame;
  logic                                  skip;
  logic [31:0]                           head;
  logic                                  frame_open;
  logic [5:0]                            next_word;
  logic [7:0]                            owed;
  logic                                  res_marker;

  // Load strobes from registers, with a copy of its own for the buffer's multiplexers
  // frame_load leaves out epoch_running, which keeps the two registers apart in synthesis. Before
  // the first epoch it only steers the multiplexers of a buffer whose clock is then stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
      frame_load <= 1'b0;
    end else begin
      load <= epoch_running && epoch_time == T_LOAD - 9'd1;
      frame_load <= epoch_time == T_LOAD - 9'd1;
    end
  end

  // Next word to present
  logic        take;
  logic        advance;
  logic [7:0]  owed_after_load;
  logic        source_open;
  logic [5:0]  source_word;
  logic        marker_due;
  logic        shift;
  logic        present;

  assign take = res_valid && res_ready;
  assign advance = take || !res_valid;
  assign owed_after_load = (load && frame_open && owed != 8'hFF) ? owed + 8'd1 : owed;
  assign source_open = load || frame_open;
  assign source_word = load ? 6'd0 : next_word;
  assign marker_due = owed != 8'd0 || (load && frame_open);
  assign shift = advance && !marker_due && source_open;
  assign present = advance && (marker_due || source_open);

  // Frame buffer
  // When word A goes out in the load cycle itself, the buffer is loaded unshifted and skip moves
  // its head to the second word, which saves a second load multiplexer in front of every word.
  logic frame_clk;

  pna_clock_gate u_frame_gate (
    .clk(clk),
    .enable(load || shift),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    for (int position = 0; position < CHANNELS - 1; position++) begin
      if (frame_load)
        frame[position] <= frame_word[position];
      else
        frame[position] <= frame[position + 1];
    end
    frame[CHANNELS-1] <= frame_word[CHANNELS-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      skip <= 1'b0;
    else if (load)
      skip <= shift;
  end

  assign head = skip ? frame[1] : frame[0];

  // Presented word
  // res_data is clock gated so that res_ready drives one gate enable instead of 32 multiplexers.
  logic data_clk;

  pna_clock_gate u_data_gate (
    .clk(clk),
    .enable(present),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      res_data <= '0;
    else if (marker_due)
      res_data <= MARKER_WORD;
    else if (load)
      res_data <= frame_word[0];
    else
      res_data <= head;
  end

  // Framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_marker <= 1'b0;
      frame_open <= 1'b0;
      next_word <= '0;
      owed <= '0;
    end else if (advance && marker_due) begin
      res_valid <= 1'b1;
      res_last <= 1'b1;
      res_marker <= 1'b1;
      owed <= owed_after_load - 8'd1;
      if (load) begin
        frame_open <= 1'b1;
        next_word <= '0;
      end
    end else if (shift) begin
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
  logic count_clk;

  assign marker_sent = take && res_marker;

  pna_clock_gate u_count_gate (
    .clk(clk),
    .enable(marker_sent),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      cut_frames <= '0;
    else
      cut_frames <= cut_frames + 32'd1;
  end

endmodule

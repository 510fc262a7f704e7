// Held-word crossing with a four-phase request and acknowledge
//
// The source loads its word and raises request once it has seen acknowledge low. The destination
// acts only on a rising synchronized request: it captures the word, pulses destination_request,
// holds the response when destination_done comes and raises acknowledge until request falls.
// A request that falls before its response is ready was withdrawn by a source reset, so it is
// completed once on this side and gets no acknowledge.
module pna_cdc_word #(
  parameter int REQUEST_BITS = 32,
  parameter int RESPONSE_BITS = 32
) (
  input  logic                     scan_en,

  input  logic                     source_clk,
  input  logic                     source_rst_n,
  input  logic                     source_start,
  input  logic                     source_cancel,
  input  logic [REQUEST_BITS-1:0]  source_word,
  output logic                     source_done,
  output logic [RESPONSE_BITS-1:0] source_response,

  input  logic                     destination_clk,
  input  logic                     destination_rst_n,
  input  logic                     destination_enable,
  output logic                     destination_request,
  output logic [REQUEST_BITS-1:0]  destination_word,
  input  logic                     destination_done,
  input  logic [RESPONSE_BITS-1:0] destination_response
);

  logic                     request;
  logic                     acknowledge;
  logic [REQUEST_BITS-1:0]  held_word;
  logic [RESPONSE_BITS-1:0] held_response;

  // Source side
  logic loaded;
  logic acknowledge_seen;
  logic held_clk;

  pna_sync u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  pna_clock_gate u_held_gate (
    .clk(source_clk),
    .enable(source_start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= source_word;
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (source_cancel) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (loaded && !acknowledge_seen) begin
      loaded <= 1'b0;
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end else if (source_start) begin
      loaded <= 1'b1;
    end
  end

  // The response word is stable only while source_done is high
  assign source_done = request && acknowledge_seen;
  assign source_response = held_response;

  // Destination side
  logic request_seen;
  logic armed;
  logic serving;
  logic take;
  logic answer;
  logic capture_clk;
  logic response_clk;

  pna_sync u_request_sync (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .d(request),
    .q(request_seen)
  );

  // armed records that request was seen low since the last take, which during service means withdrawn
  assign take = request_seen && armed && destination_enable && !serving;
  assign answer = serving && destination_done;

  pna_clock_gate u_capture_gate (
    .clk(destination_clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    destination_word <= held_word;
  end

  pna_clock_gate u_response_gate (
    .clk(destination_clk),
    .enable(answer),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    held_response <= destination_response;
  end

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      armed <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
      destination_request <= 1'b0;
    end else begin
      destination_request <= take;

      if (take)
        armed <= 1'b0;
      else if (!request_seen)
        armed <= 1'b1;

      if (take)
        serving <= 1'b1;
      else if (answer)
        serving <= 1'b0;

      if (answer && request_seen && !armed)
        acknowledge <= 1'b1;
      else if (!request_seen)
        acknowledge <= 1'b0;
    end
  end

endmodule

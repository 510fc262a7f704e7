// AHB-Lite slave on clk_fab
//
// Every word transfer that passes the format checks crosses to clk_smp as one held word, and the
// slave keeps hreadyout low from the data phase until the response comes back. A bad size or
// alignment, and any transfer while clk_smp is in reset, ends at once with the two-cycle ERROR, as
// does a transfer in the two cycles after rst_fab_n rises, before the state machine leaves reset.
// The held word also carries the register file's address decode, formed here on clk_fab, which has
// time to spare, so that the read multiplexer in clk_smp is steered from registers.
module pna_ahb (
  input  logic        clk_fab,
  input  logic        rst_fab_port_n,
  input  logic        rst_fab_n,
  input  logic        smp_running,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        fab_running,
  input  logic        scan_en,
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  output logic        host_register_group,
  output logic        host_line_group,
  output logic [3:0]  host_word_low,
  output logic [7:0]  host_word_high,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  localparam int REQUEST_BITS = 61;
  localparam int RESPONSE_BITS = 33;

  state_t                   state;
  logic                     slave_ready;
  logic                     slave_error;
  logic [1:0]               reset_error;
  logic                     accept;
  logic                     bad_format;
  logic                     start;
  logic                     done;
  logic                     transfer_write;
  logic [15:2]              transfer_address;
  logic [RESPONSE_BITS-1:0] response;
  logic [REQUEST_BITS-1:0]  host_word;
  logic [13:0]              transfer_decode;
  logic                     read_data_clk;

  // Address phase
  assign accept = hsel && hready && htrans[1];
  assign bad_format = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

  always_ff @(posedge clk_fab) begin
    if (state == IDLE && accept) begin
      transfer_write <= hwrite;
      transfer_address <= haddr[15:2];
    end
  end

  // Register file decode: the two address groups, and the word index as one-hot low and high parts
  always_comb begin
    transfer_decode = '0;
    transfer_decode[13] = transfer_address[15:7] == 9'h000;
    transfer_decode[12] = transfer_address[15:7] == 9'h002;
    transfer_decode[4'(transfer_address[6:4]) + 4'd4] = 1'b1;
    transfer_decode[4'(transfer_address[3:2])] = 1'b1;
  end

  // Transfer control
  assign start = (state == DATA) && smp_running;

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      state <= IDLE;
      slave_ready <= 1'b1;
      slave_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && (bad_format || !smp_running)) begin
            state <= ERROR;
            slave_ready <= 1'b0;
            slave_error <= 1'b1;
          end else if (accept) begin
            state <= DATA;
            slave_ready <= 1'b0;
            slave_error <= 1'b0;
          end else begin
            slave_ready <= 1'b1;
            slave_error <= 1'b0;
          end
        end

        DATA: begin
          if (!smp_running) begin
            state <= ERROR;
            slave_error <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!smp_running || (done && response[32])) begin
            state <= ERROR;
            slave_error <= 1'b1;
          end else if (done) begin
            state <= IDLE;
            slave_ready <= 1'b1;
          end
        end

        ERROR: begin
          state <= IDLE;
          slave_ready <= 1'b1;
        end
      endcase
    end
  end

  // Transfers before the state machine leaves reset
  // The port clears this register directly, so it answers at the first two edges after the port
  // rises, while the state machine still waits for its synchronizer. Bit 0 is the first cycle of
  // the ERROR and bit 1 the second. Only bit 0 can change at the edge that releases it, so the
  // two outputs never disagree.
  always_ff @(posedge clk_fab or negedge rst_fab_port_n) begin
    if (!rst_fab_port_n)
      reset_error <= 2'b00;
    else
      reset_error <= {reset_error[0], accept && !rst_fab_n};
  end

  assign hreadyout = slave_ready && !reset_error[0];
  assign hresp = slave_error || reset_error != 2'b00;

  // Read data
  pna_clock_gate u_read_data_gate (
    .clk(clk_fab),
    .enable(state == WAIT && done),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_fab_n) begin
    if (!rst_fab_n)
      hrdata <= '0;
    else
      hrdata <= response[31:0];
  end

  // Crossing to clk_smp
  pna_cdc_word #(
    .REQUEST_BITS(REQUEST_BITS),
    .RESPONSE_BITS(RESPONSE_BITS)
  ) u_crossing (
    .scan_en(scan_en),
    .source_clk(clk_fab),
    .source_rst_n(rst_fab_n),
    .source_start(start),
    .source_cancel(!smp_running),
    .source_word({transfer_decode, transfer_write, transfer_address, hwdata}),
    .source_done(done),
    .source_response(response),
    .destination_clk(clk_smp),
    .destination_rst_n(rst_smp_n),
    .destination_enable(fab_running),
    .destination_request(host_request),
    .destination_word(host_word),
    .destination_done(host_done),
    .destination_response({host_error, host_read_data})
  );

  assign host_register_group = host_word[60];
  assign host_line_group = host_word[59];
  assign host_word_high = host_word[58:51];
  assign host_word_low = host_word[50:47];
  assign host_write = host_word[46];
  assign host_address = {host_word[45:32], 2'b00};
  assign host_write_data = host_word[31:0];

endmodule

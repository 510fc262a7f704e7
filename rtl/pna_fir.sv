// Decimate-by-2 FIR of all lines, with the tap history in the tile's single-port SRAM.
// We keep one I and one Q partial sum per line in a chain that rotates once per line,
// so the line being accumulated always sits at the head. Even taps are read in the
// first half of the epoch and odd taps in the second, and the closing CIC output only
// adds h_0 x before the sum leaves. The SRAM schedule is fixed by the cycle count.
module pna_fir
  import pna_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  cycle,
  input  logic        first_epoch,
  input  logic [15:0] cic_i,
  input  logic [15:0] cic_q,
  output logic        clearing,
  output logic        out_valid,
  output logic [23:0] out_i,
  output logic [23:0] out_q
);

  localparam logic [3:0] EVEN_LAST = 4'd14;
  localparam logic [3:0] ODD_LAST = 4'd15;

  // Epoch count for the history address
  logic [3:0] epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      epoch <= '0;
    else if (cycle == 9'd511)
      epoch <= epoch + 4'd1;
  end

  // Operation of the next cycle
  logic       op_enable;
  logic       op_write;
  logic [7:0] op_address;
  logic       op_clear;
  logic       op_closing;
  logic       op_even;
  logic       op_odd;
  logic [2:0] op_line;
  logic [3:0] op_count;
  logic [4:0] op_tap;
  logic       op_last;

  logic       clear_next;
  logic       closing_next;
  logic       store_next;
  logic       even_start;
  logic       odd_start;
  logic       even_next;
  logic       odd_next;
  logic [2:0] line_next;
  logic [3:0] count_next;
  logic [7:0] address_next;
  logic [4:0] tap_next;
  logic       last_next;

  assign clear_next = first_epoch && (cycle < 9'd255);
  assign closing_next = !first_epoch && (cycle < 9'(LINES));
  assign store_next = (cycle[8:3] == 6'b100000) && (4'(cycle[2:0]) < 4'(LINES));
  assign even_start = !first_epoch && (cycle == 9'd8);
  assign odd_start = (cycle == 9'd264);
  assign even_next = even_start || (op_even && !(op_last && op_line == 3'(LINES - 1)));
  assign odd_next = odd_start || (op_odd && !(op_last && op_line == 3'(LINES - 1)));

  always_comb begin
    if (even_start || odd_start) begin
      line_next = '0;
      count_next = '0;
    end else if (op_last) begin
      line_next = op_line + 3'd1;
      count_next = '0;
    end else begin
      line_next = op_line;
      count_next = op_count + 4'd1;
    end
  end

  always_comb begin
    if (clear_next)
      address_next = cycle[7:0] + 8'd1;
    else if (closing_next)
      address_next = {cycle[2:0], epoch - 4'd1, 1'b1};
    else if (store_next)
      address_next = {cycle[2:0], epoch, 1'b0};
    else if (even_next)
      address_next = {line_next, epoch - 4'd1 - count_next, 1'b1};
    else
      address_next = {line_next, epoch - count_next, 1'b0};
  end

  assign tap_next = even_next ? {count_next + 4'd1, 1'b0} : {count_next, 1'b1};
  assign last_next = even_next ? (count_next == EVEN_LAST) : (count_next == ODD_LAST);

  // The clear owns the SRAM from the first cycle after reset, so the
  // operation registers reset to a write of address 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_enable <= 1'b1;
      op_write <= 1'b1;
      op_address <= '0;
      op_clear <= 1'b1;
      op_closing <= 1'b0;
      op_even <= 1'b0;
      op_odd <= 1'b0;
      op_line <= '0;
      op_count <= '0;
      op_tap <= '0;
      op_last <= 1'b0;
    end else begin
      op_enable <= clear_next || closing_next || store_next || even_next || odd_next;
      op_write <= clear_next || closing_next || store_next;
      op_address <= address_next;
      op_clear <= clear_next;
      op_closing <= closing_next;
      op_even <= even_next;
      op_odd <= odd_next;
      op_line <= line_next;
      op_count <= count_next;
      op_tap <= tap_next;
      op_last <= (even_next || odd_next) && last_next;
    end
  end

  assign clearing = op_clear;

  // History
  logic [31:0] write_data;
  logic [31:0] read_data;

  assign write_data = op_clear ? 32'd0 : {cic_i, cic_q};

  pna_sram_1p u_history (
    .clk(clk),
    .enable(op_enable),
    .write(op_write),
    .address(op_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Read tag
  logic       read_1;
  logic [4:0] tap_1;
  logic       last_1;
  logic       read_2;
  logic       last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      tap_1 <= '0;
      last_1 <= 1'b0;
      read_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      read_1 <= op_enable && !op_write;
      tap_1 <= op_tap;
      last_1 <= op_last;
      read_2 <= read_1;
      last_2 <= last_1;
    end
  end

  // Read data and coefficient
  // The SRAM output has about 5 ns of clock-to-output, so it goes into this
  // register with nothing in front of it.
  logic [31:0]        history;
  logic signed [15:0] coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      coefficient <= '0;
    end else begin
      history <= read_data;
      coefficient <= fir_tap(closing_next ? 0 : 32'(tap_1));
    end
  end

  // Operand select
  // A closing output enters here in the cycle of its own SRAM write, taking
  // the place of a read that the schedule never has in flight at that time.
  logic               mac_2;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic signed [15:0] factor_coefficient;
  logic               mac_f;
  logic               last_f;
  logic               closing_f;

  assign mac_2 = read_2 || op_closing;
  assign operand_i = op_closing ? cic_i : history[31:16];
  assign operand_q = op_closing ? cic_q : history[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_i <= '0;
      factor_q <= '0;
      factor_coefficient <= '0;
      mac_f <= 1'b0;
      last_f <= 1'b0;
      closing_f <= 1'b0;
    end else begin
      factor_i <= operand_i;
      factor_q <= operand_q;
      factor_coefficient <= coefficient;
      mac_f <= mac_2;
      last_f <= last_2 || op_closing;
      closing_f <= op_closing;
    end
  end

  // Partial products
  // The coefficient is split into an unsigned low byte and a signed high byte,
  // so each partial product is a 16 x 9 multiply.
  logic signed [8:0]  coefficient_low;
  logic signed [7:0]  coefficient_high;
  logic signed [24:0] partial_low_i;
  logic signed [24:0] partial_low_q;
  logic signed [23:0] partial_high_i;
  logic signed [23:0] partial_high_q;
  logic               mac_p;
  logic               last_p;
  logic               closing_p;

  assign coefficient_low = {1'b0, factor_coefficient[7:0]};
  assign coefficient_high = factor_coefficient[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_i <= '0;
      partial_low_q <= '0;
      partial_high_i <= '0;
      partial_high_q <= '0;
      mac_p <= 1'b0;
      last_p <= 1'b0;
      closing_p <= 1'b0;
    end else begin
      partial_low_i <= factor_i * coefficient_low;
      partial_low_q <= factor_q * coefficient_low;
      partial_high_i <= factor_i * coefficient_high;
      partial_high_q <= factor_q * coefficient_high;
      mac_p <= mac_f;
      last_p <= last_f;
      closing_p <= closing_f;
    end
  end

  // Product
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               mac_3;
  logic               last_3;
  logic               closing_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
      mac_3 <= 1'b0;
      last_3 <= 1'b0;
      closing_3 <= 1'b0;
    end else begin
      product_i <= 32'(partial_low_i) + {partial_high_i, 8'd0};
      product_q <= 32'(partial_low_q) + {partial_high_q, 8'd0};
      mac_3 <= mac_p;
      last_3 <= last_p;
      closing_3 <= closing_p;
    end
  end

  // Accumulate
  logic               rotate;
  logic signed [31:0] head_i;
  logic signed [31:0] head_q;
  logic signed [31:0] tail_i [LINES-1];
  logic signed [31:0] tail_q [LINES-1];
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;
  logic               head_clk;
  logic               tail_clk;

  assign rotate = mac_3 && last_3;
  assign sum_i = head_i + product_i;
  assign sum_q = head_q + product_q;

  pna_clock_gate u_head_gate (
    .clk(clk),
    .enable(mac_3),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  pna_clock_gate u_tail_gate (
    .clk(clk),
    .enable(rotate),
    .scan_en(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_i <= '0;
      head_q <= '0;
    end else if (rotate) begin
      head_i <= tail_i[0];
      head_q <= tail_q[0];
    end else begin
      head_i <= sum_i;
      head_q <= sum_q;
    end
  end

  // A closing sum leaves the chain and the line restarts from zero
  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int line = 0; line < LINES - 1; line++) begin
        tail_i[line] <= '0;
        tail_q[line] <= '0;
      end
      out_i <= '0;
      out_q <= '0;
    end else begin
      for (int line = 0; line < LINES - 2; line++) begin
        tail_i[line] <= tail_i[line + 1];
        tail_q[line] <= tail_q[line + 1];
      end
      tail_i[LINES - 2] <= closing_3 ? 32'sd0 : sum_i;
      tail_q[LINES - 2] <= closing_3 ? 32'sd0 : sum_q;
      out_i <= sum_i[31:8];
      out_q <= sum_q[31:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= rotate && closing_3;
  end

endmodule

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

  // Radix-4 Booth digit j of a signed word, from bits 2j+1, 2j and 2j-1, as
  // {negative, two, one}. A zero digit has all three low.
  function automatic logic [2:0] booth_digit(input logic [2:0] group);
    booth_digit[0] = group[1] ^ group[0];
    booth_digit[1] = (group == 3'b011) || (group == 3'b100);
    booth_digit[2] = group[2] && !(group[1] && group[0]);
  endfunction

  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++)
      booth_digits[3 * digit +: 3] = booth_digit(bits[2 * digit +: 3]);
  endfunction

  // Carry-save step: three words in, their sum and carry words out
  function automatic logic [49:0] compress(input logic [24:0] first, input logic [24:0] second, input logic [24:0] third);
    logic [24:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    compress = {first ^ second ^ third, carry[23:0], 1'b0};
  endfunction

  // Sum of x times four digits, each row shifted two places from the last.
  // A negative row is the inverted multiple plus one at its lowest bit. The
  // rows' sign extension is replaced by an inverted sign bit and one
  // constant, and the five words are reduced in three carry-save steps.
  function automatic logic signed [24:0] booth_sum(input logic signed [15:0] x, input logic [11:0] digits);
    logic [17:0] row;
    logic [24:0] term [5];
    logic [49:0] reduction [3];
    term[4] = '0;
    for (int digit = 0; digit < 4; digit++) begin
      logic [2:0] code;
      code = digits[3 * digit +: 3];
      row = (({18{code[0]}} & 18'(x)) | ({18{code[1]}} & {x[15], x, 1'b0})) ^ {18{code[2]}};
      term[digit] = 25'({~row[17], row[16:0]}) << (2 * digit);
      term[4] = term[4] - (25'd1 << (17 + 2 * digit)) + (25'(code[2]) << (2 * digit));
    end
    reduction[0] = compress(term[0], term[1], term[2]);
    reduction[1] = compress(reduction[0][49:25], reduction[0][24:0], term[3]);
    reduction[2] = compress(reduction[1][49:25], reduction[1][24:0], term[4]);
    booth_sum = reduction[2][49:25] + reduction[2][24:0];
  endfunction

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
      op_closing <= closing_next;
      op_even <= even_next;
      op_odd <= odd_next;
      op_line <= line_next;
      op_count <= count_next;
      op_tap <= tap_next;
      op_last <= (even_next || odd_next) && last_next;
    end
  end

  // The status copy of the clear flag drives only the tile's port. Both
  // flags are kept apart so that synthesis does not merge them, which would
  // put the fan-out to the write data on the port path.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      op_clear <= 1'b1;
    else
      op_clear <= clear_next;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clearing <= 1'b1;
    else
      clearing <= clear_next;
  end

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
  // register with nothing in front of it. The coefficient is held as its
  // eight Booth digits.
  logic [31:0] history;
  logic [23:0] coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      coefficient <= '0;
    end else begin
      history <= read_data;
      coefficient <= booth_digits(fir_tap(closing_next ? 0 : 32'(tap_1)));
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
  logic [23:0]        digits_i;
  logic [23:0]        digits_q;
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
      mac_f <= 1'b0;
      last_f <= 1'b0;
      closing_f <= 1'b0;
    end else begin
      factor_i <= operand_i;
      factor_q <= operand_q;
      mac_f <= mac_2;
      last_f <= last_2 || op_closing;
      closing_f <= op_closing;
    end
  end

  // Each multiplier gets its own copy of the digits, kept apart so that
  // synthesis does not merge them, because every digit steers a whole row.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      digits_i <= '0;
    else
      digits_i <= coefficient;
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      digits_q <= '0;
    else
      digits_q <= coefficient;
  end

  // Partial products
  // Digits 0 to 3 give the low partial product and digits 4 to 7 the high
  // one, which has a weight of 2^8.
  logic signed [24:0] partial_low_i;
  logic signed [24:0] partial_low_q;
  logic signed [24:0] partial_high_i;
  logic signed [24:0] partial_high_q;
  logic               mac_p;
  logic               last_p;
  logic               closing_p;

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
      partial_low_i <= booth_sum(factor_i, digits_i[11:0]);
      partial_low_q <= booth_sum(factor_q, digits_q[11:0]);
      partial_high_i <= booth_sum(factor_i, digits_i[23:12]);
      partial_high_q <= booth_sum(factor_q, digits_q[23:12]);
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

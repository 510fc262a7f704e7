// Harmonic NCO bank that gives both mixer lanes cosine and negated sine of each line.
// Every line has a 32-bit phase accumulator, stepped once per sample by its word
// f_k = offset + n_k x spacing. On a frequency update one shared multiplier forms the
// words one line per cycle, timed so that every line changes words in the same sample.
module pna_nco
  import pna_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             slot,
  input  logic                   freq_valid,
  input  logic [31:0]            freq_offset,
  input  logic [1:0][31:0]       freq_spacing,
  input  logic [LINES-1:0][15:0] line_index,
  output logic [1:0][17:0]       cosine_digits,
  output logic [1:0][17:0]       sine_negated_digits
);

  // T[i] = round(2047 sin(2 pi (i + 0.5) / 1024))
  function automatic logic [10:0] quarter_sine(input logic [7:0] index);
    case (index)
      8'd0: quarter_sine = 11'd6;
      8'd1: quarter_sine = 11'd19;
      8'd2: quarter_sine = 11'd31;
      8'd3: quarter_sine = 11'd44;
      8'd4: quarter_sine = 11'd57;
      8'd5: quarter_sine = 11'd69;
      8'd6: quarter_sine = 11'd82;
      8'd7: quarter_sine = 11'd94;
      8'd8: quarter_sine = 11'd107;
      8'd9: quarter_sine = 11'd119;
      8'd10: quarter_sine = 11'd132;
      8'd11: quarter_sine = 11'd144;
      8'd12: quarter_sine = 11'd157;
      8'd13: quarter_sine = 11'd169;
      8'd14: quarter_sine = 11'd182;
      8'd15: quarter_sine = 11'd194;
      8'd16: quarter_sine = 11'd207;
      8'd17: quarter_sine = 11'd219;
      8'd18: quarter_sine = 11'd232;
      8'd19: quarter_sine = 11'd244;
      8'd20: quarter_sine = 11'd257;
      8'd21: quarter_sine = 11'd269;
      8'd22: quarter_sine = 11'd282;
      8'd23: quarter_sine = 11'd294;
      8'd24: quarter_sine = 11'd307;
      8'd25: quarter_sine = 11'd319;
      8'd26: quarter_sine = 11'd331;
      8'd27: quarter_sine = 11'd344;
      8'd28: quarter_sine = 11'd356;
      8'd29: quarter_sine = 11'd369;
      8'd30: quarter_sine = 11'd381;
      8'd31: quarter_sine = 11'd393;
      8'd32: quarter_sine = 11'd406;
      8'd33: quarter_sine = 11'd418;
      8'd34: quarter_sine = 11'd430;
      8'd35: quarter_sine = 11'd442;
      8'd36: quarter_sine = 11'd455;
      8'd37: quarter_sine = 11'd467;
      8'd38: quarter_sine = 11'd479;
      8'd39: quarter_sine = 11'd491;
      8'd40: quarter_sine = 11'd503;
      8'd41: quarter_sine = 11'd516;
      8'd42: quarter_sine = 11'd528;
      8'd43: quarter_sine = 11'd540;
      8'd44: quarter_sine = 11'd552;
      8'd45: quarter_sine = 11'd564;
      8'd46: quarter_sine = 11'd576;
      8'd47: quarter_sine = 11'd588;
      8'd48: quarter_sine = 11'd600;
      8'd49: quarter_sine = 11'd612;
      8'd50: quarter_sine = 11'd624;
      8'd51: quarter_sine = 11'd636;
      8'd52: quarter_sine = 11'd648;
      8'd53: quarter_sine = 11'd660;
      8'd54: quarter_sine = 11'd672;
      8'd55: quarter_sine = 11'd684;
      8'd56: quarter_sine = 11'd696;
      8'd57: quarter_sine = 11'd707;
      8'd58: quarter_sine = 11'd719;
      8'd59: quarter_sine = 11'd731;
      8'd60: quarter_sine = 11'd743;
      8'd61: quarter_sine = 11'd754;
      8'd62: quarter_sine = 11'd766;
      8'd63: quarter_sine = 11'd778;
      8'd64: quarter_sine = 11'd789;
      8'd65: quarter_sine = 11'd801;
      8'd66: quarter_sine = 11'd812;
      8'd67: quarter_sine = 11'd824;
      8'd68: quarter_sine = 11'd835;
      8'd69: quarter_sine = 11'd847;
      8'd70: quarter_sine = 11'd858;
      8'd71: quarter_sine = 11'd870;
      8'd72: quarter_sine = 11'd881;
      8'd73: quarter_sine = 11'd892;
      8'd74: quarter_sine = 11'd903;
      8'd75: quarter_sine = 11'd915;
      8'd76: quarter_sine = 11'd926;
      8'd77: quarter_sine = 11'd937;
      8'd78: quarter_sine = 11'd948;
      8'd79: quarter_sine = 11'd959;
      8'd80: quarter_sine = 11'd970;
      8'd81: quarter_sine = 11'd982;
      8'd82: quarter_sine = 11'd993;
      8'd83: quarter_sine = 11'd1003;
      8'd84: quarter_sine = 11'd1014;
      8'd85: quarter_sine = 11'd1025;
      8'd86: quarter_sine = 11'd1036;
      8'd87: quarter_sine = 11'd1047;
      8'd88: quarter_sine = 11'd1058;
      8'd89: quarter_sine = 11'd1068;
      8'd90: quarter_sine = 11'd1079;
      8'd91: quarter_sine = 11'd1090;
      8'd92: quarter_sine = 11'd1100;
      8'd93: quarter_sine = 11'd1111;
      8'd94: quarter_sine = 11'd1122;
      8'd95: quarter_sine = 11'd1132;
      8'd96: quarter_sine = 11'd1142;
      8'd97: quarter_sine = 11'd1153;
      8'd98: quarter_sine = 11'd1163;
      8'd99: quarter_sine = 11'd1174;
      8'd100: quarter_sine = 11'd1184;
      8'd101: quarter_sine = 11'd1194;
      8'd102: quarter_sine = 11'd1204;
      8'd103: quarter_sine = 11'd1214;
      8'd104: quarter_sine = 11'd1224;
      8'd105: quarter_sine = 11'd1234;
      8'd106: quarter_sine = 11'd1244;
      8'd107: quarter_sine = 11'd1254;
      8'd108: quarter_sine = 11'd1264;
      8'd109: quarter_sine = 11'd1274;
      8'd110: quarter_sine = 11'd1284;
      8'd111: quarter_sine = 11'd1294;
      8'd112: quarter_sine = 11'd1303;
      8'd113: quarter_sine = 11'd1313;
      8'd114: quarter_sine = 11'd1323;
      8'd115: quarter_sine = 11'd1332;
      8'd116: quarter_sine = 11'd1342;
      8'd117: quarter_sine = 11'd1351;
      8'd118: quarter_sine = 11'd1361;
      8'd119: quarter_sine = 11'd1370;
      8'd120: quarter_sine = 11'd1379;
      8'd121: quarter_sine = 11'd1389;
      8'd122: quarter_sine = 11'd1398;
      8'd123: quarter_sine = 11'd1407;
      8'd124: quarter_sine = 11'd1416;
      8'd125: quarter_sine = 11'd1425;
      8'd126: quarter_sine = 11'd1434;
      8'd127: quarter_sine = 11'd1443;
      8'd128: quarter_sine = 11'd1452;
      8'd129: quarter_sine = 11'd1461;
      8'd130: quarter_sine = 11'd1469;
      8'd131: quarter_sine = 11'd1478;
      8'd132: quarter_sine = 11'd1487;
      8'd133: quarter_sine = 11'd1495;
      8'd134: quarter_sine = 11'd1504;
      8'd135: quarter_sine = 11'd1513;
      8'd136: quarter_sine = 11'd1521;
      8'd137: quarter_sine = 11'd1529;
      8'd138: quarter_sine = 11'd1538;
      8'd139: quarter_sine = 11'd1546;
      8'd140: quarter_sine = 11'd1554;
      8'd141: quarter_sine = 11'd1562;
      8'd142: quarter_sine = 11'd1570;
      8'd143: quarter_sine = 11'd1578;
      8'd144: quarter_sine = 11'd1586;
      8'd145: quarter_sine = 11'd1594;
      8'd146: quarter_sine = 11'd1602;
      8'd147: quarter_sine = 11'd1610;
      8'd148: quarter_sine = 11'd1618;
      8'd149: quarter_sine = 11'd1625;
      8'd150: quarter_sine = 11'd1633;
      8'd151: quarter_sine = 11'd1640;
      8'd152: quarter_sine = 11'd1648;
      8'd153: quarter_sine = 11'd1655;
      8'd154: quarter_sine = 11'd1663;
      8'd155: quarter_sine = 11'd1670;
      8'd156: quarter_sine = 11'd1677;
      8'd157: quarter_sine = 11'd1684;
      8'd158: quarter_sine = 11'd1691;
      8'd159: quarter_sine = 11'd1699;
      8'd160: quarter_sine = 11'd1705;
      8'd161: quarter_sine = 11'd1712;
      8'd162: quarter_sine = 11'd1719;
      8'd163: quarter_sine = 11'd1726;
      8'd164: quarter_sine = 11'd1733;
      8'd165: quarter_sine = 11'd1739;
      8'd166: quarter_sine = 11'd1746;
      8'd167: quarter_sine = 11'd1753;
      8'd168: quarter_sine = 11'd1759;
      8'd169: quarter_sine = 11'd1765;
      8'd170: quarter_sine = 11'd1772;
      8'd171: quarter_sine = 11'd1778;
      8'd172: quarter_sine = 11'd1784;
      8'd173: quarter_sine = 11'd1790;
      8'd174: quarter_sine = 11'd1796;
      8'd175: quarter_sine = 11'd1802;
      8'd176: quarter_sine = 11'd1808;
      8'd177: quarter_sine = 11'd1814;
      8'd178: quarter_sine = 11'd1820;
      8'd179: quarter_sine = 11'd1826;
      8'd180: quarter_sine = 11'd1831;
      8'd181: quarter_sine = 11'd1837;
      8'd182: quarter_sine = 11'd1842;
      8'd183: quarter_sine = 11'd1848;
      8'd184: quarter_sine = 11'd1853;
      8'd185: quarter_sine = 11'd1858;
      8'd186: quarter_sine = 11'd1864;
      8'd187: quarter_sine = 11'd1869;
      8'd188: quarter_sine = 11'd1874;
      8'd189: quarter_sine = 11'd1879;
      8'd190: quarter_sine = 11'd1884;
      8'd191: quarter_sine = 11'd1889;
      8'd192: quarter_sine = 11'd1894;
      8'd193: quarter_sine = 11'd1898;
      8'd194: quarter_sine = 11'd1903;
      8'd195: quarter_sine = 11'd1908;
      8'd196: quarter_sine = 11'd1912;
      8'd197: quarter_sine = 11'd1917;
      8'd198: quarter_sine = 11'd1921;
      8'd199: quarter_sine = 11'd1925;
      8'd200: quarter_sine = 11'd1929;
      8'd201: quarter_sine = 11'd1934;
      8'd202: quarter_sine = 11'd1938;
      8'd203: quarter_sine = 11'd1942;
      8'd204: quarter_sine = 11'd1946;
      8'd205: quarter_sine = 11'd1950;
      8'd206: quarter_sine = 11'd1953;
      8'd207: quarter_sine = 11'd1957;
      8'd208: quarter_sine = 11'd1961;
      8'd209: quarter_sine = 11'd1964;
      8'd210: quarter_sine = 11'd1968;
      8'd211: quarter_sine = 11'd1971;
      8'd212: quarter_sine = 11'd1975;
      8'd213: quarter_sine = 11'd1978;
      8'd214: quarter_sine = 11'd1981;
      8'd215: quarter_sine = 11'd1984;
      8'd216: quarter_sine = 11'd1987;
      8'd217: quarter_sine = 11'd1990;
      8'd218: quarter_sine = 11'd1993;
      8'd219: quarter_sine = 11'd1996;
      8'd220: quarter_sine = 11'd1999;
      8'd221: quarter_sine = 11'd2001;
      8'd222: quarter_sine = 11'd2004;
      8'd223: quarter_sine = 11'd2006;
      8'd224: quarter_sine = 11'd2009;
      8'd225: quarter_sine = 11'd2011;
      8'd226: quarter_sine = 11'd2014;
      8'd227: quarter_sine = 11'd2016;
      8'd228: quarter_sine = 11'd2018;
      8'd229: quarter_sine = 11'd2020;
      8'd230: quarter_sine = 11'd2022;
      8'd231: quarter_sine = 11'd2024;
      8'd232: quarter_sine = 11'd2026;
      8'd233: quarter_sine = 11'd2028;
      8'd234: quarter_sine = 11'd2029;
      8'd235: quarter_sine = 11'd2031;
      8'd236: quarter_sine = 11'd2032;
      8'd237: quarter_sine = 11'd2034;
      8'd238: quarter_sine = 11'd2035;
      8'd239: quarter_sine = 11'd2037;
      8'd240: quarter_sine = 11'd2038;
      8'd241: quarter_sine = 11'd2039;
      8'd242: quarter_sine = 11'd2040;
      8'd243: quarter_sine = 11'd2041;
      8'd244: quarter_sine = 11'd2042;
      8'd245: quarter_sine = 11'd2043;
      8'd246: quarter_sine = 11'd2044;
      8'd247: quarter_sine = 11'd2044;
      8'd248: quarter_sine = 11'd2045;
      8'd249: quarter_sine = 11'd2045;
      8'd250: quarter_sine = 11'd2046;
      8'd251: quarter_sine = 11'd2046;
      8'd252: quarter_sine = 11'd2047;
      8'd253: quarter_sine = 11'd2047;
      8'd254: quarter_sine = 11'd2047;
      default: quarter_sine = 11'd2047;
    endcase
  endfunction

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

  // Digits of -v are the digits of v with the sign of each nonzero digit turned
  function automatic logic [17:0] negate_digits(input logic [17:0] digits, input logic negative);
    negate_digits = digits;
    for (int digit = 0; digit < 6; digit++)
      negate_digits[3 * digit + 2] = digits[3 * digit + 2] ^ (negative && (digits[3 * digit] || digits[3 * digit + 1]));
  endfunction

  // The mixers take cosine and negated sine as the six Booth digits of the
  // 12-bit value. The quadrant's sign only turns digits, so no negation
  // carry sits behind the table.
  function automatic logic [17:0] cosine_of(input logic [9:0] phase);
    logic [10:0] magnitude;
    logic [23:0] digits;
    magnitude = phase[8] ? quarter_sine(phase[7:0]) : quarter_sine(~phase[7:0]);
    digits = booth_digits(16'(magnitude));
    cosine_of = negate_digits(digits[17:0], phase[9] ^ phase[8]);
  endfunction

  function automatic logic [17:0] sine_negated_of(input logic [9:0] phase);
    logic [10:0] magnitude;
    logic [23:0] digits;
    magnitude = phase[8] ? quarter_sine(~phase[7:0]) : quarter_sine(phase[7:0]);
    digits = booth_digits(16'(magnitude));
    sine_negated_of = negate_digits(digits[17:0], !phase[9]);
  endfunction

  // Carry-save step: three words in, their sum and carry words out
  function automatic logic [63:0] compress(input logic [31:0] first, input logic [31:0] second, input logic [31:0] third);
    logic [31:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    compress = {first ^ second ^ third, carry[30:0], 1'b0};
  endfunction

  // Kogge-Stone adder. The word add has the offset's long wire in front and
  // six word registers behind it, and the plain sum maps to a slow carry
  // chain there.
  function automatic logic [31:0] prefix_sum(input logic [31:0] left, input logic [31:0] right);
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    carry_generate = left & right;
    carry_propagate = left ^ right;
    for (int distance = 1; distance < 32; distance *= 2) begin
      for (int position = 31; position >= distance; position--) begin
        carry_generate[position] = carry_generate[position] || (carry_propagate[position] && carry_generate[position - distance]);
        carry_propagate[position] = carry_propagate[position] && carry_propagate[position - distance];
      end
    end
    prefix_sum = (left ^ right) ^ {carry_generate[30:0], 1'b0};
  endfunction

  // Update start
  // Lane 0 steps line s two cycles before slot s, and lane 1 steps line
  // LANE_LINES + s LANE_LAG cycles later. Words written one per cycle in the
  // order 0, LANE_LINES, 1, LANE_LINES + 1 and so on, from the end of slot 2
  // on, therefore all change between the same two steps of their lines. A run
  // starts on the first slot 0 at least nine cycles after the registered
  // freq_valid, so the new words are first used by the group that starts 18
  // or more cycles after freq_valid at the port. The start flag is decoded a
  // cycle ahead, in slot 3.
  logic       waiting;
  logic [3:0] wait_count;
  logic       start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
      start <= 1'b0;
    end else begin
      if (freq_valid) begin
        waiting <= 1'b1;
        wait_count <= 4'd1;
      end else if (waiting) begin
        waiting <= !start;
        wait_count <= wait_count + 4'd1;
      end
      start <= waiting && !freq_valid && (wait_count >= 4'd8) && (slot == 2'd3);
    end
  end

  // Line select
  // The selected line index is Booth-recoded here, so the product stage only
  // selects rows and adds them. Each digit steers a whole row, so there is a
  // copy of the digits for every quarter of the rows, kept apart so that
  // synthesis does not merge them.
  logic             run;
  logic [2:0]       step;
  logic [2:0]       order;
  logic [2:0]       order_line;
  logic             select_valid;
  logic [2:0]       select_line;
  logic [23:0]      digits_next;
  logic [3:0][23:0] select_digits;

  assign order = start ? 3'd0 : step;
  assign order_line = order[0] ? 3'(LANE_LINES) + 3'(order[2:1]) : 3'(order[2:1]);
  assign digits_next = booth_digits(line_index[order_line]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      step <= '0;
      select_valid <= 1'b0;
      select_line <= '0;
    end else begin
      run <= (start || run) && (order != 3'(LINES - 1));
      step <= order + 3'd1;
      select_valid <= start || run;
      select_line <= order_line;
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_digits
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        select_digits[quarter] <= '0;
      else
        select_digits[quarter] <= digits_next;
    end
  end

  // Multiply
  // Only the low 32 bits of n_k x spacing are needed, so every row is cut at
  // bit 31. Rows 0 to 3 and rows 4 to 7 take the spacing from copies of
  // their own. A negative row is the inverted multiple plus one at its lowest
  // bit, and those ones are gathered in a ninth word. The nine words are
  // reduced in four carry-save steps before the only carry chain.
  logic [31:0] term [9];
  logic [63:0] reduction [7];
  logic [31:0] product;
  logic        product_valid;
  logic [2:0]  product_line;

  always_comb begin
    term[8] = '0;
    for (int digit = 0; digit < 8; digit++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [2:0]  code;
        logic [31:0] spacing;
        logic [31:0] row;
        code = select_digits[quarter][3 * digit +: 3];
        spacing = freq_spacing[digit / 4];
        row = (({32{code[0]}} & spacing) | ({32{code[1]}} & {spacing[30:0], 1'b0})) ^ {32{code[2]}};
        row = row << (2 * digit);
        term[digit][8 * quarter +: 8] = row[8 * quarter +: 8];
      end
      term[8][2 * digit] = select_digits[0][3 * digit + 2];
    end
    reduction[0] = compress(term[0], term[1], term[2]);
    reduction[1] = compress(term[3], term[4], term[5]);
    reduction[2] = compress(term[6], term[7], term[8]);
    reduction[3] = compress(reduction[0][63:32], reduction[0][31:0], reduction[1][63:32]);
    reduction[4] = compress(reduction[1][31:0], reduction[2][63:32], reduction[2][31:0]);
    reduction[5] = compress(reduction[3][63:32], reduction[3][31:0], reduction[4][63:32]);
    reduction[6] = compress(reduction[5][63:32], reduction[5][31:0], reduction[4][31:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      product_valid <= 1'b0;
      product_line <= '0;
    end else begin
      product <= reduction[6][63:32] + reduction[6][31:0];
      product_valid <= select_valid;
      product_line <= select_line;
    end
  end

  // Frequency words
  logic [31:0] word_next;
  logic [31:0] word [LINES];

  assign word_next = prefix_sum(freq_offset, product);

  for (genvar line = 0; line < LINES; line++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    pna_clock_gate u_word_gate (
      .clk(clk),
      .enable((product_valid && product_line == 3'(line))),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        value <= '0;
      else
        value <= word_next;
    end

    assign word[line] = value;
  end

  // Phase accumulators
  // Each lane's accumulators form a ring that turns on every step of one of
  // its lines, so the line being stepped is always at the ring's end. With
  // three lines a lane the ring holds in the idle slot.
  localparam int SELECT_COPIES = 4;

  logic [31:0] accumulator [2][LANE_LINES];
  logic [31:0] step_word [2];
  logic [9:0]  phase [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] position;
    logic [1:0] position_next;
    logic       ring_clk;

    assign position = slot + 2'd2 - 2'(LANE_LAG * lane);
    assign position_next = position + 2'd1;

    // Word select
    // One-hot copies of the next cycle's ring position, each steering a
    // quarter of the word. They reset to the position of slot 0, which is the
    // first cycle after reset.
    logic [LANE_LINES-1:0] select [SELECT_COPIES];

    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int line = 0; line < LANE_LINES; line++)
            select[copy][line] <= (2'(2 - LANE_LAG * lane) == 2'(line));
        end else begin
          for (int line = 0; line < LANE_LINES; line++)
            select[copy][line] <= (position_next == 2'(line));
        end
      end
    end

    always_comb begin
      step_word[lane] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int line = 0; line < LANE_LINES; line++) begin
          if (select[bit_index / (32 / SELECT_COPIES)][line])
            step_word[lane][bit_index] = word[lane * LANE_LINES + line][bit_index];
        end
      end
    end

    if (LANE_LINES < 4) begin : g_ring_gate
      pna_clock_gate u_ring_gate (
        .clk(clk),
        .enable(3'(position) < 3'(LANE_LINES)),
        .scan_en(scan_en),
        .gated_clk(ring_clk)
      );
    end else begin : g_ring_clock
      assign ring_clk = clk;
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 0; index < LANE_LINES; index++)
          accumulator[lane][index] <= '0;
      end else begin
        accumulator[lane][0] <= accumulator[lane][LANE_LINES - 1] + step_word[lane];
        for (int index = 1; index < LANE_LINES; index++)
          accumulator[lane][index] <= accumulator[lane][index - 1];
      end
    end

    // The idle slot's phase is never mixed into a line
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[lane] <= '0;
        cosine_digits[lane] <= cosine_of(10'd0);
        sine_negated_digits[lane] <= sine_negated_of(10'd0);
      end else begin
        phase[lane] <= accumulator[lane][LANE_LINES - 1][31:22];
        cosine_digits[lane] <= cosine_of(phase[lane]);
        sine_negated_digits[lane] <= sine_negated_of(phase[lane]);
      end
    end
  end

endmodule

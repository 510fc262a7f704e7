// Register file in clk_smp, served from the AHB slave's host port.
// Register accesses are answered in the cycle after the request. Entry accesses are passed on to
// the octave engine and answered when it is done. Line indices, the EPOCH load and the tile clear
// command wait for the epoch boundary, and the tiles' configuration buses are driven from here.
// A_WORD and B_WORD bypass the read multiplexer and are rounded in the cycle after the request.
module pna_regs
  import pna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [8:0]                     epoch_time,

  input  logic                           host_request,
  input  logic                           host_write,
  input  logic [15:0]                    host_address,
  input  logic [31:0]                    host_write_data,
  input  logic                           host_register_group,
  input  logic                           host_line_group,
  input  logic [3:0]                     host_word_low,
  input  logic [7:0]                     host_word_high,
  output logic                           host_done,
  output logic                           host_error,
  output logic [31:0]                    host_read_data,

  output logic                           entry_request,
  output logic                           entry_write,
  output logic [5:0]                     entry_channel,
  output logic [3:0]                     entry_octave,
  output logic [2:0]                     entry_slice,
  output logic [31:0]                    entry_write_data,
  input  logic                           entry_done,
  input  logic [31:0]                    entry_read_data,

  output logic                           epoch_load,
  output logic [31:0]                    epoch_load_value,
  output logic                           load_pending,
  input  logic [31:0]                    epoch_count,
  input  logic                           clear_busy,
  input  logic                           overflow_event,

  input  logic [TILES-1:0][3:0]          tile_status,
  input  logic                           loop_closed,
  input  logic [31:0]                    cut_frames,
  input  logic                           marker_sent,
  input  logic [31:0]                    offset_now,
  input  logic [31:0]                    spacing_now,
  input  logic [43:0]                    fit_a,
  input  logic [43:0]                    fit_b,

  output logic                           ctrl_closed,
  output logic [31:0]                    offset_word,
  output logic [31:0]                    spacing_word,
  output logic [31:0]                    c00,
  output logic [31:0]                    c01,
  output logic [31:0]                    c10,
  output logic [31:0]                    c11,
  output logic [31:0]                    kp_offset,
  output logic [31:0]                    ki_offset,
  output logic [31:0]                    kp_spacing,
  output logic [31:0]                    ki_spacing,
  output logic [31:0]                    limit_offset,
  output logic [31:0]                    limit_spacing,
  output logic [ALL_LINES-1:0][15:0]     line_index,

  output logic                           cfg_valid,
  output logic [5:0]                     cfg_addr,
  output logic [TILES-1:0][31:0]         cfg_data
);

  localparam logic [31:0] ID_VALUE = 32'h504E_4102;
  localparam logic [15:0] ENTRY_BASE = 16'h4000;
  localparam logic [15:0] ENTRY_END = 16'(32'h4000 + 512 * CHANNELS - 1);
  localparam int SETTINGS = 12;

  // Word index of each read/write setting: OFFSET_WORD and SPACING_WORD, then C00 to LIMIT_SPACING
  localparam logic [SETTINGS-1:0][4:0] SETTING_WORD = {
    5'd18, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd6, 5'd5
  };
  localparam logic [SETTINGS-1:0][31:0] SETTING_RESET = {
    32'h0000_1000, 32'h0010_0000, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0200_0000, 32'h0, 32'h0
  };

  // Address decode
  logic        line_hit;
  logic [4:0]  word_select;
  logic        register_hit;
  logic        line_group;
  logic        entry_range;
  logic        entry_access;
  logic        register_request;
  logic        mapped;
  logic        read_only;
  logic        register_write;
  logic        line_write;
  logic        rounded_hit;
  logic [31:0] read_value;
  logic [31:0] status_value;

  logic [SETTINGS-1:0][31:0]       setting;
  logic [ALL_LINES-1:0][15:0]      host_index;
  logic                            overflow_sticky;
  logic                            cut_sticky;

  // The groups and the one-hot word index come decoded with the address from the AHB slave
  assign word_select = host_address[6:2];
  assign register_hit = host_register_group;
  assign line_group = host_line_group;
  assign line_hit = line_group && 6'(word_select) < 6'(ALL_LINES);
  assign entry_range = host_address >= ENTRY_BASE && host_address <= ENTRY_END;
  assign entry_access = host_request && entry_range && host_address[8:5] != 4'd15 && host_address[4:2] < 3'd5 && host_address[1:0] == 2'd0;
  assign register_request = host_request && !entry_access;
  assign register_write = host_request && host_write && register_hit;
  assign line_write = host_request && host_write && line_hit;

  assign status_value = {
    11'd0,
    cut_sticky,
    tile_status[3][3], tile_status[2][3], tile_status[1][3], tile_status[0][3],
    tile_status[3][2], tile_status[2][2], tile_status[1][2], tile_status[0][2],
    tile_status[3][1], tile_status[2][1], tile_status[1][1], tile_status[0][1],
    tile_status[3][0], tile_status[2][0], tile_status[1][0], tile_status[0][0],
    loop_closed, overflow_sticky, load_pending, clear_busy
  };

  // Read multiplexer over the registers 0x0000 to 0x0048 and the line indices by word index
  // Every source has a select of its own, made from the decoded group and word bits, so no select
  // drives more than the 32 bits of one word.
  localparam int REGISTER_WORDS = 19;
  localparam logic [31:0] REGISTER_MAPPED = 32'h001F_FFFF;
  localparam logic [31:0] REGISTER_READ_ONLY = 32'h0018_0191;

  logic [REGISTER_WORDS-1:0][31:0] register_word;
  logic [31:0]                     word_hit;
  logic [REGISTER_WORDS-1:0]       register_select;
  logic [ALL_LINES-1:0]            line_select;

  always_comb begin
    register_word[0] = ID_VALUE;
    register_word[1] = {31'd0, ctrl_closed};
    register_word[2] = status_value;
    register_word[3] = epoch_count;
    register_word[4] = cut_frames;
    register_word[5] = setting[0];
    register_word[6] = setting[1];
    register_word[7] = offset_now;
    register_word[8] = spacing_now;
    for (int index = 2; index < SETTINGS; index++)
      register_word[SETTING_WORD[index]] = setting[index];
  end

  for (genvar index = 0; index < 32; index++) begin : g_word_hit
    assign word_hit[index] = host_word_low[index % 4] && host_word_high[index / 4];
  end

  for (genvar index = 0; index < REGISTER_WORDS; index++) begin : g_register_select
    assign register_select[index] = host_register_group && host_word_low[index % 4] && host_word_high[index / 4];
  end

  for (genvar line = 0; line < ALL_LINES; line++) begin : g_line_select
    assign line_select[line] = host_line_group && host_word_low[line % 4] && host_word_high[line / 4];
  end

  assign mapped = register_hit ? REGISTER_MAPPED[word_select] : line_hit;
  assign read_only = register_hit && REGISTER_READ_ONLY[word_select];
  assign rounded_hit = register_hit && (word_hit[19] || word_hit[20]);

  always_comb begin
    read_value = '0;
    for (int index = 0; index < REGISTER_WORDS; index++)
      if (register_select[index])
        read_value = read_value | register_word[index];
    for (int line = 0; line < ALL_LINES; line++)
      if (line_select[line])
        read_value[15:0] = read_value[15:0] | host_index[line];
  end

  // Host response
  // Only one access is in flight, so entry_done never meets host_request and can steer the
  // response register alone. An entry access loads it twice, and only the second load is sent.
  // A line index is sign-extended after the register, which keeps bit 15 from fanning out to
  // 16 bits of the multiplexer.
  logic        response_clk;
  logic [31:0] response_word;
  logic        response_line;
  logic [31:0] response_value;

  pna_clock_gate u_response_gate (
    .clk(clk),
    .enable(host_request || entry_done),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      host_done <= 1'b0;
    else
      host_done <= register_request || entry_done;
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_error <= 1'b0;
      response_word <= '0;
      response_line <= 1'b0;
    end else if (entry_done) begin
      host_error <= 1'b0;
      response_word <= entry_read_data;
      response_line <= 1'b0;
    end else begin
      host_error <= !mapped || (host_write && read_only);
      response_word <= read_value;
      response_line <= line_hit;
    end
  end

  // A_WORD and B_WORD, ((a + 2^11) >> 12) with -2^31 sent as -(2^31 - 1)
  // The high bits of a or b are taken in the request cycle straight from the fit's registers,
  // with the rounding bit, the saturation case and which 8-bit groups are all ones. The rounding
  // bit is added in the response cycle, with no carry chain longer than a group.
  localparam logic [31:0] BELOW_MARKER = MARKER_WORD - 32'd1;

  logic [43:0] common_source;
  logic        common_read;
  logic [31:0] common_word;
  logic        common_round;
  logic        common_saturate;
  logic [2:0]  common_full;
  logic [3:0]  common_carry;
  logic [31:0] common_sum;

  assign common_source = word_select[0] ? fit_a : fit_b;

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      common_read <= 1'b0;
      common_word <= '0;
      common_round <= 1'b0;
      common_saturate <= 1'b0;
      common_full <= '0;
    end else begin
      common_read <= !entry_done && rounded_hit;
      common_word <= common_source[43:12];
      common_round <= common_source[11];
      common_saturate <= common_source[43:12] == (common_source[11] ? BELOW_MARKER : MARKER_WORD);
      for (int group = 0; group < 3; group++)
        common_full[group] <= &common_source[12 + 8 * group +: 8];
    end
  end

  assign common_carry[0] = common_round;
  for (genvar group = 1; group < 4; group++) begin : g_common_carry
    assign common_carry[group] = common_carry[group - 1] && common_full[group - 1];
  end

  for (genvar group = 0; group < 4; group++) begin : g_common_sum
    assign common_sum[8 * group +: 8] = common_word[8 * group +: 8] + 8'(common_carry[group]);
  end

  assign response_value = response_line ? {{16{response_word[15]}}, response_word[15:0]} : response_word;
  assign host_read_data = common_read ? {common_sum[31:1], common_sum[0] || common_saturate} : response_value;

  // Entry request to the octave engine
  logic entry_clk;

  pna_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_access),
    .scan_en(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_request <= 1'b0;
    else
      entry_request <= entry_access;
  end

  always_ff @(posedge entry_clk) begin
    entry_write <= host_write;
    entry_channel <= 6'(host_address[15:9] - 7'd32);
    entry_octave <= host_address[8:5];
    entry_slice <= host_address[4:2];
    entry_write_data <= host_write_data;
  end

  // Settings
  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
    logic        setting_clk;
    logic [31:0] value;

    pna_clock_gate u_gate (
      .clk(clk),
      .enable(register_write && word_hit[SETTING_WORD[index]]),
      .scan_en(scan_en),
      .gated_clk(setting_clk)
    );

    always_ff @(posedge setting_clk or negedge rst_n) begin
      if (!rst_n)
        value <= SETTING_RESET[index];
      else
        value <= host_write_data;
    end

    assign setting[index] = value;
  end

  assign offset_word = setting[0];
  assign spacing_word = setting[1];
  assign c00 = setting[2];
  assign c01 = setting[3];
  assign c10 = setting[4];
  assign c11 = setting[5];
  assign kp_offset = setting[6];
  assign ki_offset = setting[7];
  assign kp_spacing = setting[8];
  assign ki_spacing = setting[9];
  assign limit_offset = setting[10];
  assign limit_spacing = setting[11];

  // Epoch boundary, t = 0, from a register because it selects the configuration words
  // epoch_time counts up by one every cycle, so t = 511 comes exactly one cycle before t = 0.
  logic epoch_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      epoch_boundary <= 1'b0;
    else
      epoch_boundary <= epoch_time == 9'd511;
  end

  // CTRL and STATUS
  logic status_write;
  logic tile_clear_write;
  logic tile_clear_pending;
  logic tile_clear_armed;
  logic [LINES:1] config_phase;

  assign status_write = register_write && word_hit[2];
  assign tile_clear_write = status_write && host_write_data[19:8] != 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_closed <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      if (register_write && word_hit[1])
        ctrl_closed <= host_write_data[0];
      if (overflow_event)
        overflow_sticky <= 1'b1;
      else if (status_write && host_write_data[2])
        overflow_sticky <= 1'b0;
    end
  end

  // A marker in the cycle of a clear keeps the flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cut_sticky <= 1'b0;
    else if (marker_sent)
      cut_sticky <= 1'b1;
    else if (status_write && host_write_data[20])
      cut_sticky <= 1'b0;
  end

  // A clear command written at the boundary itself waits for the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_clear_pending <= 1'b0;
      tile_clear_armed <= 1'b0;
    end else if (epoch_boundary) begin
      tile_clear_pending <= tile_clear_write;
      tile_clear_armed <= tile_clear_pending;
    end else begin
      if (tile_clear_write)
        tile_clear_pending <= 1'b1;
      if (config_phase[LINES])
        tile_clear_armed <= 1'b0;
    end
  end

  // EPOCH load at the boundary
  logic epoch_write;
  logic epoch_clk;

  assign epoch_write = register_write && word_hit[3];
  assign epoch_load = epoch_boundary && load_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_pending <= 1'b0;
    else if (epoch_write)
      load_pending <= 1'b1;
    else if (epoch_boundary)
      load_pending <= 1'b0;
  end

  pna_clock_gate u_epoch_gate (
    .clk(clk),
    .enable(epoch_write),
    .scan_en(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n)
      epoch_load_value <= '0;
    else
      epoch_load_value <= host_write_data;
  end

  // Line indices: host copy, and the copy in use from the boundary on
  for (genvar line = 0; line < ALL_LINES; line++) begin : g_line
    logic        index_clk;
    logic [15:0] index;

    pna_clock_gate u_gate (
      .clk(clk),
      .enable(line_write && word_hit[line]),
      .scan_en(scan_en),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n)
        index <= '0;
      else
        index <= host_write_data[15:0];
    end

    assign host_index[line] = index;
  end

  logic active_clk;

  pna_clock_gate u_active_gate (
    .clk(clk),
    .enable(epoch_boundary),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n)
      line_index <= '0;
    else
      line_index <= host_index;
  end

  // Tile configuration buses: line k in t = 1 + k, the clear command in t = 1 + LINES
  // config_phase[k] is high in t = 1 + k, so every word select comes straight from a register.
  logic                   config_clk;
  logic [TILES-1:0][15:0] config_value;
  logic [5:0]             config_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_phase <= '0;
      cfg_valid <= 1'b0;
    end else begin
      config_phase <= {config_phase[LINES-1:1], epoch_boundary};
      if (config_phase[LINES])
        cfg_valid <= tile_clear_armed;
      else
        cfg_valid <= epoch_boundary || config_phase != '0;
    end
  end

  pna_clock_gate u_config_gate (
    .clk(clk),
    .enable(epoch_boundary || config_phase != '0),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_comb begin
    config_address = '0;
    for (int step = 1; step < LINES; step++)
      if (config_phase[step])
        config_address = config_address | 6'(step);
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_addr <= '0;
    else if (epoch_boundary)
      cfg_addr <= '0;
    else if (config_phase[LINES])
      cfg_addr <= 6'd63;
    else
      cfg_addr <= config_address;
  end

  // Line 0 goes out in the boundary cycle itself, before the copy in use has been updated
  for (genvar tile = 0; tile < TILES; tile++) begin : g_config
    logic [15:0] line_word;

    always_comb begin
      line_word = '0;
      for (int step = 1; step < LINES; step++)
        line_word = line_word | (config_phase[step] ? line_index[tile * LINES + step] : 16'd0);
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n)
        config_value[tile] <= '0;
      else if (epoch_boundary)
        config_value[tile] <= host_index[tile * LINES];
      else if (config_phase[LINES])
        config_value[tile] <= 16'd1;
      else
        config_value[tile] <= line_word;
    end

    assign cfg_data[tile] = {{16{config_value[tile][15]}}, config_value[tile]};
  end

endmodule

// Register file in clk_smp, served from the AHB slave's host port.
// Register accesses are answered in the cycle after the request. Entry accesses are passed on to
// the octave engine and answered when it is done. Line indices, the EPOCH load and the tile clear
// command wait for the epoch boundary, and the tiles' configuration buses are driven from here.
module pna_regs
  import pna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           epoch_boundary,

  input  logic                           host_request,
  input  logic                           host_write,
  input  logic [15:0]                    host_address,
  input  logic [31:0]                    host_write_data,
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
  input  logic [31:0]                    offset_now,
  input  logic [31:0]                    spacing_now,
  input  logic [31:0]                    word_a,
  input  logic [31:0]                    word_b,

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

  localparam logic [31:0] ID_VALUE = 32'h504E_4101;
  localparam logic [15:0] ENTRY_BASE = 16'h4000;
  localparam logic [15:0] ENTRY_END = 16'(32'h4000 + 512 * CHANNELS - 1);
  localparam int SETTINGS = 12;

  // Read/write settings, in address order from OFFSET_WORD
  localparam logic [SETTINGS-1:0][15:0] SETTING_ADDRESS = {
    16'h0048, 16'h0044, 16'h0040, 16'h003C, 16'h0038, 16'h0034,
    16'h0030, 16'h002C, 16'h0028, 16'h0024, 16'h0018, 16'h0014
  };
  localparam logic [SETTINGS-1:0][31:0] SETTING_RESET = {
    32'h0000_1000, 32'h0010_0000, 32'h0, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0200_0000, 32'h0, 32'h0
  };

  // Address decode
  logic        line_hit;
  logic [4:0]  line_select;
  logic        entry_range;
  logic        entry_access;
  logic        register_request;
  logic        mapped;
  logic        read_only;
  logic        write_hit;
  logic [31:0] read_value;
  logic [31:0] status_value;

  logic [SETTINGS-1:0][31:0]       setting;
  logic [ALL_LINES-1:0][15:0]      host_index;
  logic                            overflow_sticky;

  assign line_select = host_address[6:2];
  assign line_hit = host_address[15:7] == 9'h002 && host_address[1:0] == 2'd0 && 6'(line_select) < 6'(ALL_LINES);
  assign entry_range = host_address >= ENTRY_BASE && host_address <= ENTRY_END;
  assign entry_access = host_request && entry_range && host_address[8:5] != 4'd15 && host_address[4:2] < 3'd5 && host_address[1:0] == 2'd0;
  assign register_request = host_request && !entry_access;
  assign write_hit = register_request && host_write && mapped && !read_only;

  assign status_value = {
    12'd0,
    tile_status[3][3], tile_status[2][3], tile_status[1][3], tile_status[0][3],
    tile_status[3][2], tile_status[2][2], tile_status[1][2], tile_status[0][2],
    tile_status[3][1], tile_status[2][1], tile_status[1][1], tile_status[0][1],
    tile_status[3][0], tile_status[2][0], tile_status[1][0], tile_status[0][0],
    loop_closed, overflow_sticky, load_pending, clear_busy
  };

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    read_only = 1'b0;
    case (host_address)
      16'h0000: begin
        read_value = ID_VALUE;
        read_only = 1'b1;
      end
      16'h0004: read_value = {31'd0, ctrl_closed};
      16'h0008: read_value = status_value;
      16'h000C: read_value = epoch_count;
      16'h0010: begin
        read_value = cut_frames;
        read_only = 1'b1;
      end
      16'h0014: read_value = setting[0];
      16'h0018: read_value = setting[1];
      16'h001C: begin
        read_value = offset_now;
        read_only = 1'b1;
      end
      16'h0020: begin
        read_value = spacing_now;
        read_only = 1'b1;
      end
      16'h0024: read_value = setting[2];
      16'h0028: read_value = setting[3];
      16'h002C: read_value = setting[4];
      16'h0030: read_value = setting[5];
      16'h0034: read_value = setting[6];
      16'h0038: read_value = setting[7];
      16'h003C: read_value = setting[8];
      16'h0040: read_value = setting[9];
      16'h0044: read_value = setting[10];
      16'h0048: read_value = setting[11];
      16'h004C: begin
        read_value = word_a;
        read_only = 1'b1;
      end
      16'h0050: begin
        read_value = word_b;
        read_only = 1'b1;
      end
      default: begin
        if (line_hit)
          read_value = {{16{host_index[line_select][15]}}, host_index[line_select]};
        mapped = line_hit;
      end
    endcase
  end

  // Host response
  logic response_clk;

  pna_clock_gate u_response_gate (
    .clk(clk),
    .enable(register_request || entry_done),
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
      host_read_data <= '0;
    end else if (register_request) begin
      host_error <= !mapped || (host_write && read_only);
      host_read_data <= read_value;
    end else begin
      host_error <= 1'b0;
      host_read_data <= entry_read_data;
    end
  end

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
      .enable(write_hit && host_address == SETTING_ADDRESS[index]),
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

  // CTRL and STATUS
  logic status_write;
  logic tile_clear_write;
  logic tile_clear_pending;
  logic tile_clear_armed;
  logic [3:0] config_step;

  assign status_write = write_hit && host_address == 16'h0008;
  assign tile_clear_write = status_write && host_write_data[19:8] != 12'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_closed <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      if (write_hit && host_address == 16'h0004)
        ctrl_closed <= host_write_data[0];
      if (overflow_event)
        overflow_sticky <= 1'b1;
      else if (status_write && host_write_data[2])
        overflow_sticky <= 1'b0;
    end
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
      if (config_step == 4'(LINES))
        tile_clear_armed <= 1'b0;
    end
  end

  // EPOCH load at the boundary
  logic epoch_write;
  logic epoch_clk;

  assign epoch_write = write_hit && host_address == 16'h000C;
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
      .enable(write_hit && line_hit && line_select == 5'(line)),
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
  logic                   config_clk;
  logic [TILES-1:0][15:0] config_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_step <= '0;
      cfg_valid <= 1'b0;
    end else begin
      if (epoch_boundary)
        config_step <= 4'd1;
      else if (config_step == 4'(LINES))
        config_step <= '0;
      else if (config_step != 4'd0)
        config_step <= config_step + 4'd1;
      if (config_step == 4'(LINES))
        cfg_valid <= tile_clear_armed;
      else
        cfg_valid <= epoch_boundary || config_step != 4'd0;
    end
  end

  pna_clock_gate u_config_gate (
    .clk(clk),
    .enable(epoch_boundary || config_step != 4'd0),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_addr <= '0;
    else if (epoch_boundary)
      cfg_addr <= '0;
    else if (config_step == 4'(LINES))
      cfg_addr <= 6'd63;
    else
      cfg_addr <= 6'(config_step);
  end

  // Line 0 goes out in the boundary cycle itself, before the copy in use has been updated
  for (genvar tile = 0; tile < TILES; tile++) begin : g_config
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n)
        config_value[tile] <= '0;
      else if (epoch_boundary)
        config_value[tile] <= host_index[tile * LINES];
      else if (config_step == 4'(LINES))
        config_value[tile] <= 16'd1;
      else
        config_value[tile] <= line_index[tile * LINES + 32'(config_step[2:0])];
    end

    assign cfg_data[tile] = {{16{config_value[tile][15]}}, config_value[tile]};
  end

endmodule

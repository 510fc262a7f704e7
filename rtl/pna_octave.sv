// Octave accumulator engine
//
// Once per epoch the pass updates octave 0 of every channel and the one octave k >= 1 that the
// epoch count selects. Each update reads the entry on port A, folds in the channel's word over six
// pipeline stages and writes the entry back eight cycles after the read. Updates start every third
// cycle and alternate between the banks, so a bank's read registers hold one entry for six cycles.
// Clears also use port A, and host entry accesses use port B only in cycles in which port A is idle.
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

  localparam int BANKS = 2;
  localparam logic [7:0] LAST_ADDRESS = 8'd254;
  localparam logic [4:0] LAST_PAIR = 5'(CHANNELS / 2 - 1);

  // Port A registers
  logic [BANKS-1:0] port_enable;
  logic [BANKS-1:0] port_write;
  logic [7:0]       port_address [BANKS];
  logic [31:0]      port_data [ENTRY_SLICES];
  logic [31:0]      write_data [ENTRY_SLICES];

  // Pass sequencer
  logic       pass_pending;
  logic       pass_running;
  logic [1:0] issue_wait;
  logic       launch;
  logic       issue;
  logic [4:0] pair;
  logic [1:0] step;
  logic [7:0] pair_base;
  logic [3:0] second_octave;
  logic       second_valid;
  logic [3:0] next_second_octave;
  logic       next_second_valid;
  logic       last_step;
  logic       last_update;
  logic [7:0] issue_address;

  assign launch = (pass_start || pass_pending) && !clear_busy;
  assign issue = launch || (pass_running && (issue_wait == 2'd0));
  assign last_step = second_valid ? (step == 2'd3) : (step == 2'd1);
  assign last_update = last_step && (pair == LAST_PAIR);
  assign issue_address = pair_base + (step[1] ? {4'd0, second_octave} : 8'd0);

  // Octave k >= 1 is due when the lowest zero bit of the epoch count is bit k - 1
  always_comb begin
    next_second_octave = 4'd0;
    next_second_valid = 1'b0;
    for (int position = OCTAVES - 2; position >= 0; position--) begin
      if (!epoch_count[position]) begin
        next_second_octave = 4'(position + 1);
        next_second_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      pass_running <= 1'b0;
      issue_wait <= '0;
      pair <= '0;
      step <= '0;
      pair_base <= '0;
      second_octave <= '0;
      second_valid <= 1'b0;
      sample_channel <= '0;
    end else begin
      if (pass_start && clear_busy)
        pass_pending <= 1'b1;
      else if (launch)
        pass_pending <= 1'b0;

      if (launch) begin
        second_octave <= next_second_octave;
        second_valid <= next_second_valid;
      end

      if (issue) begin
        sample_channel <= {pair, step[0]};
        issue_wait <= 2'd2;
        pass_running <= !last_update;
        if (last_update) begin
          pair <= '0;
          step <= '0;
          pair_base <= '0;
        end else if (last_step) begin
          pair <= pair + 5'd1;
          step <= '0;
          pair_base <= pair_base + 8'd15;
        end else begin
          step <= step + 2'd1;
        end
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
    end
  end

  // Update pipeline
  logic       read_cycle;
  logic       data_cycle;
  logic       stage1;
  logic       stage2;
  logic       stage3;
  logic       stage4;
  logic       stage5;
  logic       stage6;
  logic       closing;
  logic       update_bank;
  logic       update_last;
  logic [7:0] update_address;
  logic       late_bank;
  logic       late_last;
  logic [7:0] late_address;
  logic       write_bank;
  logic       write_last;
  logic [7:0] write_address;
  logic       freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      data_cycle <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      stage5 <= 1'b0;
      stage6 <= 1'b0;
      closing <= 1'b0;
      pass_busy <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      read_cycle <= issue;
      data_cycle <= read_cycle;
      stage1 <= data_cycle;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
      stage6 <= stage5;
      closing <= stage6 && write_last;
      overflow_event <= stage6 && freeze;

      if (launch)
        pass_busy <= 1'b1;
      else if (closing)
        pass_busy <= 1'b0;
    end
  end

  // Each of these holds for the three cycles between updates
  always_ff @(posedge clk) begin
    if (issue) begin
      update_bank <= step[0];
      update_last <= last_update;
      update_address <= issue_address;
    end

    if (data_cycle) begin
      late_bank <= update_bank;
      late_last <= update_last;
      late_address <= update_address;
    end

    if (stage3) begin
      write_bank <= late_bank;
      write_last <= late_last;
      write_address <= late_address;
    end
  end

  // Port A schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      port_enable <= '1;
      port_write <= '1;
      for (int bank = 0; bank < BANKS; bank++)
        port_address[bank] <= '0;
    end else if (epoch_load) begin
      clear_busy <= 1'b1;
      port_enable <= '1;
      port_write <= '1;
      for (int bank = 0; bank < BANKS; bank++)
        port_address[bank] <= '0;
    end else if (clear_busy) begin
      for (int bank = 0; bank < BANKS; bank++)
        port_address[bank] <= port_address[bank] + 8'd1;
      if (port_address[0] == LAST_ADDRESS) begin
        clear_busy <= 1'b0;
        port_enable <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (issue && (step[0] == 1'(bank))) begin
          port_enable[bank] <= 1'b1;
          port_write[bank] <= 1'b0;
          port_address[bank] <= issue_address;
        end else if (stage6 && (write_bank == 1'(bank))) begin
          port_enable[bank] <= 1'b1;
          port_write[bank] <= 1'b1;
          port_address[bank] <= write_address;
        end else begin
          port_enable[bank] <= 1'b0;
        end
      end
    end
  end

  // Memories and read registers
  logic [31:0] a_read_data [BANKS][ENTRY_SLICES];
  logic [31:0] b_read_data [BANKS][ENTRY_SLICES];
  logic [31:0] entry_data [BANKS][ENTRY_SLICES];
  logic [31:0] snapshot [BANKS][ENTRY_SLICES];

  logic [BANKS-1:0][ENTRY_SLICES-1:0] host_enable;
  logic                               request_write;
  logic [7:0]                         request_address;
  logic [31:0]                        request_data;
  logic                               snapshot_load;
  logic                               snapshot_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : g_slice
      logic        a_clk;
      logic        b_clk;
      logic [31:0] a_word;
      logic [31:0] b_word;

      pna_sram_2p u_sram (
        .clk(clk),
        .a_enable(port_enable[bank]),
        .a_write(port_write[bank]),
        .a_address(port_address[bank]),
        .a_write_data(port_data[slice]),
        .a_read_data(a_read_data[bank][slice]),
        .b_enable(host_enable[bank][slice]),
        .b_write(request_write),
        .b_address(request_address),
        .b_write_data(request_data),
        .b_read_data(b_read_data[bank][slice])
      );

      // The macro's read data arrives late in the cycle, so it goes straight into these registers
      pna_clock_gate u_a_gate (
        .clk(clk),
        .enable(data_cycle && (update_bank == 1'(bank))),
        .scan_en(scan_en),
        .gated_clk(a_clk)
      );

      always_ff @(posedge a_clk) begin
        a_word <= a_read_data[bank][slice];
      end

      assign entry_data[bank][slice] = a_word;

      pna_clock_gate u_b_gate (
        .clk(clk),
        .enable(snapshot_load && (snapshot_bank == 1'(bank))),
        .scan_en(scan_en),
        .gated_clk(b_clk)
      );

      always_ff @(posedge b_clk) begin
        b_word <= b_read_data[bank][slice];
      end

      assign snapshot[bank][slice] = b_word;
    end
  end

  // Entry fields for stages 5 and 6, which a bank's read registers hold until its next read six cycles on
  logic [31:0] old_x1;
  logic [31:0] old_x2;
  logic [61:0] old_sum;
  logic [1:0]  old_fill;
  logic [31:0] old_count;

  assign old_x1 = entry_data[write_bank][0];
  assign old_x2 = entry_data[write_bank][1];
  assign old_sum = {entry_data[write_bank][3][29:0], entry_data[write_bank][2]};
  assign old_fill = entry_data[write_bank][3][31:30];
  assign old_count = entry_data[write_bank][4];

  // Stage 1: second difference
  logic        sample_clk;
  logic        stage1_clk;
  logic [31:0] sample;
  logic [31:0] sample_kept;
  logic [31:0] difference;

  pna_clock_gate u_sample_gate (
    .clk(clk),
    .enable(read_cycle),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= sample_word;
  end

  pna_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    difference <= sample - {entry_data[late_bank][0][30:0], 1'b0} + entry_data[late_bank][1];
    sample_kept <= sample;
  end

  // Stage 2: magnitude
  logic        stage2_clk;
  logic [31:0] magnitude;

  pna_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    magnitude <= difference[31] ? -difference : difference;
  end

  // Stage 3: square as six 16 x 8 products
  logic        stage3_clk;
  logic [15:0] high_half;
  logic [15:0] low_half;
  logic [22:0] high_by_high_top;
  logic [23:0] high_by_high_bottom;
  logic [23:0] high_by_low_top;
  logic [23:0] high_by_low_bottom;
  logic [23:0] low_by_low_top;
  logic [23:0] low_by_low_bottom;

  // The magnitude is at most 2^31, so high_half is at most 2^15 and the top product has 23 bits
  assign high_half = magnitude[31:16];
  assign low_half = magnitude[15:0];

  pna_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    high_by_high_top <= high_half * high_half[15:8];
    high_by_high_bottom <= high_half * high_half[7:0];
    high_by_low_top <= high_half * low_half[15:8];
    high_by_low_bottom <= high_half * low_half[7:0];
    low_by_low_top <= low_half * low_half[15:8];
    low_by_low_bottom <= low_half * low_half[7:0];
  end

  // Stage 4: square
  logic        stage4_clk;
  logic [62:0] square;
  logic [31:0] sample_last;

  pna_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage4),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    square <= {high_by_high_top, 40'd0}
            + {7'd0, high_by_high_bottom, 32'd0}
            + {14'd0, high_by_low_top, 25'd0}
            + {22'd0, high_by_low_bottom, 17'd0}
            + {31'd0, low_by_low_top, 8'd0}
            + {39'd0, low_by_low_bottom};
    sample_last <= sample_kept;
  end

  // Stage 5: sum and limit
  logic        stage5_clk;
  logic [62:0] next_total;
  logic [61:0] total;
  logic        limit;

  assign next_total = {1'b0, old_sum} + square;

  pna_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage5),
    .scan_en(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    total <= next_total[61:0];
    limit <= next_total[62] || (old_count == '1);
  end

  // Stage 6: update rule
  logic [31:0] new_x1;
  logic [31:0] new_x2;
  logic [61:0] new_sum;
  logic [1:0]  new_fill;
  logic [31:0] new_count;

  always_comb begin
    new_x1 = old_x1;
    new_x2 = old_x2;
    new_sum = old_sum;
    new_fill = old_fill;
    new_count = old_count;
    freeze = 1'b0;
    case (old_fill)
      2'd0: begin
        new_x1 = sample_last;
        new_fill = 2'd1;
      end
      2'd1: begin
        new_x1 = sample_last;
        new_x2 = old_x1;
        new_fill = 2'd2;
      end
      2'd2: begin
        if (limit) begin
          new_fill = 2'd3;
          freeze = 1'b1;
        end else begin
          new_x1 = sample_last;
          new_x2 = old_x1;
          new_sum = total;
          new_count = old_count + 32'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign write_data[0] = new_x1;
  assign write_data[1] = new_x2;
  assign write_data[2] = new_sum[31:0];
  assign write_data[3] = {new_fill, new_sum[61:32]};
  assign write_data[4] = new_count;

  // Write data, zero during a clear
  for (genvar slice = 0; slice < ENTRY_SLICES; slice++) begin : g_port_data
    logic        data_clk;
    logic [31:0] data_word;

    pna_clock_gate u_gate (
      .clk(clk),
      .enable(epoch_load || stage6),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        data_word <= '0;
      else if (epoch_load)
        data_word <= '0;
      else
        data_word <= write_data[slice];
    end

    assign port_data[slice] = data_word;
  end

  // Epoch counter
  logic count_clk;

  pna_clock_gate u_count_gate (
    .clk(clk),
    .enable(epoch_load || closing),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      epoch_count <= '0;
    else if (epoch_load)
      epoch_count <= epoch_load_value;
    else
      epoch_count <= epoch_count + 32'd1;
  end

  // Host entry requests
  logic       request_clk;
  logic       request_waiting;
  logic       request_bank;
  logic [2:0] request_slice;
  logic [4:0] entry_pair;
  logic       entry_free;
  logic       serve;
  logic       access_write;
  logic       access_read;
  logic       snapshot_ready;
  logic       reply;
  logic       reply_clk;
  logic [BANKS-1:0][ENTRY_SLICES-1:0] host_select;

  assign entry_pair = entry_channel[5:1];

  pna_clock_gate u_request_gate (
    .clk(clk),
    .enable(entry_request),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  // 16 x pair wraps for pair 16, which the subtraction then brings back to 240
  always_ff @(posedge request_clk) begin
    request_write <= entry_write;
    request_bank <= entry_channel[0];
    request_address <= {entry_pair[3:0], 4'd0} - {3'd0, entry_pair} + {4'd0, entry_octave};
    request_slice <= entry_slice;
    request_data <= entry_write_data;
  end

  // Port A is idle whenever this holds, and stays idle through the next cycle's port B access
  assign entry_free = !(clear_busy || pass_busy || pass_pending || pass_start || epoch_load || load_pending);
  assign serve = request_waiting && entry_free;
  assign reply = snapshot_ready || (serve && !request_write && (request_slice != 3'd0));

  always_comb begin
    host_select = '0;
    if (serve && request_write)
      host_select[request_bank][request_slice] = 1'b1;
    else if (serve && (request_slice == 3'd0))
      host_select[request_bank] = '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_waiting <= 1'b0;
      host_enable <= '0;
      access_write <= 1'b0;
      access_read <= 1'b0;
      snapshot_load <= 1'b0;
      snapshot_ready <= 1'b0;
      snapshot_bank <= 1'b0;
      entry_done <= 1'b0;
    end else begin
      if (entry_request)
        request_waiting <= 1'b1;
      else if (serve)
        request_waiting <= 1'b0;

      host_enable <= host_select;
      access_write <= serve && request_write;
      access_read <= serve && !request_write && (request_slice == 3'd0);
      snapshot_load <= access_read;
      snapshot_ready <= snapshot_load;
      entry_done <= access_write || reply;

      if (serve && !request_write && (request_slice == 3'd0))
        snapshot_bank <= request_bank;
    end
  end

  pna_clock_gate u_reply_gate (
    .clk(clk),
    .enable(reply),
    .scan_en(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    entry_read_data <= snapshot[snapshot_bank][request_slice];
  end

  // Schedule checks, idle while the registers are still in reset
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(epoch_load && (pass_busy || pass_pending)));
      assert (!(epoch_boundary && (pass_busy || pass_pending)));
      assert (!(entry_request && request_waiting));
    end
  end

endmodule

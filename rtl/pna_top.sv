// Mitewort-PNA top level: four tiles, the comb fit and loop, the stream, the octave engine and the AHB-Lite slave
module pna_top
  import pna_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic [11:0] adc0_data,
  input  logic        adc0_strobe,
  input  logic [11:0] adc1_data,
  input  logic        adc1_strobe,
  input  logic [11:0] adc2_data,
  input  logic        adc2_strobe,
  input  logic [11:0] adc3_data,
  input  logic        adc3_strobe,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks
  logic clk_smp_tree;
  logic clk_fab_tree;

  pna_clock_mux u_smp_clock_mux (
    .clk_func(clk_smp),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(clk_smp_tree)
  );

  pna_clock_mux u_fab_clock_mux (
    .clk_func(clk_fab),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk_out(clk_fab_tree)
  );

  // Resets, each domain's own and the other domain's as a running flag
  logic smp_reset_n;
  logic fab_reset_n;
  logic smp_released;
  logic fab_released;
  logic smp_release_seen;
  logic fab_release_seen;
  logic smp_running;
  logic fab_running;

  pna_reset_sync u_smp_reset (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_sync_n(smp_reset_n)
  );

  pna_reset_sync u_fab_reset (
    .clk(clk_fab_tree),
    .rst_n(rst_fab_n),
    .test_mode(test_mode),
    .rst_sync_n(fab_reset_n)
  );

  pna_reset_sync u_smp_release (
    .clk(clk_fab_tree),
    .rst_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_sync_n(smp_released)
  );

  pna_reset_sync u_fab_release (
    .clk(clk_smp_tree),
    .rst_n(rst_fab_n),
    .test_mode(test_mode),
    .rst_sync_n(fab_released)
  );

  // A released flag falls the moment the other port falls, so it passes two
  // more stages before any logic sees it. Otherwise registers that take it at
  // one edge could see the fall on different sides of that edge and disagree.
  // The local port clears the stages, so that the flag has refilled when the
  // local synchronizer releases.
  pna_sync u_smp_running (
    .clk(clk_fab_tree),
    .rst_n(rst_fab_n),
    .d(smp_released),
    .q(smp_release_seen)
  );

  pna_sync u_fab_running (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_n),
    .d(fab_released),
    .q(fab_release_seen)
  );

  // Test mode bypasses these stages too, as it does the synchronizers
  assign smp_running = test_mode ? smp_released : smp_release_seen;
  assign fab_running = test_mode ? fab_released : fab_release_seen;

  // ADC alignment
  // The tiles stay in reset until adc0 has strobed, so that its strobes fall
  // in slot 3 after every reset at which adc0 is strobing. The strobe passes
  // two register stages before it starts the schedule; their depth, not their
  // place, sets the release. An ADC that has not strobed within four cycles of
  // the release is taken as stopped, and its later strobes fall in any slot.
  logic       adc0_strobe_west;
  logic       adc0_strobe_spine;
  logic [2:0] strobe_wait;
  logic       strobe_overdue;
  logic       schedule_started;
  logic       schedule_run;

  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n) begin
      adc0_strobe_west <= 1'b0;
      adc0_strobe_spine <= 1'b0;
    end else begin
      adc0_strobe_west <= adc0_strobe;
      adc0_strobe_spine <= adc0_strobe_west;
    end
  end

  assign strobe_overdue = strobe_wait == 3'd6;

  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n)
      strobe_wait <= '0;
    else if (!strobe_overdue)
      strobe_wait <= strobe_wait + 3'd1;
  end

  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n)
      schedule_started <= 1'b0;
    else if (adc0_strobe_spine || strobe_overdue)
      schedule_started <= 1'b1;
  end

  // Test mode does not wait for a strobe
  assign schedule_run = schedule_started || test_mode;

  // Tile resets, a bit per tile; the bits are equal, and synthesis keeps one register for all four
  logic [TILES-1:0] tile_reset_n;

  logic [TILES-1:0] tile_reset_held_n;

  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n)
      tile_reset_held_n <= '0;
    else
      tile_reset_held_n <= {TILES{schedule_run}};
  end

  // While scan shifts, the port drives the tile resets, since these registers carry chain data
  assign tile_reset_n = (test_mode && scan_en) ? {TILES{rst_smp_n}} : tile_reset_held_n;

  // Epoch schedule: epoch_time is t, which reads 0 when the tiles' p reads 507
  localparam int BOUNDARY_P = 507;

  logic [8:0] epoch_time;
  logic       epoch_boundary;
  logic       epoch_running;
  logic       pass_start;

  // Held at p = 510 until the schedule starts, then runs with the tiles' p
  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n)
      epoch_time <= 9'(2 * EPOCH_CYCLES - 2 - BOUNDARY_P);
    else if (schedule_run)
      epoch_time <= epoch_time + 9'd1;
  end

  assign epoch_boundary = epoch_time == 9'd0;
  assign pass_start = epoch_running && epoch_time == 9'd144;

  // The cycles before the first boundary belong to no epoch
  always_ff @(posedge clk_smp_tree or negedge smp_reset_n) begin
    if (!smp_reset_n)
      epoch_running <= 1'b0;
    else if (epoch_boundary)
      epoch_running <= 1'b1;
  end

  // Tiles
  logic [TILES-1:0]          tile_phase_valid;
  logic [TILES-1:0][2:0]     tile_phase_line;
  logic [TILES-1:0][31:0]    tile_phase_data;
  logic [TILES-1:0][3:0]     tile_status;
  logic [TILES-1:0][7:0]     tile_scan_out;
  logic                      cfg_valid;
  logic [5:0]                cfg_addr;
  logic [TILES-1:0][31:0]    cfg_data;
  logic                      freq_valid;
  logic [31:0]               freq_offset;
  logic [31:0]               freq_spacing;

  pna_tile u_tile0 (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(tile_reset_n[0]),
    .adc_data(adc0_data),
    .adc_strobe(adc0_strobe),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data[0]),
    .freq_valid(freq_valid),
    .freq_offset(freq_offset),
    .freq_spacing(freq_spacing),
    .phase_valid(tile_phase_valid[0]),
    .phase_line(tile_phase_line[0]),
    .phase_data(tile_phase_data[0]),
    .status(tile_status[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(tile_scan_out[0])
  );

  pna_tile u_tile1 (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(tile_reset_n[1]),
    .adc_data(adc1_data),
    .adc_strobe(adc1_strobe),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data[1]),
    .freq_valid(freq_valid),
    .freq_offset(freq_offset),
    .freq_spacing(freq_spacing),
    .phase_valid(tile_phase_valid[1]),
    .phase_line(tile_phase_line[1]),
    .phase_data(tile_phase_data[1]),
    .status(tile_status[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[0]),
    .scan_out(tile_scan_out[1])
  );

  pna_tile u_tile2 (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(tile_reset_n[2]),
    .adc_data(adc2_data),
    .adc_strobe(adc2_strobe),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data[2]),
    .freq_valid(freq_valid),
    .freq_offset(freq_offset),
    .freq_spacing(freq_spacing),
    .phase_valid(tile_phase_valid[2]),
    .phase_line(tile_phase_line[2]),
    .phase_data(tile_phase_data[2]),
    .status(tile_status[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[1]),
    .scan_out(tile_scan_out[2])
  );

  pna_tile u_tile3 (
    .clk_smp(clk_smp_tree),
    .rst_smp_n(tile_reset_n[3]),
    .adc_data(adc3_data),
    .adc_strobe(adc3_strobe),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data[3]),
    .freq_valid(freq_valid),
    .freq_offset(freq_offset),
    .freq_spacing(freq_spacing),
    .phase_valid(tile_phase_valid[3]),
    .phase_line(tile_phase_line[3]),
    .phase_data(tile_phase_data[3]),
    .status(tile_status[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(tile_scan_out[2]),
    .scan_out(tile_scan_out[3])
  );

  // Gather
  logic [TILES-1:0][3:0]        status_word;
  logic                         read_half;
  logic [1:0][31:0]             read_phase;
  logic [1:0][31:0]             read_previous;
  logic [1:0][15:0]             read_index;
  logic                         previous_shift;
  logic                         residual_load;
  logic                         residual_write;
  logic                         residual_half;
  logic [1:0][31:0]             residual_word;
  logic [CHANNELS-1:0][31:0]    frame_word;
  logic [43:0]                  fit_a;
  logic [43:0]                  fit_b;
  logic [31:0]                  word_a;
  logic [31:0]                  word_b;
  logic [5:0]                   sample_channel;
  logic [31:0]                  sample_word;

  pna_gather u_gather (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .tile_phase_valid(tile_phase_valid),
    .tile_phase_data(tile_phase_data),
    .tile_status(tile_status),
    .status(status_word),
    .read_half(read_half),
    .previous_shift(previous_shift),
    .previous_rotate(residual_load),
    .read_phase(read_phase),
    .read_previous(read_previous),
    .residual_write(residual_write),
    .residual_half(residual_half),
    .residual_word(residual_word),
    .frame_word(frame_word),
    .fit_a(fit_a),
    .fit_b(fit_b),
    .sample_channel(sample_channel),
    .sample_word(sample_word)
  );

  // Fit, with the multipliers shared by the loop and the residuals
  logic [31:0]          c00;
  logic [31:0]          c01;
  logic [31:0]          c10;
  logic [31:0]          c11;
  logic [ALL_LINES-1:0][15:0] line_index;
  logic                 loop_load;
  logic [1:0][16:0]     loop_x;
  logic [1:0][32:0]     loop_y;
  logic [1:0][49:0]     product;

  pna_fit u_fit (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .epoch_running(epoch_running),
    .epoch_time(epoch_time),
    .c00(c00),
    .c01(c01),
    .c10(c10),
    .c11(c11),
    .line_index(line_index),
    .read_half(read_half),
    .read_phase(read_phase),
    .read_previous(read_previous),
    .previous_shift(previous_shift),
    .read_index(read_index),
    .residual_load(residual_load),
    .loop_load(loop_load),
    .loop_x(loop_x),
    .loop_y(loop_y),
    .product(product),
    .fit_a(fit_a),
    .fit_b(fit_b),
    .word_a(word_a),
    .word_b(word_b)
  );

  pna_residual u_residual (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .load(residual_load),
    .half(read_half),
    .read_phase(read_previous),
    .read_index(read_index),
    .fit_a(fit_a),
    .fit_b(fit_b),
    .product(product),
    .write(residual_write),
    .write_half(residual_half),
    .write_word(residual_word)
  );

  // Loop
  logic        ctrl_closed;
  logic [31:0] offset_word;
  logic [31:0] spacing_word;
  logic [31:0] kp_offset;
  logic [31:0] ki_offset;
  logic [31:0] kp_spacing;
  logic [31:0] ki_spacing;
  logic [31:0] limit_offset;
  logic [31:0] limit_spacing;
  logic        loop_closed;

  pna_loop u_loop (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .epoch_running(epoch_running),
    .epoch_time(epoch_time),
    .fit_a(fit_a),
    .fit_b(fit_b),
    .ctrl_closed(ctrl_closed),
    .offset_word(offset_word),
    .spacing_word(spacing_word),
    .kp_offset(kp_offset),
    .ki_offset(ki_offset),
    .kp_spacing(kp_spacing),
    .ki_spacing(ki_spacing),
    .limit_offset(limit_offset),
    .limit_spacing(limit_spacing),
    .operand_load(loop_load),
    .operand_x(loop_x),
    .operand_y(loop_y),
    .product(product),
    .freq_valid(freq_valid),
    .freq_offset(freq_offset),
    .freq_spacing(freq_spacing),
    .loop_closed(loop_closed)
  );

  // Stream
  logic [31:0]               cut_frames;
  logic                      marker_sent;

  pna_stream u_stream (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .epoch_running(epoch_running),
    .epoch_time(epoch_time),
    .frame_word(frame_word),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_ready(res_ready),
    .cut_frames(cut_frames),
    .marker_sent(marker_sent)
  );

  // Octave engine
  logic        epoch_load;
  logic [31:0] epoch_load_value;
  logic        load_pending;
  logic [31:0] epoch_count;
  logic        clear_busy;
  logic        overflow_event;
  logic        entry_request;
  logic        entry_write;
  logic [5:0]  entry_channel;
  logic [3:0]  entry_octave;
  logic [2:0]  entry_slice;
  logic [31:0] entry_write_data;
  logic        entry_done;
  logic [31:0] entry_read_data;

  pna_octave u_octave (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .epoch_boundary(epoch_boundary),
    .pass_start(pass_start),
    .epoch_load(epoch_load),
    .epoch_load_value(epoch_load_value),
    .load_pending(load_pending),
    .epoch_count(epoch_count),
    .clear_busy(clear_busy),
    .pass_busy(),
    .overflow_event(overflow_event),
    .sample_channel(sample_channel),
    .sample_word(sample_word),
    .entry_request(entry_request),
    .entry_write(entry_write),
    .entry_channel(entry_channel),
    .entry_octave(entry_octave),
    .entry_slice(entry_slice),
    .entry_write_data(entry_write_data),
    .entry_done(entry_done),
    .entry_read_data(entry_read_data)
  );

  // Registers and host port
  logic        host_request;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_write_data;
  logic        host_register_group;
  logic        host_line_group;
  logic [3:0]  host_word_low;
  logic [7:0]  host_word_high;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_read_data;

  pna_regs u_regs (
    .clk(clk_smp_tree),
    .rst_n(smp_reset_n),
    .scan_en(scan_en),
    .epoch_time(epoch_time),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_register_group(host_register_group),
    .host_line_group(host_line_group),
    .host_word_low(host_word_low),
    .host_word_high(host_word_high),
    .host_done(host_done),
    .host_error(host_error),
    .host_read_data(host_read_data),
    .entry_request(entry_request),
    .entry_write(entry_write),
    .entry_channel(entry_channel),
    .entry_octave(entry_octave),
    .entry_slice(entry_slice),
    .entry_write_data(entry_write_data),
    .entry_done(entry_done),
    .entry_read_data(entry_read_data),
    .epoch_load(epoch_load),
    .epoch_load_value(epoch_load_value),
    .load_pending(load_pending),
    .epoch_count(epoch_count),
    .clear_busy(clear_busy),
    .overflow_event(overflow_event),
    .tile_status(status_word),
    .loop_closed(loop_closed),
    .cut_frames(cut_frames),
    .marker_sent(marker_sent),
    .offset_now(freq_offset),
    .spacing_now(freq_spacing),
    .fit_a(fit_a),
    .fit_b(fit_b),
    .ctrl_closed(ctrl_closed),
    .offset_word(offset_word),
    .spacing_word(spacing_word),
    .c00(c00),
    .c01(c01),
    .c10(c10),
    .c11(c11),
    .kp_offset(kp_offset),
    .ki_offset(ki_offset),
    .kp_spacing(kp_spacing),
    .ki_spacing(ki_spacing),
    .limit_offset(limit_offset),
    .limit_spacing(limit_spacing),
    .line_index(line_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  pna_ahb u_ahb (
    .clk_fab(clk_fab_tree),
    .rst_fab_port_n(rst_fab_n),
    .rst_fab_n(fab_reset_n),
    .smp_running(smp_running),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hready),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata),
    .clk_smp(clk_smp_tree),
    .rst_smp_n(smp_reset_n),
    .fab_running(fab_running),
    .scan_en(scan_en),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_register_group(host_register_group),
    .host_line_group(host_line_group),
    .host_word_low(host_word_low),
    .host_word_high(host_word_high),
    .host_done(host_done),
    .host_error(host_error),
    .host_read_data(host_read_data)
  );

  // Scan outputs are tied low here because the flow stitches the top's segments after tile 3
  assign scan_out = '0;

endmodule

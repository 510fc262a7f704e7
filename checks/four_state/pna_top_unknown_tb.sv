// Four-state testbench of pna_top from power-up through both resets, after which no control output may be unknown
`timescale 1ns / 1ps

module pna_top_unknown_tb;

  localparam real SMP_PERIOD = 7.352;
  localparam real FAB_PERIOD = 10.0;
  localparam real FAB_PHASE = 3.1;
  localparam real RESET_NS = 30.0;
  localparam real EDGE_GUARD = 0.4;
  localparam int LINES_ALL = 24;

  // Clocks
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_smp_n = 1'b1;
  logic rst_fab_n = 1'b1;

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #(FAB_PHASE);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // Device under test
  logic [11:0] adc_data [4];
  logic [3:0]  adc_strobe = 4'b0000;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0000;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [31:0] res_data;
  wire         res_valid;
  wire         res_last;
  logic        res_ready = 1'b1;
  wire  [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  pna_top dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .adc0_data     (adc_data[0]),
    .adc0_strobe   (adc_strobe[0]),
    .adc1_data     (adc_data[1]),
    .adc1_strobe   (adc_strobe[1]),
    .adc2_data     (adc_data[2]),
    .adc2_strobe   (adc_strobe[2]),
    .adc3_data     (adc_data[3]),
    .adc3_strobe   (adc_strobe[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .clk_scan      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Findings, reported once per signal and reset with their count
  bit    checking = 1'b0;
  string phase_name = "power-up";
  int    unknowns = 0;
  int    smp_samples = 0;
  int    fab_samples = 0;
  int    frames = 0;
  int    words = 0;
  string seen_name [$];
  string seen_phase [$];
  int    seen_count [$];
  real   seen_first [$];
  real   seen_last [$];

  task automatic unknown(input string name, input string value);
    int found;
    unknowns++;
    found = -1;
    foreach (seen_name[index]) begin
      if (seen_name[index] == name && seen_phase[index] == phase_name) found = index;
    end
    if (found < 0) begin
      $display("UNKNOWN %s = %s at %0.3f ns, after %s", name, value, $realtime, phase_name);
      seen_name.push_back(name);
      seen_phase.push_back(phase_name);
      seen_count.push_back(1);
      seen_first.push_back($realtime);
      seen_last.push_back($realtime);
    end else begin
      seen_count[found]++;
      seen_last[found] = $realtime;
    end
  endtask

  task automatic summary();
    foreach (seen_name[index]) begin
      $display("UNKNOWN %s after %s: %0d samples from %0.3f to %0.3f ns", seen_name[index], seen_phase[index],
               seen_count[index], seen_first[index], seen_last[index]);
    end
  endtask

  // Always known, and known when its qualifier is high
  `define KNOWN(signal) if ((^(signal)) === 1'bx) unknown(`"signal`", $sformatf("%b", signal));
  `define KNOWN_WHEN(qualifier, signal) if ((qualifier) === 1'b1 && (^(signal)) === 1'bx) unknown(`"signal`", $sformatf("%b", signal));

  // Both sides of every tile port that carries control, and its data while valid
  `define TILE_PORTS(tile) \
    `KNOWN(tile.rst_smp_n) \
    `KNOWN(tile.cfg_valid) \
    `KNOWN_WHEN(tile.cfg_valid, tile.cfg_addr) \
    `KNOWN_WHEN(tile.cfg_valid, tile.cfg_data) \
    `KNOWN(tile.freq_valid) \
    `KNOWN_WHEN(tile.freq_valid, tile.freq_offset) \
    `KNOWN_WHEN(tile.freq_valid, tile.freq_spacing) \
    `KNOWN(tile.phase_valid) \
    `KNOWN_WHEN(tile.phase_valid, tile.phase_line) \
    `KNOWN_WHEN(tile.phase_valid, tile.phase_data) \
    `KNOWN(tile.status) \
    `KNOWN(tile.scan_out)

  // Stream, STATUS and tile ports on clk_smp. STATUS is taken as the register
  // file forms it, because its sticky flags reach the ports only when read.
  always @(negedge clk_smp) begin
    if (checking) begin
      smp_samples++;
      `KNOWN(res_valid)
      `KNOWN(res_last)
      `KNOWN_WHEN(res_valid, res_data)
      `KNOWN(scan_out)
      `KNOWN(dut.u_regs.status_value)
      `TILE_PORTS(dut.u_tile0)
      `TILE_PORTS(dut.u_tile1)
      `TILE_PORTS(dut.u_tile2)
      `TILE_PORTS(dut.u_tile3)
    end
  end

  // SRAM enables of every wrapper, listed by the run script, with write and
  // address while enabled. The kit's model takes an unknown enable as no
  // access, so an unknown there would go unseen.
  always @(negedge clk_smp) begin
    if (checking) begin
      `include "sram_checks.svh"
    end
  end

  // AHB-Lite outputs on clk_fab, with read data while hreadyout is high
  always @(negedge clk_fab) begin
    if (checking) begin
      fab_samples++;
      `KNOWN(ahb_hreadyout)
      `KNOWN(ahb_hresp)
      `KNOWN_WHEN(ahb_hreadyout, ahb_hrdata)
    end
  end

  always @(negedge clk_smp) begin
    if (checking && res_valid === 1'b1 && res_ready) begin
      words++;
      if (res_last === 1'b1) frames++;
    end
  end

  // ADC strobes in slot 3 of the tiles' count, with known pseudo-random samples
  int cycle = -4;
  int free_count = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) cycle <= -4;
    else cycle <= cycle + 1;
  end

  always @(negedge clk_smp) begin
    free_count <= free_count + 1;
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    for (int tile = 0; tile < 4; tile++) begin
      adc_strobe[tile] <= rst_smp_n ? ((cycle + 4) % 4 == 3) : (free_count % 4 == 3);
      adc_data[tile] <= noise[12 * (tile % 2) +: 12] ^ 12'(tile * 291);
    end
  end

  // AHB-Lite master
  logic [31:0] read_data;
  logic        read_error;
  int          transfers = 0;

  // With now set, the address phase is driven at once, so that the next rising edge samples it
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit now = 1'b0);
    int waited;
    if (!now) @(negedge clk_fab);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge clk_fab);
    @(negedge clk_fab);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : 32'h0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 4000) begin
      @(negedge clk_fab);
      waited++;
    end
    if (waited >= 4000) finish($sformatf("transfer to %h never ended", address));
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
    transfers++;
  endtask

  function automatic string response();
    if (read_error === 1'b1) return "ERROR";
    if (read_error === 1'b0) return "OKAY";
    return "unknown";
  endfunction

  task automatic ahb_read(input logic [15:0] address, input bit now = 1'b0);
    ahb_transfer(1'b0, address, 32'h0, now);
  endtask

  task automatic first_access();
    ahb_read(16'h0008, 1'b1);
    $display("  first access: STATUS %h %s", read_data, response());
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
  endtask

  // Register sweep: every register, then every slice of two entries, slice 0 first
  task automatic read_registers();
    for (int address = 'h00; address <= 'h50; address += 4) begin
      ahb_read(16'(address));
      $display("  read %h: %h %s", address, read_data, response());
    end
    for (int line = 0; line < LINES_ALL; line++) ahb_read(16'('h100 + 4 * line));
    for (int slice = 0; slice < 5; slice++) ahb_read(16'('h4000 + 4 * slice));
    for (int slice = 0; slice < 5; slice++) ahb_read(16'('h4000 + 512 * 25 + 32 * 14 + 4 * slice));
    $display("  read %h: %h %s", 16'('h4000 + 512 * 25 + 32 * 14 + 16), read_data, response());
  endtask

  task automatic configure();
    for (int line = 0; line < LINES_ALL; line++) ahb_write(16'('h100 + 4 * line), 32'(2 * line - 23));
    ahb_write(16'h0024, 32'h02AA_AAAB);
    ahb_write(16'h0030, 32'h0003_8FCE);
    ahb_write(16'h0014, 32'h4000_3039);
    ahb_write(16'h0018, 32'h0200_0309);
    ahb_write(16'h0008, 32'h000F_FF04);
  endtask

  // Resets last exactly RESET_NS, asserted and released clear of both clocks' edges
  function automatic bit clear_of_edges(input realtime moment);
    real phase;
    phase = moment - SMP_PERIOD / 2.0;
    phase = phase - SMP_PERIOD * $floor(phase / SMP_PERIOD);
    if (phase < EDGE_GUARD || SMP_PERIOD - phase < EDGE_GUARD) return 1'b0;
    phase = moment - FAB_PHASE;
    phase = phase - FAB_PERIOD * $floor(phase / FAB_PERIOD);
    if (phase < EDGE_GUARD || FAB_PERIOD - phase < EDGE_GUARD) return 1'b0;
    return 1'b1;
  endfunction

  task automatic pulse_reset(input bit smp, input bit fab, input string name);
    while (!clear_of_edges($realtime) || !clear_of_edges($realtime + RESET_NS)) #(0.13);
    if (smp) rst_smp_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    phase_name = name;
    checking = 1'b1;
    $display("%s released at %0.3f ns", name, $realtime);
  endtask

  task automatic wait_valid();
    int waited;
    waited = 0;
    while (res_valid !== 1'b1 && waited < 1000) begin
      @(negedge clk_smp);
      waited++;
    end
  endtask

  task automatic wait_frames(input int count);
    int start;
    int waited;
    start = frames;
    waited = 0;
    while (frames < start + count && waited < 3000) begin
      @(negedge clk_smp);
      waited++;
    end
    if (frames < start + count) $display("note: %0d of %0d frames after %s", frames - start, count, phase_name);
  endtask

  bit power_up_unknown;

  task automatic finish(input string stop);
    $display("%0d clk_smp and %0d clk_fab samples, %0d stream words, %0d frames, %0d transfers",
             smp_samples, fab_samples, words, frames, transfers);
    summary();
    if (!power_up_unknown) $display("UNKNOWN CHECK FAIL: the design did not start unknown");
    else if (unknowns != 0) $display("UNKNOWN CHECK FAIL: %0d unknown samples", unknowns);
    else if (stop != "") $display("UNKNOWN CHECK FAIL: %s", stop);
    else if (frames < 5) $display("UNKNOWN CHECK FAIL: only %0d frames were streamed", frames);
    else $display("UNKNOWN CHECK PASS");
    $finish;
  endtask

  // Power-up, then each reset alone in mid-traffic, each followed by an access in its first cycle
  initial begin
    #(200.0);

    // The run proves nothing unless the design starts unknown
    power_up_unknown = (^res_valid) === 1'bx && (^ahb_hreadyout) === 1'bx && (^dut.u_tile0.status) === 1'bx &&
                       (^dut.u_tile0.u_fir.u_history.read_data) === 1'bx;
    $display("power-up: res_valid %b, ahb_hreadyout %b, tile 0 status %b, tile 0 SRAM output %h", res_valid,
             ahb_hreadyout, dut.u_tile0.status, dut.u_tile0.u_fir.u_history.read_data);

    // Both resets from power-up, then an access in the first cycle
    pulse_reset(1'b1, 1'b1, "both resets");
    first_access();
    configure();
    repeat (300) @(negedge clk_smp);
    read_registers();
    wait_frames(2);

    // rst_smp_n alone while a frame streams and a register read crosses
    wait_valid();
    fork
      ahb_read(16'h0000);
      begin
        repeat (5) @(negedge clk_smp);
        pulse_reset(1'b1, 1'b0, "rst_smp_n alone");
      end
    join
    first_access();
    configure();
    repeat (300) @(negedge clk_smp);
    read_registers();
    wait_frames(2);

    // rst_fab_n alone while an entry read waits
    fork
      ahb_read(16'h4000);
      begin
        repeat (6) @(negedge clk_fab);
        pulse_reset(1'b0, 1'b1, "rst_fab_n alone");
      end
    join
    first_access();
    read_registers();
    wait_frames(1);

    finish("");
  end

  initial begin
    #(200_000.0);
    finish("watchdog");
  end

endmodule

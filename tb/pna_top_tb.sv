// Self-checking top-level testbench of pna_top, driven by the cases under tests/cases
`timescale 1ns / 1ps

module pna_top_tb;
  import pna_pkg::*;

  localparam int WORDS = 2 + TILES * LINES;
  localparam int EPOCH = 512;
  localparam int SCRIPT_ROWS = 4096;
  localparam int STREAM_WORDS = 16384;
  localparam int SAMPLES = 8192;
  localparam int MAX_EPOCHS = 64;
  localparam real FAB_PERIOD = 10.0;
  localparam real FAB_PHASE = 3.1;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SCAN_PHASE = 5.3;
  localparam real RESET_NS = 30.0;
  localparam real EDGE_GUARD = 0.4;
  localparam int MEET_REACH = 8;

  // Case folder from the project root; a patched copy of the bench is built with its own
`ifdef PNA_CASES
  localparam string CASES = `PNA_CASES;
`else
  localparam string CASES = "tests/cases";
`endif

  // Script opcodes, shared with model/gen_cases.py
  localparam int OP_WAIT = 'h01;
  localparam int OP_AHB = 'h02;
  localparam int OP_POLL = 'h03;
  localparam int OP_VERSION = 'h04;
  localparam int OP_XRESET = 'h06;
  localparam int OP_FIRST = 'h07;
  localparam int OP_RANDRESET = 'h08;
  localparam int OP_SEGMENT = 'h09;
  localparam int OP_CANDIDATES = 'h0A;
  localparam int OP_LATENCY = 'h0B;
  localparam int OP_READY_LOW = 'h0C;
  localparam int OP_FAULT = 'h0D;
  localparam int OP_CHECK_STREAM = 'h0E;
  localparam int OP_LOCK = 'h0F;
  localparam int OP_FIGURES = 'h10;
  localparam int OP_END = 'h11;
  localparam int OP_MEET = 'h12;
  localparam int OP_EXPECT = 'h13;
  localparam int OP_LATENCY_CHECK = 'h14;
  localparam int OP_OUTPUT_LATENCY = 'h15;
  localparam int OP_PHASED_RESET = 'h16;

  localparam int SMP = 1;
  localparam int FAB = 2;
  localparam int DURING_RESET = 'hFF;
  localparam int AT_RESET = 'hFE;
  localparam logic [31:0] MARKER = 32'h8000_0000;

  // Clocks and resets
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_fab_n = 1'b0;
  real smp_period = 7.352;

  // Test mode runs both domains on clk_scan with the functional clocks stopped.
  // The tiles then count p from the first edge at which the reset port is high
  // and do not wait for an adc0 strobe.
  bit scan_clocked = 1'b0;
  real smp_edge_period;
  real smp_edge_phase;
  real fab_edge_period;
  real fab_edge_phase;
  wire smp_clock = scan_clocked ? clk_scan : clk_smp;
  wire fab_clock = scan_clocked ? clk_scan : clk_fab;

  initial begin
    string name;
    if ($value$plusargs("test=%s", name)) scan_clocked = name == "test_mode";
    if ($value$plusargs("period_ns=%f", smp_period)) begin
      $display("clk_smp period %0.3f ns", smp_period);
    end
    smp_edge_period = scan_clocked ? SCAN_PERIOD : smp_period;
    smp_edge_phase = scan_clocked ? SCAN_PHASE : smp_period / 2.0;
    fab_edge_period = scan_clocked ? SCAN_PERIOD : FAB_PERIOD;
    fab_edge_phase = scan_clocked ? SCAN_PHASE : FAB_PHASE;
    if (scan_clocked) begin
      $display("test mode, both domains on clk_scan at %0.1f ns", SCAN_PERIOD);
    end else begin
      forever begin
        #(smp_period / 2.0);
        clk_smp = ~clk_smp;
      end
    end
  end

  initial begin
    #(FAB_PHASE);
    forever begin
      if (!scan_clocked) clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin
    #(SCAN_PHASE);
    forever begin
      if (scan_clocked) clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Device under test
  logic [11:0] adc_data [TILES];
  logic [TILES-1:0] adc_strobe;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic hready_low;
  logic [31:0] res_data;
  logic res_valid;
  logic res_last;
  logic res_ready;
  logic [7:0] scan_out;

  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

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
    .ahb_hsize     (ahb_hsize),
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
    .clk_scan      (clk_scan),
    .test_mode     (scan_clocked),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Cycle count from p = 0 of the current segment. In functional mode the tiles start from the first
  // adc0 strobe that the top registers after rst_smp_n rises, so the count is unknown until then.
  localparam int UNSTARTED = -(1 << 20);
  int cyc = UNSTARTED;
  int segment = -1;
  bit quiet = 1'b1;

  // Failure and watchdog
  string test_name;
  bit finished = 1'b0;
  bit verbose = 1'b0;

  // +keep_going lists every failed check of a run instead of stopping at the first. The run still fails,
  // and a stream that failed is not checked again until the next segment.
  bit keep_going = 1'b0;
  int failures = 0;
  bit stream_failed = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      $display("BENCH FAIL %s: %s at %0.3f ns, segment %0d cycle %0d", test_name, reason, $realtime, segment, cyc);
    end
    failures++;
    if (keep_going && reason != "watchdog") return;
    finished = 1'b1;
    $finish;
    forever #1000;
  endtask

  initial begin
    keep_going = $test$plusargs("keep_going");
    #(1_000_000);
    fail("watchdog");
  end

  // Case files
  int unsigned script [SCRIPT_ROWS][9];
  int script_rows = 0;
  logic [32:0] stream_mem [STREAM_WORDS];
  logic [47:0] adc_mem [SAMPLES];

  int candidates = 1;
  int candidate_words = 0;
  int output_latency = 0;
  int latency_of [32];
  int segment_base [16];
  int segment_count [16];
  int segment_rows = 0;
  int unsigned version [64][5];
  int versions = 0;
  int ready_start [32];
  int ready_end [32];
  int ready_rows = 0;
  int fault_group [64];
  int fault_tile [64];
  int fault_mask [64];
  int fault_data [64][4];
  int fault_rows = 0;

  task automatic load_cases();
    int fd;
    int count;
    string header;
    int unsigned row [9];
    string path;

    path = {CASES, "/", test_name, "_script.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    void'($fgets(header, fd));
    script_rows = 0;
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", row[0], row[1], row[2], row[3], row[4],
                      row[5], row[6], row[7], row[8]);
      if (count != 9) break;
      case (row[0])
        OP_CANDIDATES: begin
          candidates = int'(row[1]);
          candidate_words = int'(row[2]);
        end
        OP_LATENCY: latency_of[row[1]] = int'(row[2]);
        OP_OUTPUT_LATENCY: output_latency = int'(row[1]);
        OP_SEGMENT: begin
          segment_base[segment_rows] = int'(row[1]);
          segment_count[segment_rows] = int'(row[2]);
          segment_rows++;
        end
        OP_VERSION: begin
          for (int i = 0; i < 5; i++) version[versions][i] = row[i + 1];
          versions++;
        end
        OP_READY_LOW: begin
          ready_start[ready_rows] = int'(row[1]);
          ready_end[ready_rows] = int'(row[2]);
          ready_rows++;
        end
        OP_FAULT: begin
          fault_group[fault_rows] = int'(row[1]);
          fault_tile[fault_rows] = int'(row[2]);
          fault_mask[fault_rows] = int'(row[3]);
          for (int i = 0; i < 4; i++) fault_data[fault_rows][i] = int'(row[i + 4]);
          fault_rows++;
        end
        default: begin
          for (int i = 0; i < 9; i++) script[script_rows][i] = row[i];
          script_rows++;
        end
      endcase
    end
    $fclose(fd);
    if (script_rows == 0 || segment_rows == 0) fail({"empty or broken ", path});

    path = {CASES, "/", test_name, "_stream.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    $fclose(fd);
    $readmemh(path, stream_mem, 0, candidates * candidate_words - 1);

    // A run may bring ADC samples of its own
    path = {CASES, "/", test_name, "_adc.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      path = {CASES, "/adc.hex"};
      fd = $fopen(path, "r");
    end
    if (fd == 0) fail({"cannot open ", path});
    $fclose(fd);
    $readmemh(path, adc_mem);
  endtask

  // R is the first clk_smp edge at which rst_smp_n is high, and S begins the first cycle from R + 1 on
  // in which adc0_strobe is high. p reads 0 in the cycle that begins at S + 5, so the strobe at S + 4
  // carries sample 0. With no strobe in the cycles that begin at R + 1 to R + 4, S is taken as R + 5.
  int since_release = -1;
  int strobe_gap = 0;

  always @(posedge smp_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cyc <= scan_clocked ? -1 : UNSTARTED;
      since_release <= -1;
    end else begin
      since_release <= since_release + 1;
      if (cyc != UNSTARTED) begin
        cyc <= cyc + 1;
      end else if (since_release >= 1 && (adc_strobe[0] === 1'b1 || since_release == 5)) begin
        cyc <= -4;
        strobe_gap <= since_release;
      end
    end
  end

  // ADC strobes. In functional mode every ADC strobes once in four clk_smp cycles at one fixed phase,
  // through resets, as an ADC on a quarter of clk_smp does, and the samples follow p from S on.
  // In test mode the strobes follow p, since the top does not wait for a strobe there.
  // Faults of segment 0 come from the case.
  localparam int STROBE_PHASE = 1;
  int strobe_count = 0;
  bit adc_running = 1'b1;

  always @(negedge smp_clock) begin
    int slot;
    int group;
    int sample;
    strobe_count <= strobe_count + 1;
    for (int tile = 0; tile < TILES; tile++) begin
      if (!rst_smp_n || cyc < -4) begin
        adc_strobe[tile] <= adc_running && (strobe_count % 4) == (scan_clocked ? 3 : STROBE_PHASE);
        adc_data[tile] <= 12'h000;
      end else begin
        slot = (cyc + 4) % 4;
        group = (cyc + 4) / 4 - 1;
        sample = group + 1;
        adc_strobe[tile] <= scan_clocked ? slot == 3 : adc_running && (strobe_count % 4) == STROBE_PHASE;
        adc_data[tile] <= (quiet || sample >= SAMPLES) ? 12'h000 : adc_mem[sample][12*tile +: 12];
        if (segment == 0) begin
          for (int i = 0; i < fault_rows; i++) begin
            if (fault_group[i] == group && fault_tile[i] == tile) begin
              adc_strobe[tile] <= fault_mask[i][slot];
              adc_data[tile] <= fault_mask[i][slot] ? fault_data[i][slot][11:0] : 12'h000;
            end
          end
        end
      end
    end
  end

  // Stream sink. A held marker waits with res_ready low until hold_until.
  bit hold_ready = 1'b0;
  int hold_until = 0;

  function automatic bit ready_at(input int cycle);
    if (segment != 0) return 1'b1;
    if (hold_ready && cycle < hold_until) return 1'b0;
    for (int i = 0; i < ready_rows; i++) begin
      if (cycle >= ready_start[i] && cycle < ready_end[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge smp_clock) res_ready <= ready_at(cyc);

  bit segment_open = 1'b0;
  int received = 0;
  bit [31:0] alive;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b1;
  logic [32:0] prev_word;
  int presented_at = 0;
  int frame_words = 0;
  int frames_done = 0;
  int frame_size_min = 1 << 30;
  int frame_size_max = 0;
  int latency_min = 1 << 30;
  int latency_max = -(1 << 30);
  int reset_negedges = 0;
  logic [31:0] word_a [MAX_EPOCHS];
  logic [31:0] word_b [MAX_EPOCHS];
  bit whole_frame [MAX_EPOCHS];
  logic [31:0] frame_a;
  logic [31:0] frame_b;
  bit frame_cut = 1'b0;

  // Expected stream of a segment: its SEGMENT row, or the one that an EXPECT row set for the segments after it.
  // An EXPECT row may also let every latency candidate match again from the next segment.
  int stream_base = 0;
  int stream_count = 0;
  int expect_base = -1;
  int expect_count = 0;
  bit expect_fresh = 1'b0;

  task automatic open_segment();
    int row;
    segment++;
    segment_open = 1'b1;
    received = 0;
    prev_valid = 1'b0;
    frame_words = 0;
    frames_done = 0;
    frame_cut = 1'b0;
    latency_min = 1 << 30;
    latency_max = -(1 << 30);
    for (int e = 0; e < MAX_EPOCHS; e++) whole_frame[e] = 1'b0;
    row = segment < segment_rows ? segment : segment_rows - 1;
    stream_base = expect_base >= 0 ? expect_base : segment_base[row];
    stream_count = expect_base >= 0 ? expect_count : segment_count[row];
    if (expect_fresh || stream_failed) alive = '1;
    stream_failed = 1'b0;
  endtask

  // Output latency of a segment's first frame, which no stall can delay
  task automatic check_first_latency(input int latency);
    int strobe;
    if (output_latency == 0 || scan_clocked || latency == output_latency) return;
    strobe = presented_at - output_latency;
    strobe = strobe - (((strobe - 3) % 4) + 4) % 4;
    fail($sformatf("output latency %0d after the reset with the first strobe %0d cycles after R, expected %0d (res_valid first high in cycle %0d, %0d cycles after the strobe in cycle %0d)",
                   latency, strobe_gap, output_latency, presented_at, presented_at - strobe, strobe));
    stream_failed = 1'b1;
  endtask

  always @(negedge smp_clock) begin
    logic [32:0] word;
    int index;
    bit match;
    if (!rst_smp_n) begin
      reset_negedges++;
      if (reset_negedges > 1 && res_valid === 1'b1) fail("res_valid high while clk_smp is in reset");
      prev_valid = 1'b0;
    end else if (segment < 0 || !segment_open) begin
      reset_negedges = 0;
      if (res_valid !== 1'b0) fail("res_valid high before the first segment");
    end else begin
      reset_negedges = 0;
      word = {res_last, res_data};
      if (prev_valid && !prev_ready && (res_valid !== 1'b1 || word !== prev_word)) begin
        fail($sformatf("presented word %h changed to valid %b word %h before it was taken",
                       prev_word, res_valid, word));
      end
      if (res_valid === 1'b1 && !(prev_valid && !prev_ready)) presented_at = cyc;
      if (res_valid !== 1'b0 && res_valid !== 1'b1) fail("res_valid unknown");
      if (res_valid === 1'b1 && ready_at(cyc) && !stream_failed) begin
        if (received == 0 && word[31:0] != MARKER) check_first_latency(presented_at - 507);
        if (received >= stream_count) begin
          fail($sformatf("unexpected stream word %h", word));
          stream_failed = 1'b1;
        end
        index = stream_base + received;
        match = 1'b0;
        for (int c = 0; c < candidates; c++) begin
          if (alive[c] && stream_mem[c * candidate_words + index] !== word) alive[c] = 1'b0;
          if (alive[c]) match = 1'b1;
        end
        if (!match && !stream_failed) begin
          fail($sformatf("stream word %0d (frame %0d, word %0d) got last %b data %h, expected last %b data %h",
                         received, frames_done, frame_words, word[32], word[31:0],
                         stream_mem[index][32], stream_mem[index][31:0]));
          stream_failed = 1'b1;
        end

        // Framing and figures
        if (frame_words == 0 && word[31:0] != MARKER) begin
          if (presented_at - (EPOCH * frames_done + 507) < latency_min) latency_min = presented_at - (EPOCH * frames_done + 507);
          if (presented_at - (EPOCH * frames_done + 507) > latency_max) latency_max = presented_at - (EPOCH * frames_done + 507);
        end
        if (frame_words == 0) frame_a = word[31:0];
        if (frame_words == 1) frame_b = word[31:0];
        if (word[31:0] == MARKER) frame_cut = 1'b1;
        frame_words++;
        received++;
        if (word[32]) begin
          if (!frame_cut && frame_words == WORDS && frames_done < MAX_EPOCHS) begin
            word_a[frames_done] = frame_a;
            word_b[frames_done] = frame_b;
            whole_frame[frames_done] = 1'b1;
          end
          if (frame_words < frame_size_min) frame_size_min = frame_words;
          if (frame_words > frame_size_max) frame_size_max = frame_words;
          frames_done++;
          frame_words = 0;
          frame_cut = 1'b0;
        end
      end
      prev_valid = res_valid;
      prev_ready = ready_at(cyc);
      prev_word = word;
    end
  end

  // Read data holds between transfers. It may change only as a crossed
  // transfer ends, which for an ERROR response is its first cycle.
  logic [31:0] held_rdata = '0;
  bit held_readyout = 1'b1;
  bit fab_was_reset = 1'b1;

  always @(negedge fab_clock) begin
    if (!rst_fab_n) begin
      fab_was_reset = 1'b1;
    end else if (!fab_was_reset && ahb_hrdata !== held_rdata && !(ahb_hreadyout === 1'b1 && !held_readyout) &&
                 !(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)) begin
      fail($sformatf("ahb_hrdata changed from %h to %h outside the end of a transfer", held_rdata, ahb_hrdata));
    end else begin
      fab_was_reset = 1'b0;
    end
    held_rdata = ahb_hrdata;
    held_readyout = ahb_hreadyout === 1'b1;
  end

  // A slave in reset is ready and answers OKAY. The check looks shortly after each clk_fab edge and after
  // the port falls, once the design has taken the event, and starts after the first clk_fab edge, since a
  // simulated flop takes the power-up clear only on an edge.
  bit fab_started = 1'b0;

  always @(posedge fab_clock) fab_started = 1'b1;

  always @(fab_clock or negedge rst_fab_n) begin
    #(0.1);
    if (fab_started && rst_fab_n === 1'b0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while rst_fab_n is low", ahb_hreadyout, ahb_hresp));
    end
  end

  // Rising clk_fab edges at which each reset port has been high, and those that sampled the last address phase
  int fab_high_edges = 0;
  int smp_high_edges = 0;
  int address_fab_edge = 0;
  int address_smp_edge = 0;

  always @(posedge fab_clock) begin
    fab_high_edges = rst_fab_n === 1'b1 ? fab_high_edges + 1 : 0;
    smp_high_edges = rst_smp_n === 1'b1 ? smp_high_edges + 1 : 0;
  end

  // AHB-Lite master
  logic [31:0] last_rdata;
  bit last_resp;
  bit last_aborted;

  // Outcomes that a group of reads still allows: bit 0 the expected data, bit 1 the alternative.
  // Reads of a host access that met the engine in a free order must all tell the same outcome.
  bit [1:0] outcome_open = 2'b11;

  task automatic ahb_access(input int unsigned control, input int unsigned address, input int unsigned wdata,
                            input bit checks, input int unsigned mask, input int unsigned expected,
                            input int unsigned alternative, input int deadline, input bit at_once = 1'b0);
    bit write;
    bit [1:0] trans;
    int waited;
    int start_segment;
    int start_cycle;
    bit first_error;
    write = control[0];
    trans = control[5:4];
    start_segment = segment;
    start_cycle = cyc;
    last_aborted = 1'b0;

    // at_once drives the address phase now if clk_fab is low, so that the next rising edge samples it
    if (!at_once || fab_clock) @(negedge fab_clock);
    ahb_hsel <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr <= address[15:0];
    ahb_hwrite <= write;
    ahb_hsize <= control[3:1];
    hready_low <= control[6];
    @(negedge fab_clock);
    address_fab_edge = fab_high_edges;
    address_smp_edge = smp_high_edges;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    hready_low <= 1'b0;
    ahb_hwdata <= write ? wdata : $urandom();
    if (!rst_fab_n) begin
      last_aborted = 1'b1;
      return;
    end

    // Zero-wait OKAY for IDLE, BUSY and a transfer not qualified by hready
    if (!trans[1] || control[6]) begin
      if (checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("no zero-wait OKAY for htrans %0d hready_low %0d", trans, control[6]));
      end
      return;
    end

    waited = 0;
    first_error = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout unknown");
      first_error = ahb_hresp === 1'b1;
      @(negedge fab_clock);
      if (!rst_fab_n) begin
        last_aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("ahb_hreadyout stuck low, address %h", address));
        return;
      end
    end
    last_resp = ahb_hresp;
    last_rdata = ahb_hrdata;
    if (verbose) $display("ahb %s %h data %h resp %0d: cycles %0d to %0d", write ? "write" : "read", address,
                          write ? wdata : last_rdata, last_resp, start_cycle, cyc);
    if (!checks) return;
    if (last_resp === 1'b1 && !first_error) fail($sformatf("single-cycle ERROR response, address %h", address));
    if (last_resp !== 1'b1 && last_resp !== 1'b0) fail("ahb_hresp unknown");
    case (control[9:8])
      2'd0: if (last_resp) fail($sformatf("ERROR, expected OKAY: write %0d address %h", write, address));
      2'd1: if (!last_resp) fail($sformatf("OKAY, expected ERROR: write %0d address %h", write, address));
      default: ;
    endcase
    if (!write && !last_resp && !control[11] && mask != 0 && control[12]) begin
      if (control[13]) outcome_open = 2'b11;
      if ((last_rdata & mask) !== (expected & mask)) outcome_open[0] = 1'b0;
      if ((last_rdata & mask) !== (alternative & mask)) outcome_open[1] = 1'b0;
      if (outcome_open == 2'b00) begin
        fail($sformatf("read %h got %h under mask %h, expected %h or %h, the same outcome as the reads before it",
                       address, last_rdata, mask, expected, alternative));
      end
    end else if (!write && !last_resp && !control[11] && mask != 0) begin
      if ((last_rdata & mask) !== (expected & mask) &&
          !(control[10] && (last_rdata & mask) === (alternative & mask))) begin
        fail($sformatf("read %h got %h, expected %h under mask %h%s", address, last_rdata, expected, mask,
                       control[10] ? $sformatf(" or %h", alternative) : ""));
      end
    end
    if (deadline != 0 && (segment != start_segment || cyc > deadline)) begin
      fail($sformatf("access to %h ended at cycle %0d, after its deadline %0d", address, cyc, deadline));
    end
  endtask

  // Resets
  function automatic bit clear_of_edges(input realtime moment);
    real phase;
    phase = moment - smp_edge_phase;
    phase = phase - smp_edge_period * $floor(phase / smp_edge_period);
    if (phase < EDGE_GUARD || smp_edge_period - phase < EDGE_GUARD) return 1'b0;
    phase = moment - fab_edge_phase;
    phase = phase - fab_edge_period * $floor(phase / fab_edge_period);
    if (phase < EDGE_GUARD || fab_edge_period - phase < EDGE_GUARD) return 1'b0;
    return 1'b1;
  endfunction

  // Moves to a start time whose assertion and release both stay clear of clock edges
  task automatic align_reset();
    while (!clear_of_edges($realtime) || !clear_of_edges($realtime + RESET_NS)) #(0.13);
  endtask

  task automatic assert_resets(input int which);
    align_reset();
    pulse_resets(which);
  endtask

  task automatic pulse_resets(input int which);
    if ((which & SMP) != 0) begin
      rst_smp_n = 1'b0;
      segment_open = 1'b0;
    end
    if ((which & FAB) != 0) rst_fab_n = 1'b0;
    #(RESET_NS);
    if ((which & FAB) != 0) rst_fab_n = 1'b1;
    if ((which & SMP) != 0) begin
      rst_smp_n = 1'b1;
      quiet = 1'b0;
      open_segment();
    end
  endtask

  task automatic quiet_adc();
    quiet = 1'b1;
    repeat (12) @(posedge smp_clock);
  endtask

  task automatic settle_after_reset();
    repeat (4) @(posedge fab_clock);
  endtask

  task automatic run_xreset(input int unsigned row [9]);
    int which;
    int delay;
    which = int'(row[1]);
    delay = int'(row[2]);
    if ((which & SMP) != 0) quiet_adc();
    fork
      ahb_access(row[3], row[4], row[5], 1'b0, 0, 0, 0, 0);
      begin
        @(negedge fab_clock);
        repeat (delay) @(negedge fab_clock);
        assert_resets(which);
      end
    join
    if (!last_aborted && !((which & FAB) != 0) && last_resp !== 1'b0 && last_resp !== 1'b1) fail("unknown response");
    settle_after_reset();
  endtask

  // An access whose address phase is sampled by the given rising clk_fab edge at which the reset ports are
  // high again, counted from 1. A write with a mask is read back at once, with the mask and expected value.
  // An access during the reset has its address phase at the second clk_fab edge after the ports fall, or
  // with AT_RESET at the first. It is not checked during the reset of clk_fab, and during that of clk_smp
  // alone it must end with ERROR.
  task automatic run_first(input int unsigned row [9]);
    int which;
    int edge_number;
    bit write_back;
    which = int'(row[1]);
    edge_number = int'(row[2]);
    write_back = row[3][0] && row[6] != 0;
    if ((which & SMP) != 0) quiet_adc();
    if (edge_number == DURING_RESET || edge_number == AT_RESET) begin
      fork
        assert_resets(which);
        begin
          if ((which & FAB) != 0) wait (!rst_fab_n);
          else wait (!rst_smp_n);
          if (edge_number == DURING_RESET) @(posedge fab_clock);
          ahb_access(row[3], row[4], row[5], (which & FAB) == 0, 0, 0, 0, 0, 1'b1);
        end
      join
      $display("access %h at clk_fab edge %0d after reset %0d falls: response %0d", row[4],
               edge_number == AT_RESET ? 1 : 2, which, last_aborted ? 0 : last_resp);
      settle_after_reset();
      return;
    end
    assert_resets(which);
    repeat (edge_number - 1) @(posedge fab_clock);
    ahb_access(row[3], row[4], row[5], 1'b1, write_back ? 0 : row[6], row[7], row[8], 0, 1'b1);
    if (((which & FAB) != 0 && address_fab_edge != edge_number) || ((which & SMP) != 0 && address_smp_edge != edge_number)) begin
      fail($sformatf("bench: address phase at clk_fab edge %0d after rst_fab_n and %0d after rst_smp_n, wanted %0d",
                     address_fab_edge, address_smp_edge, edge_number));
    end
    $display("access %h at clk_fab edge %0d after reset %0d: response %0d, data %h", row[4], edge_number, which,
             last_resp, row[3][0] ? row[5] : last_rdata);
    if (write_back) begin
      ahb_access(row[3] & 32'h0000_000E | 32'h0000_0020, row[4], 0, 1'b1, row[6], row[7], row[8], 0);
      $display("read back %h: data %h", row[4], last_rdata);
    end
    settle_after_reset();
  endtask

  task automatic run_random_reset(input int unsigned row [9]);
    int which;
    int delay;
    int fab_delay;
    which = int'(row[1]);
    delay = $urandom_range(int'(row[2]), 0);
    fab_delay = $urandom_range(delay * 3 / 4 + 2, 0);
    fork
      begin
        repeat (fab_delay) @(negedge fab_clock);
        ahb_access(32'h0000_0024, 32'h0000_0000, 0, 1'b0, 0, 0, 0, 0);
      end
      begin
        repeat (delay) @(posedge smp_clock);
        #($urandom_range(7000, 0) / 1000.0);
        if ((which & SMP) != 0) quiet_adc();
        assert_resets(which);
      end
    join
    $display("reset %0d after %0d cycles, access after %0d fab cycles", which, delay, fab_delay);
    settle_after_reset();
  endtask

  // rst_smp_n pulse whose release puts the first adc0 strobe gap cycles after R. The pulse starts
  // between 0.5 and 6.3 ns after a clk_smp edge, so R is the fifth edge after that one.
  // With stop set the ADCs stop first, and no strobe comes at all.
  int checked_gaps = 0;

  task automatic run_phased_reset(input int unsigned row [9]);
    int gap;
    real offset;
    bit found;
    gap = int'(row[1]);
    quiet_adc();
    if (row[2][0]) begin
      adc_running = 1'b0;
      assert_resets(SMP);
    end else begin
      found = 1'b0;
      while (!found) begin
        @(posedge smp_clock);
        if ((strobe_count + 5 + gap - STROBE_PHASE) % 4 != 0) continue;
        offset = 0.5;
        while (offset < 6.3 && !(clear_of_edges($realtime + offset) && clear_of_edges($realtime + offset + RESET_NS))) begin
          offset += 0.13;
        end
        found = offset < 6.3;
        if (found) #(offset);
      end
      pulse_resets(SMP);
    end
    wait (cyc != UNSTARTED);
    if (strobe_gap != gap) fail($sformatf("bench: first strobe %0d cycles after R, wanted %0d", strobe_gap, gap));
    $display("rst_smp_n released with the first adc0 strobe %0d cycles after R", strobe_gap);
  endtask

  // Loop and output latency of the segment just received. The loop latency is that of the only case
  // candidate whose stream it matched, and the output latency that of every whole frame.
  task automatic check_latencies(input int unsigned row [9]);
    int matched;
    int count;
    count = 0;
    for (int c = 0; c < candidates; c++) begin
      if (alive[c]) begin
        matched = c;
        count++;
      end
    end
    if (stream_failed) begin
      $display("latencies after the reset with the first strobe %0d cycles after R not checked, since the stream failed",
               strobe_gap);
      return;
    end
    if (row[3] != 0) begin
      if (checked_gaps != 'hF) fail($sformatf("strobe gaps after R covered: %b, expected all of 1 to 4", checked_gaps));
      $display("FIGURE loop_latency_cycles %0d", row[1]);
      $display("FIGURE output_latency_cycles %0d", row[2]);
      return;
    end
    if (count != 1) begin
      fail($sformatf("%0d loop latency candidates match the stream after the reset with the first strobe %0d cycles after R",
                     count, strobe_gap));
      return;
    end
    if (latency_of[matched] != int'(row[1])) begin
      fail($sformatf("loop latency %0d after the reset with the first strobe %0d cycles after R, expected %0d",
                     latency_of[matched], strobe_gap, row[1]));
    end
    if (latency_min != int'(row[2]) || latency_max != int'(row[2])) begin
      fail($sformatf("output latency %0d to %0d after the reset with the first strobe %0d cycles after R, expected %0d",
                     latency_min, latency_max, strobe_gap, row[2]));
    end
    checked_gaps |= 1 << (strobe_gap - 1);
    $display("first strobe %0d cycles after R: loop latency %0d, output latency %0d", strobe_gap, latency_of[matched],
             latency_min);
  endtask

  function automatic bit clear_of_smp_edges(input realtime moment);
    real phase;
    phase = moment - smp_edge_phase;
    phase = phase - smp_edge_period * $floor(phase / smp_edge_period);
    return phase >= EDGE_GUARD && smp_edge_period - phase >= EDGE_GUARD;
  endfunction

  // A write that lands in clk_smp in a known cycle, which then sets the transfer of a held marker.
  // The request is raised at a clk_fab edge well away from any clk_smp edge, so the row's cycle count
  // from that edge to the write is exact. The marker goes out offset cycles after the write.
  task automatic run_meet(input int unsigned row [9]);
    int edges;
    int cycles;
    int offset;
    int nominal;
    edges = int'(row[4]);
    cycles = int'(row[5]);
    offset = int'(row[6]);
    nominal = int'(row[7]);
    hold_until = 1 << 30;
    hold_ready = 1'b1;
    @(negedge fab_clock);
    while (!clear_of_smp_edges($realtime + fab_edge_period * (edges + 1.5))) @(negedge fab_clock);
    fork
      ahb_access(row[1], row[2], row[3], 1'b1, 0, 0, 0, 0);
      begin
        @(negedge fab_clock);
        repeat (edges + 1) @(posedge fab_clock);
        hold_until = cyc + cycles + offset;
      end
    join
    $display("write %h lands in cycle %0d, held marker released in cycle %0d", row[2], hold_until - offset,
             hold_until);
    if (hold_until > nominal + MEET_REACH || hold_until < nominal - MEET_REACH) begin
      fail($sformatf("held marker released in cycle %0d, the case expects about %0d", hold_until, nominal));
    end
  endtask

  // Coherent snapshots of one entry, polled back to back
  task automatic run_poll(input int unsigned row [9]);
    int unsigned address;
    int unsigned got [5];
    int issue_block;
    int done_block;
    int best;
    int last_version;
    int polls;
    bit same;
    address = 32'h4000 + 512 * row[1] + 32 * row[2];
    last_version = 0;
    polls = 0;
    while (cyc < int'(row[3])) begin
      issue_block = cyc / EPOCH;
      ahb_access(32'h0000_0024, address, 0, 1'b1, 0, 0, 0, 0);
      got[0] = last_rdata;
      done_block = cyc / EPOCH;
      for (int w = 1; w < 5; w++) begin
        ahb_access(32'h0000_0024, address + 4 * w, 0, 1'b1, 0, 0, 0, 0);
        got[w] = last_rdata;
      end
      best = -1;
      for (int v = issue_block - 1; v <= done_block; v++) begin
        if (v < 0 || v >= versions || v < last_version || best >= 0) continue;
        same = 1'b1;
        for (int w = 0; w < 5; w++) if (version[v][w] != got[w]) same = 1'b0;
        if (same) best = v;
      end
      if (best < 0) begin
        fail($sformatf("snapshot %h %h %h %h %h of entry %h in blocks %0d to %0d matches no version at or after %0d",
                       got[0], got[1], got[2], got[3], got[4], address, issue_block, done_block, last_version));
      end
      last_version = best;
      polls++;
    end
    $display("%0d coherent snapshots of entry %h", polls, address);
  endtask

  task automatic check_lock(input int unsigned row [9]);
    int step_a;
    int step_b;
    for (int e = int'(row[1]); e <= int'(row[2]); e++) begin
      if (!whole_frame[e] || !whole_frame[e - 1]) fail($sformatf("frame %0d missing for the lock check", e));
      step_a = int'(word_a[e] - word_a[e - 1]);
      step_b = int'(word_b[e] - word_b[e - 1]);
      if (step_a > int'(row[3]) || step_a < -int'(row[3]) || step_b > int'(row[4]) || step_b < -int'(row[4])) begin
        fail($sformatf("loop not locked at epoch %0d: A step %0d, B step %0d", e, step_a, step_b));
      end
    end
    $display("loop locked from epoch %0d to %0d: A step within %0d, B step within %0d",
             row[1], row[2], row[3], row[4]);
  endtask

  task automatic print_figures();
    int matched;
    int count;
    count = 0;
    for (int c = 0; c < candidates; c++) begin
      if (alive[c]) begin
        matched = c;
        count++;
      end
    end
    if (count != 1) fail($sformatf("%0d loop latency candidates match the stream", count));
    if (frame_size_min != frame_size_max) fail("frames of unequal length");
    if (latency_min != latency_max) fail($sformatf("output latency varies from %0d to %0d", latency_min, latency_max));
    if (matched != 0) $display("loop latency differs from the specification's 137 cycles");
    $display("FIGURE stream_words_per_epoch %0d", frame_size_max);
    $display("FIGURE loop_latency_cycles %0d", latency_of[matched]);
    $display("FIGURE output_latency_cycles %0d", latency_min);
    $display("FIGURE lines_per_tile %0d", LINES);
  endtask

  // Script
  initial begin
    int unsigned row [9];
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    alive = '1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    hready_low = 1'b0;
    res_ready = 1'b1;
    load_cases();

    // Power-up reset, then a short run so the held ADC samples are zero, then the run's own reset.
    // The reset ports are low from time zero, and rise and fall again at 1 and 2 ps, before any
    // clock edge, so that every asynchronous clear sees a falling edge: a flop's clear acts on
    // the level from power-up, but a simulated one on the edge alone, and a reset synchronizer
    // kept its initial value until the first clock edge.
    #(0.001);
    rst_smp_n = 1'b1;
    rst_fab_n = 1'b1;
    #(0.001);
    rst_smp_n = 1'b0;
    rst_fab_n = 1'b0;
    #(100.0);
    align_reset();
    rst_fab_n = 1'b1;
    #(7.0);
    align_reset();
    rst_smp_n = 1'b1;
    repeat (30) @(posedge smp_clock);
    quiet_adc();
    assert_resets(SMP);
    settle_after_reset();

    for (int i = 0; i < script_rows; i++) begin
      row = script[i];
      case (row[0])
        OP_WAIT: begin
          if (row[2] != 0) begin
            // The next cycle at the given p
            @(negedge smp_clock);
            while (cyc < 0 || cyc % EPOCH != int'(row[1])) @(negedge smp_clock);
          end else begin
            while (cyc < int'(row[1])) @(negedge smp_clock);
          end
        end
        OP_AHB: ahb_access(row[1], row[2], row[3], 1'b1, row[4], row[5], row[6], int'(row[7]));
        OP_POLL: run_poll(row);
        OP_XRESET: run_xreset(row);
        OP_FIRST: run_first(row);
        OP_RANDRESET: run_random_reset(row);
        OP_MEET: run_meet(row);
        OP_PHASED_RESET: run_phased_reset(row);
        OP_LATENCY_CHECK: check_latencies(row);
        OP_EXPECT: begin
          expect_base = int'(row[1]);
          expect_count = int'(row[2]);
          expect_fresh = row[3][0];
        end
        OP_CHECK_STREAM: begin
          if (received < int'(row[1]) && !stream_failed) begin
            fail($sformatf("%0d stream words received, expected %0d", received, row[1]));
          end
        end
        OP_LOCK: check_lock(row);
        OP_FIGURES: print_figures();
        OP_END: begin
          $display("%0d script rows, %0d segments, %0d words in the last segment", script_rows, segment + 1, received);
          if (failures != 0) begin
            $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
            finished = 1'b1;
            $finish;
            forever #1000;
          end
          $display("BENCH PASS");
          finished = 1'b1;
          $finish;
          forever #1000;
        end
        default: fail($sformatf("unknown script opcode %h", row[0]));
      endcase
    end
    fail("script ended without END");
  end

endmodule

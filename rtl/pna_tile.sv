module pna_tile
  import pna_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [11:0] adc_data,
  input  logic        adc_strobe,

  input  logic        cfg_valid,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        freq_valid,
  input  logic [31:0] freq_offset,
  input  logic [31:0] freq_spacing,

  output logic        phase_valid,
  output logic [2:0]  phase_line,
  output logic [31:0] phase_data,
  output logic [3:0]  status,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset register
  // The copy of rst_smp_n drives the flops' reset pins, so the tile leaves
  // reset on a clock edge. In test mode the port drives them directly, so
  // that shifting never resets a register.
  logic rst_held_n;
  logic rst_n;

  always_ff @(posedge clk_smp)
    rst_held_n <= rst_smp_n;

  assign rst_n = test_mode ? rst_smp_n : rst_held_n;

  // Cycle count
  logic [8:0] cycle;
  logic       first_epoch;
  logic [1:0] slot;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      first_epoch <= 1'b1;
    end else begin
      cycle <= cycle + 9'd1;
      if (cycle == 9'd511)
        first_epoch <= 1'b0;
    end
  end

  assign slot = cycle[1:0];

  // West port
  // The held sample has no reset. The top leaves reset two cycles before the
  // tile, so a strobe in the last cycles of the tile's reset carries sample 0
  // of epoch 0 and must be kept.
  logic        strobe_seen;
  logic [11:0] sample;
  logic [11:0] sample_next;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n)
      strobe_seen <= 1'b0;
    else
      strobe_seen <= adc_strobe;
  end

  assign sample_next = adc_strobe ? adc_data : sample;

  always_ff @(posedge clk_smp)
    sample <= sample_next;

  // Strobe check
  // A group is the four port cycles whose sample the mixers take at the next
  // slot 0. The first group after reset lies in reset and is not checked.
  logic [1:0] strobe_count;
  logic       strobe_armed;
  logic       strobe_missing;
  logic       strobe_extra;

  assign strobe_missing = strobe_armed && (slot == 2'd0) && (strobe_count == 2'd0) && !strobe_seen;
  assign strobe_extra = strobe_armed && (slot == 2'd0) && ((strobe_count == 2'd2) || (strobe_count == 2'd1 && strobe_seen));

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
      strobe_armed <= 1'b0;
    end else if (slot == 2'd0) begin
      strobe_count <= '0;
      strobe_armed <= 1'b1;
    end else if (strobe_seen && strobe_count != 2'd2) begin
      strobe_count <= strobe_count + 2'd1;
    end
  end

  // East port
  logic             freq_seen;
  logic [31:0]      offset_word;
  logic [1:0][31:0] spacing_word;
  logic             word_clk;
  logic             cfg_seen;
  logic [5:0]       cfg_address;
  logic [15:0]      cfg_value;

  pna_clock_gate u_word_gate (
    .clk(clk_smp),
    .enable(freq_valid),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      offset_word <= '0;
    else
      offset_word <= freq_offset;
  end

  // The spacing word feeds every row of the NCO's multiplier, so the low and
  // the high rows each get a copy, kept apart so that synthesis does not
  // merge them
  for (genvar copy = 0; copy < 2; copy++) begin : g_spacing
    (* keep *) always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n)
        spacing_word[copy] <= '0;
      else
        spacing_word[copy] <= freq_spacing;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      freq_seen <= 1'b0;
      cfg_seen <= 1'b0;
      cfg_address <= '0;
      cfg_value <= '0;
    end else begin
      freq_seen <= freq_valid;
      cfg_seen <= cfg_valid;
      cfg_address <= cfg_addr;
      cfg_value <= cfg_data[15:0];
    end
  end

  // Configuration and status
  logic [LINES-1:0][15:0] line_index;
  logic [2:0]             sticky;
  logic                   step_large;
  logic                   clearing;

  pna_tile_regs u_regs (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_seen),
    .cfg_addr(cfg_address),
    .cfg_data(cfg_value),
    .strobe_missing(strobe_missing),
    .strobe_extra(strobe_extra),
    .step_large(step_large),
    .line_index(line_index),
    .sticky(sticky)
  );

  assign status = {sticky, clearing};

  // NCO and mixers
  logic [1:0][17:0] cosine_digits;
  logic [1:0][17:0] sine_negated_digits;
  logic [1:0][23:0] mix_i;
  logic [1:0][23:0] mix_q;

  pna_nco u_nco (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .freq_valid(freq_seen),
    .freq_offset(offset_word),
    .freq_spacing(spacing_word),
    .line_index(line_index),
    .cosine_digits(cosine_digits),
    .sine_negated_digits(sine_negated_digits)
  );

  pna_mixer u_mixer (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .sample_next(sample_next),
    .cosine_digits(cosine_digits),
    .sine_negated_digits(sine_negated_digits),
    .mix_i(mix_i),
    .mix_q(mix_q)
  );

  // Decimation
  logic [15:0] cic_i;
  logic [15:0] cic_q;
  logic        fir_valid;
  logic [23:0] fir_i;
  logic [23:0] fir_q;

  pna_cic u_cic (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cycle(cycle),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .out_i(cic_i),
    .out_q(cic_q)
  );

  pna_fir u_fir (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cycle(cycle),
    .first_epoch(first_epoch),
    .cic_i(cic_i),
    .cic_q(cic_q),
    .clearing(clearing),
    .out_valid(fir_valid),
    .out_i(fir_i),
    .out_q(fir_q)
  );

  // Phase
  logic        angle_valid;
  logic [23:0] angle;

  pna_cordic u_cordic (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fir_valid),
    .in_i(fir_i),
    .in_q(fir_q),
    .out_valid(angle_valid),
    .out_angle(angle)
  );

  pna_unwrap u_unwrap (
    .clk(clk_smp),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cycle(cycle),
    .first_epoch(first_epoch),
    .in_valid(angle_valid),
    .in_angle(angle),
    .step_large(step_large),
    .phase_valid(phase_valid),
    .phase_line(phase_line),
    .phase_data(phase_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule

// Aragats-SDM top level: MMSE-IRC detector and shaped 1024-QAM soft demapper.
// A tone is taken at edge 0, its weight record is read at edge 1 and
// registered at edge 2, and its first half enters the lanes at edge 6 and
// leaves them at edge 11, so its beats are presented at edges 12 and 13 (13
// and 15 at LANES = 2). Frame start and the first-half mark run beside the lanes.
module aragats_sdm #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic         tone_sof,
  input  logic [95:0]  tone_data,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [10:0]  wgt_addr,
  input  logic [63:0]  wgt_data,
  output logic         wgt_swap,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic         llr_sof,
  output logic [119:0] llr_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [13:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // A tone's eight PAM axes split evenly over two or four lanes only
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "LANES must be 2 or 4");
  end

  // Resets
  logic clk_port_rst_n;
  logic clk_core_rst_n;
  logic pclk_port_rst_n;
  logic pclk_core_rst_n;

  reset_sync u_clk_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (clk_port_rst_n),
    .core_rst_n  (clk_core_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .port_rst_n  (pclk_port_rst_n),
    .core_rst_n  (pclk_core_rst_n)
  );

  // Registers
  logic                   enable;
  logic                   cfg_written;
  logic [7:0]             group_m1;
  logic [11:0]            symbol_m1;
  logic [4:0]             llr_shift;
  logic                   busy;
  logic                   pending;
  logic                   bank;
  logic                   split;
  logic                   split_clear;
  logic                   incomplete;
  logic                   incomplete_clear;
  logic                   prior_read;
  logic                   prior_write;
  logic                   prior_capture;
  logic [5:0]             access_profile;
  logic [2:0]             access_pair;
  logic [31:0]            access_wdata;
  logic [LANES-1:0][31:0] access_rdata;

  apb_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk           (pclk),
    .port_rst_n     (pclk_port_rst_n),
    .presetn        (pclk_core_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_n          (clk_core_rst_n),
    .scan_en        (scan_en),
    .enable         (enable),
    .cfg_written    (cfg_written),
    .group_m1       (group_m1),
    .symbol_m1      (symbol_m1),
    .llr_shift      (llr_shift),
    .busy           (busy),
    .pending        (pending),
    .bank           (bank),
    .split          (split),
    .split_clear    (split_clear),
    .incomplete     (incomplete),
    .incomplete_clear (incomplete_clear),
    .prior_read     (prior_read),
    .prior_write    (prior_write),
    .prior_capture  (prior_capture),
    .prior_profile  (access_profile),
    .prior_pair     (access_pair),
    .prior_wdata    (access_wdata),
    .prior_rdata    (access_rdata)
  );

  // Tone ingest
  logic        credit_two;
  logic        credit_four;
  logic        tone_done;
  logic        swap;
  logic        read_valid;
  logic [7:0]  read_group;
  logic [95:0] samples;
  logic        sample_load;

  tone_ingest #(
    .LANES (LANES)
  ) u_ingest (
    .clk         (clk),
    .rst_n       (clk_core_rst_n),
    .port_rst_n  (clk_port_rst_n),
    .scan_en     (scan_en),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_sof    (tone_sof),
    .tone_data   (tone_data),
    .enable      (enable),
    .cfg_written (cfg_written),
    .group_m1    (group_m1),
    .symbol_m1   (symbol_m1),
    .credit_two  (credit_two),
    .credit_four (credit_four),
    .tone_done   (tone_done),
    .busy        (busy),
    .swap        (swap),
    .read_valid  (read_valid),
    .read_group  (read_group),
    .samples     (samples),
    .sample_load (sample_load)
  );

  // Weight store
  logic [383:0] weights;

  weight_store u_wstore (
    .clk         (clk),
    .rst_n       (clk_core_rst_n),
    .port_rst_n  (clk_port_rst_n),
    .scan_en     (scan_en),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_addr    (wgt_addr),
    .wgt_data    (wgt_data),
    .wgt_swap    (wgt_swap),
    .swap        (swap),
    .read_valid  (read_valid),
    .read_group  (read_group),
    .weights     (weights),
    .bank        (bank),
    .split_clear (split_clear),
    .split       (split),
    .incomplete_clear (incomplete_clear),
    .incomplete  (incomplete)
  );

  // Weight apply
  logic [LANES-1:0]       prior_reload;
  logic [LANES-1:0][5:0]  lane_profile;
  logic                   z_valid;
  logic                   z_first;
  logic [LANES-1:0][9:0]  lane_z;
  logic [LANES-1:0][9:0]  lane_rho;
  logic [LANES-1:0]       lane_reload;
  logic [1:0]             lane_set;

  weight_apply #(
    .LANES (LANES)
  ) u_apply (
    .clk           (clk),
    .rst_n         (clk_core_rst_n),
    .scan_en       (scan_en),
    .sample_load   (sample_load),
    .sample_in     (samples),
    .weights       (weights),
    .prior_write   (prior_write),
    .prior_reload  (prior_reload),
    .prior_profile (lane_profile),
    .z_valid       (z_valid),
    .z_first       (z_first),
    .z             (lane_z),
    .z_rho         (lane_rho),
    .z_reload      (lane_reload),
    .z_set         (lane_set)
  );

  // Lanes and prior tables
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][29:0] lane_llr;

  logic [LANES-1:0][8 / LANES * 184 - 1:0] lane_held;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [255:0] prior_word;

    prior_table u_prior (
      .clk         (clk),
      .scan_en     (scan_en),
      .rd_reload   (prior_reload[l]),
      .rd_profile  (lane_profile[l]),
      .lane_word   (prior_word),
      .acc_read    (prior_read),
      .acc_write   (prior_write),
      .acc_capture (prior_capture),
      .acc_profile (access_profile),
      .acc_pair    (access_pair),
      .acc_wdata   (access_wdata),
      .acc_rdata   (access_rdata[l])
    );

    demap_lane #(
      .SETS (8 / LANES),
      .PART (l % 2)
    ) u_lane (
      .clk       (clk),
      .rst_n     (clk_core_rst_n),
      .scan_en   (scan_en),
      .llr_shift (llr_shift),
      .in_valid  (z_valid),
      .in_z      (lane_z[l]),
      .in_rho    (lane_rho[l]),
      .in_reload (lane_reload[l]),
      .in_set    (lane_set),
      .in_prior  (prior_word[128 * (l % 2) +: 128]),
      .partner_held (lane_held[l ^ 1]),
      .own_held  (lane_held[l]),
      .out_valid (lane_valid[l]),
      .out_llr   (lane_llr[l])
    );
  end

  // Sideband lines
  // Frame start runs from the tone port's swap (cycle 0) to the lanes' output
  // (cycle 11), and the first-half mark from z (cycle 5 + h) to cycle 11 + h.
  // Every lane keeps the same valid timing, so lane 0's marks the beat.
  logic [10:0] sof_line_q;
  logic [5:0]  first_line_q;

  always_ff @(posedge clk) begin
    if (!clk_core_rst_n) begin
      sof_line_q   <= '0;
      first_line_q <= '0;
    end else begin
      sof_line_q   <= {sof_line_q[9:0], swap};
      first_line_q <= {first_line_q[4:0], z_valid && z_first};
    end
  end

  // LLR output
  llr_output #(
    .LANES (LANES)
  ) u_out (
    .clk         (clk),
    .rst_n       (clk_core_rst_n),
    .port_rst_n  (clk_port_rst_n),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid[0]),
    .lane_first  (first_line_q[5]),
    .lane_sof    (sof_line_q[10]),
    .lane_llr    (lane_llr),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_sof     (llr_sof),
    .llr_data    (llr_data),
    .tone_taken  (read_valid),
    .credit_two  (credit_two),
    .credit_four (credit_four),
    .tone_done   (tone_done),
    .pending     (pending)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule

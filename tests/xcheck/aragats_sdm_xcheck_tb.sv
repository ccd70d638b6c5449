// Four-state reset check: no control output of aragats_sdm is unknown once reset has acted
module aragats_sdm_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [13:0] ADDR_ID     = 14'h0000;
  localparam logic [13:0] ADDR_CTRL   = 14'h0008;
  localparam logic [13:0] ADDR_CFG    = 14'h000C;
  localparam logic [13:0] ADDR_STATUS = 14'h0010;
  localparam logic [13:0] ADDR_PRIOR  = 14'h2000;
  localparam logic [31:0] ID_VALUE    = 32'h5344_4D02;

  localparam int TONES = 16;
  localparam int GROUPS = TONES / 4;
  localparam int REPORT_LIMIT = 5;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         tone_valid;
  logic         tone_ready;
  logic         tone_sof;
  logic [95:0]  tone_data;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [10:0]  wgt_addr;
  logic [63:0]  wgt_data;
  logic         wgt_swap;
  logic         llr_valid;
  logic         llr_ready;
  logic         llr_sof;
  logic [119:0] llr_data;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [13:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  aragats_sdm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_sof   (tone_sof),
    .tone_data  (tone_data),
    .wgt_valid  (wgt_valid),
    .wgt_ready  (wgt_ready),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_swap   (wgt_swap),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_sof    (llr_sof),
    .llr_data   (llr_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  real clk_period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      pclk = !pclk;
    end
  end

  // Pseudo-random values, the same in every simulator
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Reset has acted
  // The port registers clear at the third edge after a reset pin falls and the
  // logic behind them at the fourth, so each domain is judged from its fourth.
  int  clk_reset_edges = 0;
  int  pclk_reset_edges = 0;
  bit  clk_armed = 1'b0;
  bit  pclk_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && clk_reset_edges < 4)
      clk_reset_edges++;
    if (clk_reset_edges == 4)
      clk_armed = 1'b1;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && pclk_reset_edges < 4)
      pclk_reset_edges++;
    if (pclk_reset_edges == 4)
      pclk_armed = 1'b1;
  end

  // Unknown values
  string names [9] = '{"tone_ready", "wgt_ready", "wgt_swap", "llr_valid", "llr_sof",
                       "llr_data", "pready", "pslverr", "prdata"};
  int    unknown [9] = '{default: 0};
  int    checks = 0;
  int    clk_cycles = 0;
  int    pclk_cycles = 0;

  function automatic void judge(int index, logic [119:0] value, bit is_unknown, string domain, int cycle);
    checks++;
    if (is_unknown) begin
      unknown[index]++;
      if (unknown[index] <= REPORT_LIMIT)
        $display("XCHECK unknown %s = %h at %s cycle %0d (%0.3f ns)", names[index], value, domain,
                 cycle, $realtime);
    end
  endfunction

  // Outputs are judged at the falling edge, when a zero-delay netlist has settled
  always @(negedge clk) begin
    if (clk_armed) begin
      clk_cycles++;
      judge(0, 120'(tone_ready), $isunknown(tone_ready), "clk", clk_cycles);
      judge(1, 120'(wgt_ready), $isunknown(wgt_ready), "clk", clk_cycles);
      judge(2, 120'(wgt_swap), $isunknown(wgt_swap), "clk", clk_cycles);
      judge(3, 120'(llr_valid), $isunknown(llr_valid), "clk", clk_cycles);
      judge(4, 120'(llr_sof), $isunknown(llr_sof), "clk", clk_cycles);
      if (llr_valid === 1'b1)
        judge(5, llr_data, $isunknown(llr_data), "clk", clk_cycles);
    end
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      pclk_cycles++;
      judge(6, 120'(pready), $isunknown(pready), "pclk", pclk_cycles);
      judge(7, 120'(pslverr), $isunknown(pslverr), "pclk", pclk_cycles);
      if (pready === 1'b1)
        judge(8, 120'(prdata), $isunknown(prdata), "pclk", pclk_cycles);
    end
  end

  // APB master
  // Address and data are unknown outside an access, so an output that
  // depends on them there shows up.
  int apb_accesses = 0;
  int apb_errors = 0;

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 'x;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    read_data = prdata;
    apb_accesses++;
    if (pready !== 1'b1 || pslverr !== 1'b0)
      apb_errors++;
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 'x, data);
  endtask

  // Weight records and prior words
  // Every stream uses profile 0 with a noise scale of 4, so each tone of the
  // burst meets written weights and written priors.
  logic [383:0] records [GROUPS];
  logic [255:0] prior_word;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int word = 0; word < 12; word++)
        records[group][32 * word +: 32] = random32();
      for (int stream = 0; stream < 4; stream++)
        records[group][320 + 16 * stream +: 16] = 16'd4;
    end
    for (int j = 0; j < 16; j++)
      prior_word[16 * j +: 16] = 16'(-(5 * j + 3));
  end

  // Weight port
  int words_taken = 0;

  task automatic write_words(int first_group, int group_count);
    for (int group = first_group; group < first_group + group_count; group++) begin
      for (int word = 0; word < 6; word++) begin
        @(negedge clk);
        wgt_valid = 1'b1;
        wgt_addr = {8'(group), 3'(word)};
        wgt_data = records[group % GROUPS][64 * word +: 64];
        while (wgt_ready !== 1'b1) begin
          @(negedge clk);
        end
        words_taken++;
      end
    end
    @(negedge clk);
    wgt_valid = 1'b0;
    wgt_addr = 'x;
    wgt_data = 'x;
  endtask

  // Tone port
  // tone_valid stays high through the burst. A tone is taken at the rising edge
  // after a falling edge that sees tone_valid and tone_ready both high.
  int tones_taken = 0;

  task automatic send_tones();
    bit taken = 1'b1;
    while (tones_taken < TONES) begin
      @(negedge clk);
      if (taken)
        tone_data = {random32(), random32(), random32()};
      tone_valid = 1'b1;
      tone_sof = tones_taken == 0;
      taken = tone_ready === 1'b1;
      if (taken)
        tones_taken++;
    end
    @(negedge clk);
    tone_valid = 1'b0;
    tone_sof = 1'bx;
    tone_data = 'x;
  endtask

  // LLR port
  int  beats_taken = 0;
  bit  take_beats = 1'b0;

  always @(negedge clk) begin
    if (take_beats) begin
      llr_ready = random32() % 4 != 0;
      if (llr_valid === 1'b1 && llr_ready)
        beats_taken++;
    end
  end

  // Run
  logic [31:0] read_data;
  int          id_mismatch = 0;

  initial begin
    // Everything unknown at the start, the clocks aside
    rst_n = 1'bx;
    presetn = 1'bx;
    tone_valid = 1'bx;
    wgt_valid = 1'bx;
    llr_ready = 1'bx;
    psel = 1'bx;
    penable = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #2.0;

    // Both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tone_valid = 1'b0;
    tone_sof = 1'bx;
    tone_data = 'x;
    wgt_valid = 1'b0;
    wgt_addr = 'x;
    wgt_data = 'x;
    llr_ready = 1'b0;
    apb_idle();
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;

    // Idle, with the decoder not ready
    repeat (120) @(negedge clk);

    // Set-up over both ports
    apb_read(ADDR_ID, read_data);
    if (read_data !== ID_VALUE)
      id_mismatch++;
    apb_write(ADDR_CFG, 32'h0803_FF03);
    fork
      begin
        for (int pair = 0; pair < 8; pair++)
          apb_write(ADDR_PRIOR + 14'(4 * pair), prior_word[32 * pair +: 32]);
        apb_read(ADDR_PRIOR, read_data);
        apb_read(ADDR_STATUS, read_data);
      end
      write_words(0, GROUPS);
    join
    apb_write(ADDR_CTRL, 32'd1);
    repeat (8) @(negedge clk);

    // Burst
    take_beats = 1'b1;
    fork
      send_tones();
      write_words(GROUPS, 2);
      begin
        apb_read(ADDR_STATUS, read_data);
        apb_read(ADDR_CFG, read_data);
        apb_read(ADDR_STATUS, read_data);
      end
    join
    begin
      automatic int waited = 0;
      while (beats_taken < 2 * TONES && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
    end

    // Idle again
    take_beats = 1'b0;
    @(negedge clk);
    llr_ready = 1'b0;
    repeat (40) @(negedge clk);
    finish_run("");
  end

  // Watchdog
  initial begin
    #20000.0;
    finish_run("watchdog: the run did not end");
  end

  task automatic finish_run(string problem);
    int total_unknown = 0;
    string text = "";
    for (int index = 0; index < 9; index++) begin
      total_unknown += unknown[index];
      text = {text, $sformatf(" %s=%0d", names[index], unknown[index])};
    end
    if (problem == "" && (tones_taken != TONES || beats_taken != 2 * TONES))
      problem = $sformatf("traffic incomplete: %0d of %0d tones, %0d of %0d beats", tones_taken, TONES,
                          beats_taken, 2 * TONES);
    if (problem == "" && (apb_errors != 0 || id_mismatch != 0))
      problem = $sformatf("APB set-up failed: %0d accesses with an error, ID read %0d times wrong",
                          apb_errors, id_mismatch);
    $display("XCHECK SUMMARY clk_cycles=%0d pclk_cycles=%0d checks=%0d unknown=%0d tones=%0d beats=%0d words=%0d apb=%0d",
             clk_cycles, pclk_cycles, checks, total_unknown, tones_taken, beats_taken, words_taken,
             apb_accesses);
    $display("XCHECK UNKNOWN%s", text);
    if (problem != "")
      $display("XCHECK PROBLEM %s", problem);
    if (problem == "" && total_unknown == 0 && clk_armed && pclk_armed)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  endtask

endmodule

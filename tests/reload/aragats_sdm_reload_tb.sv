// Directed test of the held prior terms, one run for each +test=NAME
module aragats_sdm_reload_tb #(
  parameter int LANES = 4
);
  timeunit 1ns;
  timeprecision 1ps;

  import aragats_sdm_tb_pkg::*;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic         tone_sof = 1'b0;
  logic [95:0]  tone_data = '0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [10:0]  wgt_addr = '0;
  logic [63:0]  wgt_data = '0;
  logic         wgt_swap;
  logic         llr_valid;
  logic         llr_ready = 1'b1;
  logic         llr_sof;
  logic [119:0] llr_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [13:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  aragats_sdm #(
    .LANES (LANES)
  ) dut (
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

  localparam int STREAMS_PER_CYCLE = LANES / 2;

  // Run options and results
  string test_name = "prior_write";
  int    seed = 1;
  real   period_ns = 0.7407;
  int    error_count = 0;
  int    error_limit = 20;
  int    mismatch_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("RELOAD ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  logic [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_range(int low, int high);
    return draw_range(rng_state, low, high);
  endfunction

  // Clocks
  // clk_sample rises 1 ps ahead of clk, so the monitor sees each port as it
  // stands at the edge.
  logic clk_sample = 1'b0;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #((low_ps - 1) / 1000.0);
      clk_sample = 1'b1;
      #0.001;
      clk = 1'b1;
      clk_sample = 1'b0;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // Reference state: both banks, the prior tables and CFG as written
  typedef struct packed {
    logic [3:0][9:0] rho;
    logic [3:0][5:0] profile;
  } fields_t;

  logic [383:0] bank [2][GROUPS];
  logic [255:0] table_word [PROFILES];
  logic [31:0]  cfg_model = CFG_RESET;
  int           active_bank = 0;
  int           tone_index = 0;
  fields_t      plan [GROUPS];
  int           plan_groups = 0;

  initial begin
    for (int b = 0; b < 2; b++)
      for (int g = 0; g < GROUPS; g++)
        bank[b][g] = 'x;
    for (int p = 0; p < PROFILES; p++)
      table_word[p] = 'x;
  end

  // A beat owed by the block. The second beat of a tone carries what the
  // stale-term count needs.
  typedef struct {
    logic [119:0] beat;
    bit           sof;
    bit           last;
    longint       tone;
    logic [119:0] beats [2];
    int           z [4][2];
    int           rho [4];
    logic [255:0] word [4];
    int           shift;
  } expect_t;

  expect_t expected [$];

  typedef struct {
    logic [95:0] data;
    bit          sof;
  } tone_t;

  typedef struct {
    logic [10:0] address;
    logic [63:0] data;
  } write_t;

  tone_t  tone_queue [$];
  write_t write_queue [$];

  longint tones_accepted = 0;
  longint beats_compared = 0;
  longint llrs_compared = 0;
  int     reset_edges = -1;
  int     resets_seen = 0;

  // Stale-term count
  // For every stream, a change of rho, prior word or shift from the stream's
  // previous compared tone opens an event. Until the stream's next change, the
  // bench counts the LLRs of each axis that terms made from the earlier fields
  // would have given wrong. The stimulus is too weak, and the run fails, when
  // an event would change no LLR at all, or when some stream's axis (a lane and
  // set) would show none of the run's events.
  bit           last_known [4] = '{default: 1'b0};
  int           last_rho [4];
  logic [255:0] last_word [4];
  int           last_shift [4];
  bit           event_open [4] = '{default: 1'b0};
  int           stale_rho [4];
  logic [255:0] stale_word [4];
  int           stale_shift [4];
  int           event_seen [4][2];
  longint       event_tone [4];
  int           events = 0;
  int           weak_events = 0;
  int           fewest_seen = 1 << 30;
  int           events_shown [4][2] = '{default: '{default: 0}};
  bit           every_place = 1'b1;

  // Metric search of one axis with terms made from rho_terms and word, and u
  // from rho
  function automatic logic [29:0] axis_with_terms(int z, int rho, int rho_terms, logic [255:0] word,
                                                  int shift);
    /* verilator no_inline_task */
    longint u = longint'(rho) * longint'(z);
    longint c [16];
    longint best_one [5];
    longint best_zero [5];
    logic [29:0] result = '0;
    int a;
    int j;
    longint metric;
    logic [4:0] label;
    for (int entry = 0; entry < 16; entry++)
      c[entry] = 4 * longint'(rho_terms) * longint'((2 * entry + 1) * (2 * entry + 1))
                 - longint'($signed(word[16*entry +: 16]));
    for (int k = 0; k < 5; k++) begin
      best_one[k] = 64'sh3FFF_FFFF_FFFF_FFFF;
      best_zero[k] = 64'sh3FFF_FFFF_FFFF_FFFF;
    end
    for (int i = 0; i < 32; i++) begin
      a = 2 * i - 31;
      j = ((a < 0 ? -a : a) - 1) / 2;
      metric = c[j] - longint'(a) * u;
      label = level_label(i);
      for (int k = 0; k < 5; k++) begin
        if (label[k]) begin
          if (metric < best_one[k])
            best_one[k] = metric;
        end else begin
          if (metric < best_zero[k])
            best_zero[k] = metric;
        end
      end
    end
    for (int k = 0; k < 5; k++)
      result[6*k +: 6] = 6'(saturate_llr(best_one[k] - best_zero[k], shift));
    return result;
  endfunction

  function automatic int differing_llrs(logic [29:0] left, logic [29:0] right);
    int count = 0;
    for (int k = 0; k < 5; k++)
      if (left[6*k +: 6] !== right[6*k +: 6])
        count++;
    return count;
  endfunction

  function automatic void close_event(int stream);
    int seen;
    if (!event_open[stream])
      return;
    events++;
    seen = event_seen[stream][0] + event_seen[stream][1];
    if (seen < fewest_seen)
      fewest_seen = seen;
    for (int x = 0; x < 2; x++)
      if (event_seen[stream][x] > 0)
        events_shown[stream][x]++;
    if (seen == 0) begin
      weak_events++;
      fail($sformatf("stimulus too weak: stale terms of stream %0d from tone %0d (rho %0d, before %0d) would change no LLR",
                     stream, event_tone[stream], last_rho[stream], stale_rho[stream]));
    end
    event_open[stream] = 1'b0;
  endfunction

  function automatic void count_stale(expect_t entry);
    logic [29:0] llrs;
    for (int s = 0; s < 4; s++) begin
      if (last_known[s] && (entry.rho[s] != last_rho[s] || entry.word[s] !== last_word[s]
                            || entry.shift != last_shift[s])) begin
        close_event(s);
        event_open[s] = 1'b1;
        stale_rho[s] = last_rho[s];
        stale_word[s] = last_word[s];
        stale_shift[s] = last_shift[s];
        event_seen[s][0] = 0;
        event_seen[s][1] = 0;
        event_tone[s] = entry.tone;
      end
      for (int x = 0; x < 2; x++) begin
        llrs = entry.beats[s / 2][60 * (s % 2) + 30 * x +: 30];
        if (axis_with_terms(entry.z[s][x], entry.rho[s], entry.rho[s], entry.word[s], entry.shift) !== llrs)
          fail($sformatf("bench fault: the metric search disagrees with the reference on stream %0d", s));
        if (event_open[s])
          event_seen[s][x] += differing_llrs(llrs, axis_with_terms(entry.z[s][x], entry.rho[s], stale_rho[s],
                                                                   stale_word[s], stale_shift[s]));
      end
      last_known[s] = 1'b1;
      last_rho[s] = entry.rho[s];
      last_word[s] = entry.word[s];
      last_shift[s] = entry.shift;
    end
  endfunction

  // Reference model of one accepted tone
  function automatic void accept_tone(tone_t tone);
    logic [383:0] record;
    logic [255:0] words [4];
    logic [119:0] first;
    logic [119:0] second;
    expect_t entry;
    int group;
    int shift = cfg_llr_shift(cfg_model);
    if (tone.sof) begin
      active_bank = 1 - active_bank;
      tone_index = 0;
    end
    group = tone_index / (cfg_group_m1(cfg_model) + 1);
    if (group > GROUPS - 1)
      group = GROUPS - 1;
    record = bank[active_bank][group];
    if ($isunknown(record))
      fail($sformatf("bench fault: tone %0d reads group %0d of bank %0d, never written", tones_accepted, group,
                     active_bank));
    for (int s = 0; s < 4; s++) begin
      words[s] = table_word[record_profile(record, s)];
      if ($isunknown(words[s]))
        fail($sformatf("bench fault: tone %0d uses profile %0d, never loaded", tones_accepted,
                       record_profile(record, s)));
    end
    tone_beats(tone.data, record, words, shift, first, second);
    entry.beats[0] = first;
    entry.beats[1] = second;
    entry.tone = tones_accepted;
    entry.shift = shift;
    for (int s = 0; s < 4; s++) begin
      stream_estimates(tone.data, record, s, entry.z[s][0], entry.z[s][1]);
      entry.rho[s] = record_rho(record, s);
      entry.word[s] = words[s];
    end
    entry.beat = first;
    entry.sof = tone.sof;
    entry.last = 1'b0;
    expected.push_back(entry);
    entry.beat = second;
    entry.sof = 1'b0;
    entry.last = 1'b1;
    expected.push_back(entry);
    tone_index = (tone_index == cfg_symbol_m1(cfg_model)) ? 0 : tone_index + 1;
    tones_accepted++;
  endfunction

  // Lane and set of a stream's axis
  function automatic string place_of(int stream, int axis);
    return $sformatf("stream %0d axis %s (lane %0d, set %0d)", stream, axis ? "Q" : "I",
                     2 * (stream % STREAMS_PER_CYCLE) + axis, stream / STREAMS_PER_CYCLE);
  endfunction

  function automatic void compare_beat(logic [119:0] data, logic sof);
    expect_t entry;
    int differing = 0;
    int first_index = -1;
    int stream;
    if (expected.size() == 0) begin
      fail("a beat that no tone owes");
      return;
    end
    entry = expected.pop_front();
    for (int n = 0; n < 20; n++) begin
      if (data[6*n +: 6] !== entry.beat[6*n +: 6]) begin
        differing++;
        if (first_index < 0)
          first_index = n;
      end
    end
    if (differing > 0) begin
      mismatch_count++;
      stream = 2 * int'(entry.last) + first_index / 10;
      fail($sformatf("LLR mismatch in beat %0d of tone %0d, %0d of 20 LLRs differ, first %s bit %0d: %0d, expected %0d",
                     int'(entry.last), entry.tone, differing, place_of(stream, (first_index % 10) / 5),
                     first_index % 5, $signed(data[6*first_index +: 6]), $signed(entry.beat[6*first_index +: 6])));
    end
    if (sof !== entry.sof)
      fail($sformatf("llr_sof %b in beat %0d of tone %0d, expected %b", sof, int'(entry.last), entry.tone, entry.sof));
    beats_compared++;
    llrs_compared += 20;
    if (entry.last)
      count_stale(entry);
  endfunction

  // Monitor
  // A reset of the clk domain acts on the logic at the fourth edge after rst_n
  // falls. The bench applies it at the fifth, once no transfer can happen:
  // tones in flight and beats in the buffer are dropped, bank 0 is active
  // again, the tone index restarts and CFG returns to its reset value.
  always @(posedge clk_sample) begin
    if (tone_valid === 1'b1 && tone_ready === 1'b1 && tone_queue.size() > 0) begin
      accept_tone(tone_queue[0]);
      void'(tone_queue.pop_front());
    end else if (resets_seen > 0 && $isunknown(tone_ready)) begin
      fail("tone_ready unknown");
    end
    if (wgt_valid === 1'b1 && wgt_ready === 1'b1 && write_queue.size() > 0) begin
      if (write_queue[0].address[2:0] < WORDS)
        bank[1 - active_bank][write_queue[0].address[10:3]][64*write_queue[0].address[2:0] +: 64]
          = write_queue[0].data;
      void'(write_queue.pop_front());
    end
    if (llr_valid === 1'b1 && llr_ready === 1'b1)
      compare_beat(llr_data, llr_sof);
    else if (resets_seen > 0 && $isunknown(llr_valid))
      fail("llr_valid unknown");
    if (rst_n === 1'b0 && reset_edges < 0)
      reset_edges = 0;
    if (reset_edges >= 0 && reset_edges < 5) begin
      reset_edges++;
      if (reset_edges == 5) begin
        expected.delete();
        tone_queue.delete();
        write_queue.delete();
        active_bank = 0;
        tone_index = 0;
        cfg_model = CFG_RESET;
        resets_seen++;
      end
    end
    if (reset_edges == 5 && rst_n === 1'b1)
      reset_edges = -1;
  end

  // Drivers
  always @(negedge clk) begin
    if (tone_queue.size() > 0) begin
      tone_valid = 1'b1;
      tone_data = tone_queue[0].data;
      tone_sof = tone_queue[0].sof;
    end else begin
      tone_valid = 1'b0;
      tone_sof = 1'b0;
    end
    if (write_queue.size() > 0) begin
      wgt_valid = 1'b1;
      wgt_addr = write_queue[0].address;
      wgt_data = write_queue[0].data;
    end else begin
      wgt_valid = 1'b0;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    read_data = prdata;
    error = pslverr !== 1'b0;
    if (pready !== 1'b1) begin
      fail($sformatf("APB access to %h never ended", address));
      error = 1'b1;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [13:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  // Configuration and prior tables
  task automatic wait_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while ((status[STATUS_ENABLED] !== 1'b0 || status[STATUS_BUSY] !== 1'b0) && polls < 200);
    if (polls >= 200)
      fail("the datapath never went idle");
  endtask

  task automatic stop();
    reg_write(ADDR_CTRL, 32'h0);
    wait_idle();
  endtask

  task automatic go();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic configure(int group_m1, int symbol_m1, int shift);
    stop();
    reg_write(ADDR_CFG, cfg_word(group_m1, symbol_m1, shift));
    cfg_model = cfg_word(group_m1, symbol_m1, shift);
    tone_index = 0;
  endtask

  task automatic prior_write(int profile, int pair, logic [31:0] value);
    reg_write(prior_address(random_range(0, 3), profile, pair), value);
    table_word[profile][32*pair +: 32] = value;
  endtask

  task automatic load_profile(int profile);
    logic [255:0] word = draw_prior(rng_state);
    for (int pair = 0; pair < 8; pair++)
      prior_write(profile, pair, word[32*pair +: 32]);
  endtask

  task automatic check_pair(int profile, int pair);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(prior_address(lane, profile, pair), data);
      if (data !== table_word[profile][32*pair +: 32])
        fail($sformatf("lane %0d's copy of profile %0d pair %0d reads %h, expected %h", lane, profile, pair, data,
                       table_word[profile][32*pair +: 32]));
    end
  endtask

  // Each entry of a pair turned from likely to unlikely or back, so that the
  // amplitude wins where it lost before, or the reverse. A change within the
  // unlikely range would often decide no LLR at all.
  function automatic logic [31:0] moved_pair(logic [31:0] pair);
    logic [31:0] result;
    int value;
    for (int half = 0; half < 2; half++) begin
      value = int'($signed(pair[16*half +: 16]));
      result[16*half +: 16] = 16'((value < -12000) ? random_range(-3000, 0) : random_range(-32768, -20000));
    end
    return result;
  endfunction

  // Stimulus
  // Stream s of a record takes antenna (s + variant) % 4 with a weight of
  // 0.125 times one of the four unit phases, so its z is the antenna's I or Q
  // sample or its negation. The samples put z near a random level, so every
  // amplitude's term decides some LLRs.
  function automatic logic [383:0] make_record(fields_t fields, int variant);
    logic [383:0] record = '0;
    int antenna;
    for (int s = 0; s < 4; s++) begin
      antenna = (s + variant) % 4;
      case ((variant / 4) % 4)
        0: record = set_weight(record, s, antenna, 32, 0);
        1: record = set_weight(record, s, antenna, 0, 32);
        2: record = set_weight(record, s, antenna, -32, 0);
        default: record = set_weight(record, s, antenna, 0, -32);
      endcase
      record = set_stream(record, s, fields.rho[s], fields.profile[s]);
    end
    return record;
  endfunction

  // With focus_pair set, half of the samples fall on either side of the four
  // levels whose terms that pair of a prior word makes, up to three level
  // steps beyond them, where the LLRs that those terms decide are not
  // saturated. Past level 31 a steep prior can hold the boundary far out.
  int focus_pair = -1;

  function automatic int random_sample();
    int low;
    int high;
    if (random_range(0, 9) == 0)
      return random_range(-320, 319);
    if (focus_pair >= 0 && random_range(0, 1) == 0) begin
      low = 32 * focus_pair - 16;
      high = 32 * focus_pair + 48 + ((focus_pair == 7) ? 48 : 0);
      return random_range(low, high) * (random_range(0, 1) ? 1 : -1);
    end
    return 8 * (2 * random_range(0, 31) - 31) + random_range(-6, 6);
  endfunction

  function automatic logic [95:0] random_tone();
    logic [95:0] tone = '0;
    for (int a = 0; a < 4; a++)
      tone = set_sample(tone, a, random_sample(), random_sample());
    return tone;
  endfunction

  function automatic fields_t random_fields();
    fields_t fields;
    for (int s = 0; s < 4; s++) begin
      fields.rho[s] = 10'(random_range(12, 150));
      fields.profile[s] = 6'(random_range(0, 63));
    end
    return fields;
  endfunction

  function automatic void queue_tones(int count, bit sof = 1'b0);
    tone_t tone;
    for (int t = 0; t < count; t++) begin
      tone.data = random_tone();
      tone.sof = sof && t == 0;
      tone_queue.push_back(tone);
    end
  endfunction

  task automatic wait_drained();
    int waited = 0;
    while ((tone_queue.size() > 0 || expected.size() > 0) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 100000)
      fail($sformatf("traffic never drained: %0d tones queued, %0d beats owed", tone_queue.size(),
                     expected.size()));
  endtask

  task automatic wait_writes();
    int waited = 0;
    while (write_queue.size() > 0 && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 100000)
      fail("weight words never taken");
  endtask

  // Traffic of count tones with CTRL.ENABLE set, then the datapath stopped
  task automatic phase(int count);
    go();
    queue_tones(count);
    wait_drained();
    stop();
  endtask

  function automatic void queue_records();
    write_t write;
    logic [383:0] record;
    for (int g = 0; g < plan_groups; g++) begin
      record = make_record(plan[g], g % 16);
      for (int w = 0; w < WORDS; w++) begin
        write.address = {8'(g), 3'(w)};
        write.data = record[64*w +: 64];
        write_queue.push_back(write);
      end
    end
  endfunction

  // Both banks get the plan's records, so that a reset, which makes bank 0
  // active again, leaves every group as it was. A frame start in between
  // makes the first bank active.
  task automatic fill_banks();
    queue_records();
    wait_writes();
    go();
    queue_tones(1, 1'b1);
    wait_drained();
    stop();
    queue_records();
    wait_writes();
    configure(cfg_group_m1(cfg_model), cfg_symbol_m1(cfg_model), cfg_llr_shift(cfg_model));
  endtask

  // Start of every run
  task automatic start_up(int group_m1, int symbol_m1, int shift);
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    #0.317;
    rst_n = 1'b1;
    @(negedge pclk);
    #2.1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h", data));
    reg_read(ADDR_PARAM, data);
    if (data !== 32'(LANES))
      fail($sformatf("PARAM reads %h, the bench is built for %0d lanes", data, LANES));
    configure(group_m1, symbol_m1, shift);
  endtask

  task automatic pulse_rst(int width_cycles);
    rst_n = 1'b0;
    repeat (width_cycles) @(posedge clk);
    #(random_range(1, 700) / 1000.0);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);
  endtask

  // Scenarios

  // One pair of a profile in use rewritten between traffic phases, and
  // ENABLE set again with no CFG write
  task automatic run_prior_write();
    fields_t fields;
    int streams [9] = '{0, 2, 1, 3, 0, 2, 1, 3, -1};
    int pairs [9] = '{0, 7, 7, 0, 7, 0, 0, 7, 3};
    int spare = 0;
    int profile;
    start_up(1, 31, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++)
      fields.profile[s] = 6'(4 + 16 * s);
    for (int s = 0; s < 4; s++)
      load_profile(fields.profile[s]);
    load_profile(spare);
    plan_groups = 16;
    for (int g = 0; g < plan_groups; g++)
      plan[g] = fields;
    fill_banks();
    phase(16);
    for (int round = 0; round < 9; round++) begin
      profile = (streams[round] < 0) ? spare : fields.profile[streams[round]];
      note($sformatf("round %0d: pair %0d of profile %0d (%s)", round, pairs[round], profile,
                     streams[round] < 0 ? "in no group" : $sformatf("stream %0d", streams[round])));
      prior_write(profile, pairs[round], moved_pair(table_word[profile][32*pairs[round] +: 32]));
      focus_pair = pairs[round];
      phase(16);
    end
  endtask

  // The same with rst_n asserted during the write access, at offsets swept
  // over the access. Either outcome is allowed, so the copies are read back.
  task automatic run_prior_write_rst();
    fields_t fields;
    int trials = 20;
    int stream;
    int pair;
    int profile;
    int taken = 0;
    int dropped = 0;
    int errors_seen = 0;
    real offset_ns;
    logic [31:0] old_pair;
    logic [31:0] new_pair;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    every_place = 1'b0;
    start_up(1, 31, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++)
      fields.profile[s] = 6'(8 + 13 * s);
    for (int s = 0; s < 4; s++)
      load_profile(fields.profile[s]);
    plan_groups = 16;
    for (int g = 0; g < plan_groups; g++)
      plan[g] = fields;
    fill_banks();
    phase(12);
    for (int trial = 0; trial < trials; trial++) begin
      stream = trial % 4;
      pair = ((trial / 4) % 2 == 0) ? 0 : 7;
      profile = fields.profile[stream];
      old_pair = table_word[profile][32*pair +: 32];
      new_pair = moved_pair(old_pair);
      offset_ns = 4.0 + 0.9 * trial;
      fork
        apb_access(1'b1, prior_address(random_range(0, 3), profile, pair), new_pair, unused, error);
        begin
          @(posedge psel);
          #(offset_ns);
          pulse_rst(3 + trial % 12);
        end
      join
      if (error)
        errors_seen++;
      configure(1, 31, 8);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_read(prior_address(lane, profile, pair), data);
        if (lane == 0)
          table_word[profile][32*pair +: 32] = data;
        else if (data !== table_word[profile][32*pair +: 32])
          fail($sformatf("new_pair the abort lane %0d's copy reads %h, lane 0's %h", lane, data,
                         table_word[profile][32*pair +: 32]));
      end
      if (table_word[profile][32*pair +: 32] === new_pair)
        taken++;
      else if (table_word[profile][32*pair +: 32] === old_pair)
        dropped++;
      else
        fail($sformatf("new_pair the abort the pair reads %h, neither %h nor %h", table_word[profile][32*pair +: 32],
                       old_pair, new_pair));
      note($sformatf("trial %0d: rst_n %0.1f ns into the write of pair %0d of profile %0d: %s, %s", trial, offset_ns,
                     pair, profile, error ? "pslverr" : "normal end",
                     table_word[profile][32*pair +: 32] === new_pair ? "written" : "not written"));
      focus_pair = pair;
      phase(12);
    end
    note($sformatf("%0d aborted writes took effect and %0d did not, %0d ended with pslverr", taken, dropped,
                   errors_seen));
  endtask

  // presetn alone in traffic, then the write and ENABLE
  task automatic run_prior_write_presetn();
    fields_t fields;
    int pair;
    int profile;
    longint start;
    start_up(1, 31, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++)
      fields.profile[s] = 6'(63 - 9 * s);
    for (int s = 0; s < 4; s++)
      load_profile(fields.profile[s]);
    plan_groups = 16;
    for (int g = 0; g < plan_groups; g++)
      plan[g] = fields;
    fill_banks();
    phase(12);
    for (int round = 0; round < 8; round++) begin
      go();
      start = tones_accepted;
      queue_tones(40);
      while (tones_accepted < start + 3 + round)
        @(negedge clk);
      repeat (random_range(0, 3)) @(negedge clk);
      #(random_range(0, 700) / 1000.0);
      presetn = 1'b0;
      #(2.0 + 4.0 * round);
      presetn = 1'b1;
      repeat (6) @(negedge pclk);
      wait_idle();
      note($sformatf("round %0d: presetn stopped the traffic after %0d tones", round, tones_accepted - start));
      tone_queue.delete();
      wait_drained();
      pair = (round % 2 == 0) ? 0 : 7;
      profile = fields.profile[round % 4];
      prior_write(profile, pair, moved_pair(table_word[profile][32*pair +: 32]));
      focus_pair = pair;
      phase(12);
    end
  endtask

  // Groups that change rho alone or the profile alone of one stream, in
  // traffic and across a stop
  task automatic run_fields();
    fields_t fields;
    int stream;
    start_up(3, 1023, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++)
      fields.profile[s] = 6'(2 + 5 * s);
    for (int p = 2; p < 2 + 5 * 4 + 5; p++)
      load_profile(p);
    plan_groups = 32;
    plan[0] = fields;
    for (int g = 1; g < plan_groups; g++) begin
      plan[g] = plan[g - 1];
      stream = (g - 1) % 4;
      if ((g - 1) / 4 % 2 == 0) begin
        plan[g].rho[stream] = 10'((plan[g].rho[stream] * 2 + random_range(5, 40)) % 300 + 8);
      end else begin
        plan[g].profile[stream] = 6'(2 + (plan[g].profile[stream] - 2 + random_range(1, 24)) % 25);
      end
    end
    fill_banks();
    phase(64);
    phase(64);
  endtask

  // PRIOR reads between traffic phases, of a profile in use and of others
  task automatic run_prior_read();
    fields_t fields;
    fields_t changed;
    every_place = 1'b0;
    start_up(3, 1023, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++)
      fields.profile[s] = 6'(30 + s);
    changed = fields;
    changed.profile[1] = 6'(40);
    changed.profile[2] = 6'(41);
    for (int p = 30; p < 34; p++)
      load_profile(p);
    for (int p = 40; p < 43; p++)
      load_profile(p);
    plan_groups = 12;
    for (int g = 0; g < plan_groups; g++)
      plan[g] = (g >= 6 && g < 8) ? changed : fields;
    fill_banks();
    phase(8);
    check_pair(42, 0);
    check_pair(42, 7);
    phase(8);
    check_pair(32, 3);
    phase(8);
    check_pair(42, 5);
    phase(8);
    check_pair(40, 2);
    check_pair(33, 6);
    phase(8);
    check_pair(41, 1);
    phase(8);
  endtask

  // LLR_SHIFT changed by a CFG write between phases
  task automatic run_shift();
    fields_t fields;
    int shifts [7] = '{8, 10, 10, 5, 8, 12, 8};
    start_up(3, 1023, 8);
    fields = random_fields();
    for (int s = 0; s < 4; s++) begin
      fields.profile[s] = 6'(50 + s);
      load_profile(50 + s);
    end
    plan_groups = 4;
    for (int g = 0; g < plan_groups; g++)
      plan[g] = fields;
    fill_banks();
    for (int k = 0; k < 7; k++) begin
      configure(3, 1023, shifts[k]);
      note($sformatf("LLR_SHIFT %0d", shifts[k]));
      phase(12);
    end
  endtask

  // One-tone groups, and back-to-back groups with the same fields
  task automatic run_groups();
    fields_t fields;
    fields_t other;
    int stream;
    start_up(0, 1023, 8);
    fields = random_fields();
    other = random_fields();
    for (int s = 0; s < 4; s++) begin
      fields.profile[s] = 6'(10 + s);
      other.profile[s] = 6'(20 + s);
      load_profile(10 + s);
      load_profile(20 + s);
    end
    plan_groups = 48;
    for (int g = 0; g < plan_groups; g++) begin
      if (g < 8 || g >= 40)
        plan[g] = fields;
      else if (g < 16)
        plan[g] = (g % 2 == 0) ? other : fields;
      else begin
        plan[g] = plan[g - 1];
        stream = g % 4;
        if (g < 28)
          plan[g].rho[stream] = 10'(plan[g].rho[stream] == fields.rho[stream] ? other.rho[stream] : fields.rho[stream]);
        else
          plan[g].profile[stream] = 6'(plan[g].profile[stream] == fields.profile[stream] ? other.profile[stream]
                                                                                       : fields.profile[stream]);
      end
    end
    fill_banks();
    phase(48);
    configure(3, 1023, 8);
    phase(48);
  endtask

  // rst_n asserted at every cycle of the tone's latency after the first tone
  // of a group with new fields, then traffic with those fields. The symbol of
  // eight tones reads group 0 (new fields) and group 1 (old fields), so after
  // the reset the tones read group 0 again.
  task automatic run_rst_fields();
    fields_t old_fields;
    fields_t new_fields;
    int offsets = (LANES == 4) ? 14 : 16;
    longint start;
    start_up(3, 7, 8);
    old_fields = random_fields();
    for (int s = 0; s < 4; s++) begin
      old_fields.profile[s] = 6'(44 + s);
      load_profile(44 + s);
    end
    new_fields = old_fields;
    new_fields.profile[0] = 6'(48);
    new_fields.profile[3] = 6'(49);
    new_fields.rho[1] = 10'(old_fields.rho[1] + 60);
    new_fields.rho[2] = 10'(old_fields.rho[2] / 2 + 3);
    load_profile(48);
    load_profile(49);
    plan_groups = 2;
    plan[0] = new_fields;
    plan[1] = old_fields;
    fill_banks();
    for (int trial = 0; trial < 2 * offsets; trial++) begin
      go();
      queue_tones(4);
      wait_drained();
      start = tones_accepted;
      queue_tones(12);
      while (tones_accepted < start + 5)
        @(negedge clk);
      repeat (trial % offsets) @(negedge clk);
      #((trial < offsets ? 0.05 : 0.45) * period_ns);
      note($sformatf("trial %0d: rst_n %0d.%0d cycles after the edge that took the first tone of the new fields",
                     trial, trial % offsets, trial < offsets ? 55 : 95));
      pulse_rst(4 + trial % 5);
      configure(3, 7, 8);
    end
    phase(4);
  endtask

  // End of every run
  task automatic finish_run();
    wait_drained();
    for (int s = 0; s < 4; s++)
      close_event(s);
    note($sformatf("%0d tones, %0d beats and %0d LLRs compared, %0d LLR mismatches, %0d clk resets",
                   tones_accepted, beats_compared, llrs_compared, mismatch_count, resets_seen));
    note($sformatf("%0d changes of rho, prior word or shift, each seen in at least %0d LLRs if held stale, %0d not seen",
                   events, events > 0 ? fewest_seen : 0, weak_events));
    if (every_place)
      for (int s = 0; s < 4; s++)
        for (int x = 0; x < 2; x++)
          if (events_shown[s][x] == 0)
            fail($sformatf("stimulus too weak: no change would show on %s", place_of(s, x)));
    if (beats_compared == 0)
      fail("no beat compared");
    if (error_count == 0) begin
      $display("RELOAD PASS %s", test_name);
    end else begin
      $display("RELOAD FAIL %s: %0d errors", test_name, error_count);
      $error("reload test failed");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    rng_state ^= {32'(seed), 32'h5EED_0001};
    void'(draw(rng_state));
    note($sformatf("test %s, %0d lanes, seed %0d", test_name, LANES, seed));
    case (test_name)
      "prior_write":         run_prior_write();
      "prior_write_rst":     run_prior_write_rst();
      "prior_write_presetn": run_prior_write_presetn();
      "fields":              run_fields();
      "prior_read":          run_prior_read();
      "shift":               run_shift();
      "groups":              run_groups();
      "rst_fields":          run_rst_fields();
      default:               fail($sformatf("no test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #2000000.0;
    $display("RELOAD FAIL %s: watchdog, the run did not end", test_name);
    $error("reload test failed");
    $finish;
  end

endmodule

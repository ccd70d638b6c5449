diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=apb +seed=7",
       "+test=reset_clk +seed=8",
       "+test=reset_apb +seed=10",
-      "+test=reset_held +seed=11"
+      "+test=reset_held +seed=11",
+      "+test=incomplete +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/aragats_model.py b/model/aragats_model.py
--- a/model/aragats_model.py
+++ b/model/aragats_model.py
@@ -240,6 +240,7 @@
         self.next_tone_index = 0
         self.cfg = CFG_RESET
         self.split = False
+        self.incomplete = False
         self.record_open = False
         self.swaps = 0
         self.tone_index = None
@@ -263,7 +264,10 @@
 
         # One open-record flag serves the port. Word 0 of any group sets it, word 5 of
         # any group clears it, and a swap while it is set marks the record as split.
+        # Word 0 while it is set abandons the open record (STATUS.INCOMPLETE).
         if word == 0:
+            if self.record_open:
+                self.incomplete = True
             self.record_open = True
         elif word == RECORD_WORDS - 1:
             self.record_open = False
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -282,6 +282,56 @@
     assert block.split
 
 
+def test_incomplete_record():
+    block = block_with(group_m1=0, symbol_m1=9)
+    words = record_words(rho=5)
+    for k in range(6):
+        block.write_weight(8 + k, words[k])
+    block.write_weight(6, words[0])
+    for k in range(6):
+        block.write_weight(k, words[k])
+    assert not block.incomplete
+
+    # A word 5 of another group closes the record, so the word 0 after it is clean.
+    for k in range(5):
+        block.write_weight(8 + k, words[k])
+    block.write_weight(16 + 5, words[5])
+    block.write_weight(0, words[0])
+    assert not block.incomplete
+
+    # Abandoned after word 2; the new word 0 is written and opens its own record.
+    block.write_weight(1, words[1])
+    block.write_weight(2, words[2])
+    block.write_weight(8, words[3])
+    assert block.incomplete and not block.split
+    assert block.banks[1][1][0] == words[3]
+    assert block.record_open
+
+
+def test_incomplete_at_swap_edge():
+    block = block_with(group_m1=0, symbol_m1=9)
+    words = record_words(rho=5)
+    for k in range(3):
+        block.write_weight(k, words[k])
+    # The tone of the swap edge comes first, so word 0 goes to the new shadow.
+    block.advance(sof=True)
+    block.write_weight(8, words[0])
+    assert block.split and block.incomplete
+    assert block.banks[0][1][0] == words[0]
+
+
+def test_reset_clears_incomplete_and_open_record():
+    block = block_with(group_m1=0, symbol_m1=9)
+    words = record_words(rho=5)
+    block.write_weight(0, words[0])
+    block.write_weight(8, words[0])
+    assert block.incomplete
+    block.reset()
+    assert not block.incomplete
+    block.write_weight(16, words[0])
+    assert not block.incomplete
+
+
 def test_event_api():
     events = [("cfg", model.encode_cfg(0, 9, 0))]
     events += [("prior", p, q, 0) for p in range(64) for q in range(8)]
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,10 +6,10 @@
 the design specification and the interface specification. The scoreboard
 (``aragats_sdm_tb_pkg.sv`` for the arithmetic, the monitor processes in
 ``aragats_sdm_tb.sv`` for the rest) keeps the two weight banks as written, the prior
-tables, ``CFG``, the active bank, the tone and group index, ``STATUS.SPLIT`` and the
-``clk`` domain's view of ``CTRL.ENABLE``. Every tone that the block takes gets its two
-expected beats at the edge that takes it, so every beat of every run is compared bit
-for bit. The vector cases of the reference model in ``tests/cases`` are replayed as
+tables, ``CFG``, the active bank, the tone and group index, ``STATUS.SPLIT``,
+``STATUS.INCOMPLETE`` and the ``clk`` domain's view of ``CTRL.ENABLE``. Every tone that
+the block takes gets its two expected beats at the edge that takes it, so every beat of
+every run is compared bit for bit. The vector cases of the reference model in ``tests/cases`` are replayed as
 well, and there both the block and the scoreboard must match the model's beats.
 
 Each run is one ``+test=NAME`` entry and takes about a second or less in Verilator.
@@ -100,6 +100,18 @@
        enters reset, where ``pslverr`` and a normal end are both accepted and a prior
        write must be in every copy or in none. Last, each reset pin in test mode.
      - R3-8, R3-9
+   * - ``+test=incomplete +seed=12``
+     - ``STATUS.INCOMPLETE`` (release 1.2): a record abandoned after each of its words 0
+       to 4 by word 0 of another group, and after word 2 by word 0 of its own group,
+       with the flag cleared after each case; whole records back to back, with random
+       and long gaps, with words 6 and 7 inside them and closed by a word 5 of another
+       group, which never set it; a split record, which sets SPLIT alone; word 0 at a
+       swap edge in an open record, which sets both; clears of bit 9, bit 8, both and
+       every other bit; clears aimed at the edge where a word 0 sets the flag; ``rst_n``
+       in traffic with word 0s taken up to the edge where it acts, ``rst_n`` while
+       idle, and ``presetn`` in traffic, each followed by a ``STATUS`` read in the first
+       access that the specification serves. Tones read back every group written.
+     -
 
 What every run checks
 ---------------------
@@ -153,7 +165,7 @@
 
 The bench reads the vector cases from ``tests/cases`` relative to the working folder
 and writes no files. The four-state simulator of ``tools/`` runs the same sources with
-the ``simulate`` call of ``tools/tools.mk``, and all eleven runs pass there too.
+the ``simulate`` call of ``tools/tools.mk``, and all twelve runs pass there too.
 
 Limits
 ------
@@ -168,12 +180,24 @@
 * When a SPLIT clear and the swap that sets SPLIT meet within one access, the bench
   cannot see the edge at which the clear acts, so it accepts either value there and
   checks only the cases where the swap falls clearly before or after the access.
+* A clear of INCOMPLETE is aimed at its edge without looking inside the block. The
+  ``incomplete`` run moves ``pclk`` so that each ``STATUS`` access starts at the same
+  phase of ``clk``, and then takes a word 0 at every offset from 2 to 47 ``clk`` edges
+  after the setup edge, once under a read and once under a clear. The reads show the
+  offsets whose flag is already set when the ``clk`` side serves the access, and the
+  clears must clear exactly those, so the first offset that the reads miss is the one
+  whose word 0 sets the flag at the clear's own edge (offset 17 for seeds 1 to 40).
+  This rests on a read taking ``STATUS`` at the edge where a clear acts. The design
+  specification takes the clear from the check state of the command, where a read takes
+  its data too. A design where the clear acted one edge later would fail here without
+  breaking the interface specification.
 * The metastable case of the reset chain (ports low one edge later) cannot happen in a
   simulation, so only the plain three-edge timing is ever seen, although both are
   accepted.
 * Coverage (runs ``signoff-2``, ``signoff-3`` and ``signoff-4``: 99.29% of lines, 98.66% of branches) leaves three
-  branches unreached, and none is excluded. The register block stays in ``WAIT_LOW``
-  only while the acknowledge is still high at the next ``pclk`` edge, but at the
+  branches unreached, and none is excluded. Release 1.2 (run ``eco-incomplete-bench``:
+  99.30% of lines, 98.68% of branches) leaves the same three. The register block stays
+  in ``WAIT_LOW`` only while the acknowledge is still high at the next ``pclk`` edge, but at the
   specified clocks it falls three ``clk`` cycles after the request, long before that
   edge. The ``default`` items of the register block's and the configuration
   synchronizer's state machines decode encodings that reset and the next-state logic
diff -ruN a/tb/aragats_sdm_tb.sv b/tb/aragats_sdm_tb.sv
--- a/tb/aragats_sdm_tb.sv
+++ b/tb/aragats_sdm_tb.sv
@@ -162,6 +162,8 @@
   bit           index_restart = 1'b1;
   bit           split_model = 1'b0;
   longint       split_change_edge = 0;
+  bit           incomplete_model = 1'b0;
+  longint       incomplete_change_edge = 0;
   bit           record_open = 1'b0;
   bit           enable_model = 1'b0;
   longint       enable_settle_edge = 0;
@@ -248,6 +250,7 @@
   longint last_ready_low_edge = -1000;
   longint last_transfer_edge = -1000;
   longint last_sof_edge = -1000;
+  longint word0_edge = -1000;
   longint steady_first_tone = -1;
   longint steady_last_tone = -1;
   longint steady_first_edge = 0;
@@ -383,6 +386,10 @@
       value[STATUS_SPLIT] = split_model;
       known[STATUS_SPLIT] = 1'b1;
     end
+    if (edge_count - incomplete_change_edge >= 4) begin
+      value[STATUS_INCOMPLETE] = incomplete_model;
+      known[STATUS_INCOMPLETE] = 1'b1;
+    end
     known |= ~STATUS_MASK;
   endfunction
 
@@ -496,6 +503,12 @@
       bank_word[shadow][group][word] = data;
       bank_known[shadow][group][word] = 1'b1;
       if (word == 0)
+        word0_edge = edge_count;
+      if (word == 0 && record_open) begin
+        incomplete_model = 1'b1;
+        incomplete_change_edge = edge_count;
+      end
+      if (word == 0)
         record_open = 1'b1;
       if (word == 5)
         record_open = 1'b0;
@@ -571,6 +584,10 @@
       split_model = 1'b0;
       split_change_edge = edge_count;
     end
+    if (incomplete_model) begin
+      incomplete_model = 1'b0;
+      incomplete_change_edge = edge_count;
+    end
     record_open = 1'b0;
     swap_first = 1'b0;
     swap_second = 1'b0;
@@ -974,6 +991,10 @@
             split_model = 1'b0;
             split_change_edge = edge_count;
           end
+          if (data[STATUS_INCOMPLETE] && incomplete_model) begin
+            incomplete_model = 1'b0;
+            incomplete_change_edge = edge_count;
+          end
           expected_mask = '0;
         end else begin
           expected_data = window_status;
@@ -2085,7 +2106,7 @@
     reg_check(ADDR_CFG, cfg_before);
     for (int lane = 0; lane < lanes; lane++)
       reg_check(prior_address(lane, 2, 0), old_prior);
-    reg_check(ADDR_STATUS, {23'b0, split_model, 4'b0, 1'(active_bank), 3'b000});
+    reg_check(ADDR_STATUS, {22'b0, incomplete_model, split_model, 4'b0, 1'(active_bank), 3'b000});
   endtask
 
   // reset_clk: rst_n alone, during accesses and during traffic
@@ -2667,6 +2688,344 @@
     reg_check(ADDR_CFG, CFG_RESET);
   endtask
 
+  // incomplete: STATUS.INCOMPLETE for abandoned records, its clears and both resets
+  bit      word0_stream = 1'b0;
+  realtime clk_sample_time = 0;
+
+  always @(posedge clk_sample)
+    clk_sample_time = $realtime;
+
+  // Word 0 of a random group whenever the port has nothing to offer
+  always @(negedge clk)
+    if (word0_stream && write_queue.size() == 0)
+      queue_write(random_range(0, 15), 0, random64());
+
+  task automatic expect_flags(bit split, bit incomplete, string when);
+    logic [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    if (last_access_error || last_access_abandoned)
+      fail($sformatf("STATUS read %s ended with pslverr", when));
+    else if (data[STATUS_SPLIT] != split || data[STATUS_INCOMPLETE] != incomplete)
+      fail($sformatf("STATUS %s reads SPLIT %0d INCOMPLETE %0d, expected %0d and %0d", when,
+                     data[STATUS_SPLIT], data[STATUS_INCOMPLETE], split, incomplete));
+  endtask
+
+  // One frame of 16 tones, which reads every group of the bank that was the shadow
+  task automatic read_shadow_back();
+    wait_writes_taken();
+    queue_tone(random_tone(), 1'b1);
+    for (int t = 1; t < 16; t++)
+      queue_tone(random_tone(), 1'b0);
+    wait_drained();
+  endtask
+
+  function automatic void queue_words(int group, logic [383:0] record, int first, int last);
+    for (int w = first; w <= last; w++)
+      queue_write(group, w, record[64*w +: 64]);
+  endfunction
+
+  // The next pclk edge comes 0.3 clk periods after a clk edge. Every access that
+  // starts from such an edge meets the same clk edges, so the clk-domain step of a
+  // STATUS access lies at the same offset from its setup edge each time.
+  task automatic align_pclk();
+    real period = (clk_high_ps + clk_low_ps) / 1000.0;
+    real ahead;
+    real phase;
+    @(posedge pclk_sample);
+    ahead = $realtime + 10.0 - clk_sample_time;
+    phase = ahead - period * $floor(ahead / period);
+    pclk_extra_ns = 0.3 * period - phase;
+    if (pclk_extra_ns < 0.0)
+      pclk_extra_ns += period;
+    @(posedge pclk_sample);
+  endtask
+
+  // A STATUS access from an aligned edge, with a word 0 taken offset clk edges
+  // after its setup edge
+  task automatic status_with_word0(bit write, logic [31:0] value, int offset, int group,
+                                   output logic [31:0] data);
+    longint setup_edge;
+    bit error;
+    bit abandoned;
+    int cycles;
+    align_pclk();
+    fork
+      begin
+        @(apb_setup_event);
+        setup_edge = edge_count;
+        wait (edge_count == setup_edge + offset - 1);
+        queue_write(group, 0, random64());
+      end
+      apb_access(write, ADDR_STATUS, value, data, error, cycles, abandoned);
+    join
+    wait_writes_taken();
+    if (word0_edge != setup_edge + offset)
+      fail($sformatf("word 0 taken %0d edges after the setup edge, not %0d", word0_edge - setup_edge, offset));
+    if (error || abandoned)
+      fail("aligned STATUS access ended with pslverr");
+  endtask
+
+  localparam int SWEEP_END = 48;
+
+  task automatic run_incomplete();
+    logic [383:0] record;
+    logic [31:0]  data;
+    int base;
+    int first_missed;
+    bit seen [2][SWEEP_END];
+    real fractions [4] = '{0.1, 0.45, 0.7, 0.95};
+
+    start_up();
+    expect_flags(1'b0, 1'b0, "after power-up");
+    program_cfg(0, 15, 8);
+    load_random_profiles(4);
+    fill_both_banks(16, 4);
+    expect_flags(1'b0, 1'b0, "after whole records");
+
+    // A record abandoned after each of its words 0 to 4 by word 0 of another group,
+    // then by word 0 of its own group
+    for (int last = 0; last <= 5; last++) begin
+      int group = (last == 5) ? 7 : 2 * last;
+      int other = (last == 5) ? 7 : 2 * last + 1;
+      write_duty = (last % 2) ? 40 : 100;
+      record = random_record(0, 4);
+      queue_words(group, record, 0, (last == 5) ? 2 : last);
+      record = random_record(0, 4);
+      queue_words(other, record, 0, 5);
+      wait_writes_taken();
+      expect_flags(1'b0, 1'b1, $sformatf("after a record abandoned after word %0d", (last == 5) ? 2 : last));
+      reg_write(ADDR_STATUS, 32'h0000_0200);
+      expect_flags(1'b0, 1'b0, "after the clear");
+      read_shadow_back();
+    end
+    write_duty = 100;
+
+    // Whole records back to back, with random gaps and with long gaps, never set it;
+    // neither do words 6 and 7 inside a record, a word 5 of another group closing it,
+    // or a word 5 with no record open
+    for (int g = 0; g < 16; g++)
+      queue_record(g, random_record(0, 4));
+    wait_writes_taken();
+    expect_flags(1'b0, 1'b0, "after records back to back");
+    write_duty = 30;
+    for (int g = 0; g < 16; g++)
+      queue_record(g, random_record(0, 4));
+    wait_writes_taken();
+    write_duty = 100;
+    for (int g = 0; g < 4; g++) begin
+      record = random_record(0, 4);
+      for (int w = 0; w < WORDS; w++) begin
+        queue_write(g, w, record[64*w +: 64]);
+        wait_writes_taken();
+        wait_clk(random_range(1, 40));
+      end
+    end
+    record = random_record(0, 4);
+    queue_words(4, record, 0, 1);
+    queue_write(4, 6, random64());
+    queue_words(4, record, 2, 3);
+    queue_write(4, 7, random64());
+    queue_words(4, record, 4, 5);
+    queue_words(5, random_record(0, 4), 0, 4);
+    queue_write(6, 5, random_record(0, 4)[383:320]);
+    queue_write(6, 5, random_record(0, 4)[383:320]);
+    queue_record(5, random_record(0, 4));
+    queue_record(6, random_record(0, 4));
+    wait_writes_taken();
+    expect_flags(1'b0, 1'b0, "after records with gaps");
+    read_shadow_back();
+
+    // A split record that nothing abandons sets SPLIT alone
+    record = random_record(0, 4);
+    queue_words(8, record, 0, 0);
+    wait_writes_taken();
+    base = int'(sof_count);
+    queue_tone(random_tone(), 1'b1);
+    for (int t = 1; t < 16; t++)
+      queue_tone(random_tone(), 1'b0);
+    for (int w = 1; w < WORDS; w++)
+      queue_write(8, w, record[64*w +: 64], base + 1);
+    wait_drained();
+    wait_writes_taken();
+    expect_flags(1'b1, 1'b0, "after a split record");
+    reg_write(ADDR_STATUS, 32'h0000_0100);
+
+    // Word 0 at the swap edge with a record open goes to the new shadow and sets both
+    record = random_record(0, 4);
+    queue_words(9, record, 0, 2);
+    wait_writes_taken();
+    record = random_record(0, 4);
+    base = int'(sof_count);
+    queue_write(10, 0, record[63:0], base, 1'b1);
+    for (int w = 1; w < WORDS; w++)
+      queue_write(10, w, record[64*w +: 64], base + 1);
+    queue_tone(random_tone(), 1'b1);
+    for (int t = 1; t < 16; t++)
+      queue_tone(random_tone(), 1'b0);
+    wait_drained();
+    wait_writes_taken();
+    if (word0_edge != last_sof_edge)
+      fail("word 0 not taken at the swap edge");
+    expect_flags(1'b1, 1'b1, "after word 0 at a swap edge in an open record");
+    read_shadow_back();
+
+    // Each flag clears alone, other bits clear nothing, and bits 8 and 9 clear both
+    reg_write(ADDR_STATUS, 32'h0000_0200);
+    expect_flags(1'b1, 1'b0, "after a clear of bit 9");
+    queue_words(11, random_record(0, 4), 0, 1);
+    queue_record(12, random_record(0, 4));
+    wait_writes_taken();
+    expect_flags(1'b1, 1'b1, "after a record abandoned");
+    reg_write(ADDR_STATUS, 32'h0000_0100);
+    expect_flags(1'b0, 1'b1, "after a clear of bit 8");
+    reg_write(ADDR_STATUS, 32'hFFFF_FCFF);
+    expect_flags(1'b0, 1'b1, "after a write of every other bit");
+    queue_words(13, random_record(0, 4), 0, 0);
+    wait_writes_taken();
+    queue_tone(random_tone(), 1'b1);
+    wait_drained();
+    queue_words(13, random_record(0, 4), 1, 5);
+    wait_writes_taken();
+    expect_flags(1'b1, 1'b1, "after a split record");
+    reg_write(ADDR_STATUS, 32'h0000_0300);
+    expect_flags(1'b0, 1'b0, "after a clear of bits 8 and 9");
+    read_shadow_back();
+
+    // A clear that meets the word 0 that sets the flag. A STATUS read from an aligned
+    // edge sees a word 0 taken up to some offset from the setup edge and misses it
+    // from there on, and a clear from the same edge acts where the read samples. So
+    // a word 0 that the read misses must survive the clear, and one that it sees
+    // must be cleared; the first one missed sets the flag at the clear's own edge.
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int offset = 2; offset < SWEEP_END; offset++) begin
+        queue_write(14, 0, random64());
+        if (pass == 1)
+          queue_write(15, 0, random64());
+        wait_writes_taken();
+        if (pass == 0) begin
+          status_with_word0(1'b0, '0, offset, 15, data);
+        end else begin
+          bit error;
+          bit abandoned;
+          int cycles;
+          status_with_word0(1'b1, 32'h0000_0200, offset, 14, data);
+          apb_access(1'b0, ADDR_STATUS, '0, data, error, cycles, abandoned);
+          incomplete_model = data[STATUS_INCOMPLETE];
+          incomplete_change_edge = edge_count;
+        end
+        seen[pass][offset] = data[STATUS_INCOMPLETE];
+        queue_words(14, random_record(0, 4), 1, 5);
+        wait_writes_taken();
+        reg_write(ADDR_STATUS, 32'h0000_0200);
+      end
+    end
+    first_missed = 0;
+    for (int offset = SWEEP_END - 1; offset >= 2; offset--)
+      if (!seen[0][offset])
+        first_missed = offset;
+    if (first_missed <= 2 || seen[0][SWEEP_END - 1])
+      fail("STATUS reads from aligned edges never showed a word 0 taken before them and missed a later one");
+    for (int offset = 2; offset < SWEEP_END; offset++) begin
+      if (seen[0][offset] != (offset < first_missed))
+        fail($sformatf("STATUS read from an aligned edge shows INCOMPLETE %0d for word 0 at offset %0d, the first miss is at %0d",
+                       seen[0][offset], offset, first_missed));
+      if (!seen[0][offset] && !seen[1][offset])
+        fail($sformatf("INCOMPLETE clear lost the word 0 at offset %0d, which a read from the same edge %s",
+                       offset, (offset == first_missed) ? "missed first, so both met at one edge" : "missed"));
+      if (seen[0][offset] && seen[1][offset])
+        fail($sformatf("INCOMPLETE clear left the word 0 at offset %0d set, which a read from the same edge saw", offset));
+    end
+    note($sformatf("aligned STATUS accesses: word 0 from offset %0d meets the clear or comes after it", first_missed));
+    expect_flags(1'b0, 1'b0, "after the aligned clears");
+
+    // rst_n alone in traffic, with word 0s taken up to the edge where the reset acts,
+    // clears both flags and the open record, so the word 0 that the port takes first
+    // after it sets nothing
+    ready_mode = READY_RANDOM;
+    ready_duty = 80;
+    for (int trial = 0; trial < 4; trial++) begin
+      queue_words(trial, random_record(0, 4), 0, 0);
+      wait_writes_taken();
+      queue_tone(random_tone(), 1'b1);
+      wait_tones_taken();
+      traffic_on = 1'b1;
+      word0_stream = 1'b1;
+      wait_clk(random_range(20, 60));
+      expect_flags(1'b1, 1'b1, "before rst_n");
+      @(posedge clk);
+      #(fractions[trial] * period_ns);
+      rst_n = 1'b0;
+      wait (!wgt_ready);
+      word0_stream = 1'b0;
+      record = random_record(0, 4);
+      if (write_queue.size() > 0)
+        queue_words(int'(write_queue[0].address[10:3]), record, 1, 5);
+      else
+        queue_words(trial + 4, record, 0, 5);
+      repeat (4 + 6 * trial) @(posedge clk);
+      #(random_range(1, 700) / 1000.0);
+      rst_n = 1'b1;
+      wait_pclk(4);
+      expect_flags(1'b0, 1'b0, "in the first clk-domain access after rst_n");
+      wait_writes_taken();
+      restart_after_rst(cfg_word(0, 15, 8));
+      wait_clk(random_range(40, 100));
+      traffic_sof_next = 1'b1;
+      wait_clk(random_range(40, 100));
+      traffic_on = 1'b0;
+      wait_drained();
+    end
+    ready_mode = READY_HIGH;
+
+    // rst_n while idle: the flag reads 0 before any word, and the first word 0 after
+    // the reset finds no record open
+    queue_words(0, random_record(0, 4), 0, 1);
+    queue_words(1, random_record(0, 4), 0, 0);
+    wait_writes_taken();
+    expect_flags(1'b0, 1'b1, "before an idle rst_n");
+    stop_datapath();
+    rst_n = 1'b0;
+    wait_clk(12);
+    rst_n = 1'b1;
+    wait_pclk(4);
+    expect_flags(1'b0, 1'b0, "in the first clk-domain access after an idle rst_n");
+    queue_words(2, random_record(0, 4), 0, 0);
+    wait_writes_taken();
+    expect_flags(1'b0, 1'b0, "after the first word 0 after rst_n");
+    queue_words(2, random_record(0, 4), 1, 5);
+    wait_writes_taken();
+    restart_after_rst(cfg_word(0, 15, 8));
+
+    // presetn alone in traffic keeps both flags and the open record
+    queue_words(3, random_record(0, 4), 0, 0);
+    wait_writes_taken();
+    queue_tone(random_tone(), 1'b1);
+    wait_tones_taken();
+    queue_words(4, random_record(0, 4), 0, 1);
+    wait_writes_taken();
+    traffic_on = 1'b1;
+    wait_clk(random_range(60, 200));
+    @(posedge pclk);
+    #(3.3);
+    presetn = 1'b0;
+    wait_pclk(2);
+    #(1.7);
+    presetn = 1'b1;
+    expect_flags(1'b1, 1'b1, "in the first access after presetn");
+    reg_write(ADDR_STATUS, 32'h0000_0300);
+    expect_flags(1'b0, 1'b0, "after a clear of bits 8 and 9");
+    queue_words(5, random_record(0, 4), 0, 5);
+    wait_writes_taken();
+    expect_flags(1'b0, 1'b1, "after word 0 in a record left open through presetn");
+    reg_write(ADDR_STATUS, 32'h0000_0200);
+    traffic_on = 1'b0;
+    tone_queue.delete();
+    wait_drained();
+    set_enable(1'b1);
+    read_shadow_back();
+    expect_flags(1'b0, 1'b0, "at the end");
+  endtask
+
   // Run selection
   initial begin
     #0.01;
@@ -2682,6 +3041,7 @@
       "reset_clk":       run_limit_ns = 200000.0;
       "reset_apb":       run_limit_ns = 60000.0;
       "reset_held":      run_limit_ns = 150000.0;
+      "incomplete":      run_limit_ns = 200000.0;
       default: begin
         fail($sformatf("no run named %s", test_name));
         finish_run();
@@ -2700,6 +3060,7 @@
       "reset_clk":       run_reset_clk();
       "reset_apb":       run_reset_apb();
       "reset_held":      run_reset_held();
+      "incomplete":      run_incomplete();
       default: ;
     endcase
     wait_clk(20);
diff -ruN a/tb/aragats_sdm_tb_pkg.sv b/tb/aragats_sdm_tb_pkg.sv
--- a/tb/aragats_sdm_tb_pkg.sv
+++ b/tb/aragats_sdm_tb_pkg.sv
@@ -9,16 +9,17 @@
   localparam logic [13:0] ADDR_STATUS = 14'h0010;
   localparam logic [13:0] ADDR_PRIOR  = 14'h2000;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5344_4D01;
+  localparam logic [31:0] ID_VALUE    = 32'h5344_4D02;
   localparam logic [31:0] CFG_MASK    = 32'h1F0F_FFFF;
   localparam logic [31:0] CFG_RESET   = 32'h0803_FF03;
-  localparam logic [31:0] STATUS_MASK = 32'h0000_010F;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_030F;
 
   localparam int STATUS_ENABLED = 0;
   localparam int STATUS_BUSY    = 1;
   localparam int STATUS_PENDING = 2;
   localparam int STATUS_BANK    = 3;
   localparam int STATUS_SPLIT   = 8;
+  localparam int STATUS_INCOMPLETE = 9;
 
   localparam int GROUPS   = 256;
   localparam int WORDS    = 6;

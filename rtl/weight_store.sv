// Two banks of tone-group records, six 64-bit macros each. A tone reads the
// active bank one edge after its acceptance and the record lands in the weight
// register on the edge after that. A weight word is written one edge after its
// acceptance into the bank that was the shadow at that edge, so a read and a
// write never meet on one macro. We also keep the bank state, pulse wgt_swap
// and flag a bank swap that falls inside a record.
module weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [10:0]  wgt_addr,
  input  logic [63:0]  wgt_data,
  output logic         wgt_swap,

  input  logic         swap,
  input  logic         read_valid,
  input  logic [7:0]   read_group,
  output logic [383:0] weights,
  output logic         bank,

  input  logic         split_clear,
  output logic         split,

  input  logic         incomplete_clear,
  output logic         incomplete
);

  localparam int WORDS = 6;

  // Port register
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign wgt_ready = ready_q;

  // Write register
  logic        write_accept;
  logic        write_clk;
  logic        write_valid_q;
  logic [7:0]  write_group_q;
  logic [2:0]  write_word_q;
  logic [63:0] write_data_q;

  assign write_accept = wgt_valid && ready_q;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_group_q <= wgt_addr[10:3];
    write_word_q  <= wgt_addr[2:0];
    write_data_q  <= wgt_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_accept;
    end
  end

  // Banks
  // Each row keeps its own copy of the bank state, so that no single register
  // drives the selects of both rows. A copy turns over at the edge after the
  // swap edge, and in the cycle between swap gives the state after the swap,
  // which is what a tone and a write taken at the swap edge must both see.
  logic [1:0]                  active;
  logic [1:0][WORDS-1:0][63:0] read_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       active_q;
    logic [7:0] address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= b == 0;
      end else if (swap) begin
        active_q <= !active_q;
      end
    end

    assign active[b] = active_q ^ swap;
    assign address = active[b] ? read_group : write_group_q;

    for (genvar k = 0; k < WORDS; k++) begin : g_word
      logic write_here;
      logic enable;

      assign write_here = write_valid_q && !active[b] && write_word_q == 3'(k);
      assign enable = (read_valid && active[b]) || write_here;

      sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_here),
        .address    (address),
        .write_data (write_data_q),
        .read_data  (read_data[b][k])
      );
    end

    // STATUS.BANK reads 1 while bank 1 is active
    if (b == 1) begin : g_status
      assign bank = active_q;
    end
  end

  // Read stage
  logic read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  // Weight register
  // The macro output is unknown in any cycle without a read, so it is taken
  // only in the cycle after one. Each word keeps its own copy of the bank it
  // read, next to its 64 selects.
  for (genvar k = 0; k < WORDS; k++) begin : g_weight
    logic        read_bank_q;
    logic        weight_clk;
    logic [63:0] weight_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_bank_q <= 1'b0;
      end else if (read_valid) begin
        read_bank_q <= active[1];
      end
    end

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (read_valid_q),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_q <= read_bank_q ? read_data[1][k] : read_data[0][k];
    end

    assign weights[64 * k +: 64] = weight_q;
  end

  // Swap pulse
  // wgt_swap rises one edge after the swap edge, from a register of its own
  // that sits at the notch beside its pin, away from the tone port.
  logic swap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= swap;
    end
  end

  assign wgt_swap = swap_q;

  // Open record and split flag
  // swap is high in the cycle after the swap edge, when record_open_q holds
  // the writes taken before that edge. So a word 0 taken at the swap edge
  // opens its record in the new shadow without a split, and a word 5 taken at
  // the swap edge has not yet closed its record, which is split.
  logic record_open_q;
  logic split_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_open_q <= 1'b0;
    end else if (write_valid_q) begin
      if (write_word_q == 3'd0) begin
        record_open_q <= 1'b1;
      end else if (write_word_q == 3'd5) begin
        record_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_q <= 1'b0;
    end else if (swap && record_open_q) begin
      split_q <= 1'b1;
    end else if (split_clear) begin
      split_q <= 1'b0;
    end
  end

  assign split = split_q;

  // Abandoned record flag
  // Word 0 in the write register while record_open_q is set means that a
  // record was left open when another began.
  logic incomplete_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incomplete_q <= 1'b0;
    end else if (write_valid_q && write_word_q == 3'd0 && record_open_q) begin
      incomplete_q <= 1'b1;
    end else if (incomplete_clear) begin
      incomplete_q <= 1'b0;
    end
  end

  assign incomplete = incomplete_q;

endmodule

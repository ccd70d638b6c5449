// One lane's prior table: a 64x256 macro read by the traffic every cycle of a
// frame, and by the register block's read and read-merge-write while the block
// is idle, so the two never meet. Any read lands in the word register one edge
// after the macro samples the profile, and a write merges its 32 bits into that
// word. A register read takes its pair from the word one edge later.
module prior_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic [5:0]   rd_profile,
  output logic [255:0] word,
  input  logic         acc_read,
  input  logic         acc_write,
  input  logic         acc_capture,
  input  logic [5:0]   acc_profile,
  input  logic [2:0]   acc_pair,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata
);

  logic         access;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] merged;
  logic [255:0] macro_data;
  logic         load_q;
  logic         word_clk;

  // Macro port
  assign access        = acc_read | acc_write;
  assign macro_enable  = rd_valid | access;
  assign macro_address = access ? acc_profile : rd_profile;

  // Write merge
  // We decode the pair into constant slices. Yosys writes a variable slice
  // here as a 256-bit part-select of the 32 data bits at a negative offset,
  // which Verilator ignores when it simulates the netlist of the mutants check.
  always_comb begin
    merged = word;
    for (int pair = 0; pair < 8; pair++) begin
      if (acc_pair == pair)
        merged[32*pair +: 32] = acc_wdata;
    end
  end

  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (acc_write),
    .address    (macro_address),
    .write_data (merged),
    .read_data  (macro_data)
  );

  // Word register
  always_ff @(posedge clk) begin
    if (!rst_n)
      load_q <= 1'b0;
    else
      load_q <= rd_valid | acc_read;
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= macro_data;
  end

  // Read-back register
  // The lane sits far from the register block, so the pair is registered here
  // and the way back starts at a flop.
  logic        rdata_clk;
  logic [31:0] rdata_q;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (acc_capture),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= word[32*acc_pair +: 32];
  end

  assign acc_rdata = rdata_q;

endmodule

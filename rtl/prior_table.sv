// One lane's prior table: a 64x256 macro read by the traffic every cycle of a
// frame, and by the register block's read and read-merge-write while the block
// is idle, so the two never meet. No register holds the macro's word: the
// lane's term stage takes the output in the cycle after the read, a write
// merges its 32 bits into it in that cycle and writes the word back at the
// next edge, and a register read registers its pair at that edge. The traffic
// address changes only when the lane makes a set of prior terms again, so the
// output stays still between those reads.
module prior_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_valid,
  input  logic         rd_reload,
  input  logic [5:0]   rd_profile,
  output logic [255:0] lane_word,
  input  logic         acc_read,
  input  logic         acc_write,
  input  logic         acc_capture,
  input  logic [5:0]   acc_profile,
  input  logic [2:0]   acc_pair,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata
);

  logic         access;
  logic         rd_valid_q;
  logic [5:0]   rd_profile_q;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] merged;
  logic [255:0] macro_data;

  // Traffic read
  // The request is held one cycle, so that the macro's output reaches the
  // lane's term stage in the cycle before that stage loads. The macro is read
  // in every cycle of traffic, at the profile of the last set made.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_valid_q <= 1'b0;
    else
      rd_valid_q <= rd_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_reload)
      rd_profile_q <= rd_profile;
  end

  // Macro port
  assign access        = acc_read | acc_write;
  assign macro_enable  = rd_valid_q | access;
  assign macro_address = access ? acc_profile : rd_profile_q;

  // Write merge
  // We decode the pair into constant slices. Yosys writes a variable slice
  // here as a 256-bit part-select of the 32 data bits at a negative offset,
  // which Verilator ignores when it simulates the netlist of the mutants check.
  always_comb begin
    merged = macro_data;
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

  assign lane_word = macro_data;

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
    rdata_q <= macro_data[32*acc_pair +: 32];
  end

  assign acc_rdata = rdata_q;

endmodule

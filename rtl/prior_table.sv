// One lane's prior table: a 64x256 macro read by the traffic in each cycle
// whose tags call for a new set of prior terms, and by the register block's
// read and read-merge-write while the block is idle, so the two never meet.
// The lane registers its half of a traffic read in the next cycle. A write
// merges its 32 bits into the word in the cycle after its read and writes the
// word back at the next edge, and a register read registers its pair at that
// edge.
module prior_table (
  input  logic         clk,
  input  logic         scan_en,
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
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] merged;
  logic [255:0] macro_data;

  // Macro port
  // A traffic read takes its strobe and the stream's profile straight from
  // registers of weight apply's sum stage.
  assign access        = acc_read | acc_write;
  assign macro_enable  = rd_reload | access;
  assign macro_address = access ? acc_profile : rd_profile;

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

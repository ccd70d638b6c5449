// Tone port of the block. The registers that the port's pins reach or drive
// form a small group meant to sit at the pins: tone_ready, the input register
// with its clock gate, and a registered copy of each acceptance. The tone and
// group counters, the group address and the frame-start swap work from those
// copies in the cycle after the acceptance, which still lets the weight macros
// sample the group address at edge 1. Nothing behind the group is timed from a pin.
module tone_ingest #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic        tone_sof,
  input  logic [95:0] tone_data,

  input  logic        enable,
  input  logic        cfg_written,
  input  logic [7:0]  group_m1,
  input  logic [11:0] symbol_m1,

  input  logic        credit_two,
  input  logic        credit_four,
  input  logic        tone_done,
  output logic        busy,

  output logic        swap,
  output logic        read_valid,
  output logic [7:0]  read_group,
  output logic [95:0] samples,
  output logic        sample_load
);

  logic accept;
  logic accept_q;
  logic ready_q;
  logic sample_load_q;

  assign accept = tone_valid && ready_q;

  // Input register
  logic        input_clk;
  logic [95:0] samples_q;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    samples_q <= tone_data;
  end

  // Acceptance copies
  // swap_q marks a tone taken with tone_sof. The logic behind the port sees
  // tone_sof only through it.
  logic swap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      swap_q   <= 1'b0;
    end else begin
      accept_q <= accept;
      swap_q   <= accept && tone_sof;
    end
  end

  // Ready register
  // The output buffer offers two credit checks, for a tone taken at the last
  // edge or not, because its count takes that tone only at the next edge. We
  // pick one with our own acceptance copy, so the way from the buffer to this
  // register is one-way.
  // At LANES = 2 the acceptance copy and the sample load keep tone_ready low
  // for the second and third cycles after an acceptance.
  logic credit_ok;
  logic gap_done;
  logic ready_d;

  assign credit_ok = accept_q ? credit_four : credit_two;

  if (LANES == 2) begin : g_long_gap
    assign gap_done = !accept_q && !sample_load_q;
  end else begin : g_short_gap
    assign gap_done = 1'b1;
  end

  assign ready_d = enable && credit_ok && gap_done && !accept;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign tone_ready = ready_q;

  // Sample load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_load_q <= 1'b0;
    end else begin
      sample_load_q <= accept_q;
    end
  end

  assign samples = samples_q;
  assign sample_load = sample_load_q;

  // Tone and group counters
  // The registers hold the place that the next tone takes unless it comes
  // with tone_sof, and step at the edge after an acceptance. Tones are at least
  // two edges apart, so the next tone still finds them up to date. We work out
  // the step both for a tone that goes on with the symbol and for a frame
  // start, and swap_q picks one late, since it comes from the pins.
  logic [11:0] index_q;
  logic [7:0]  position_q;
  logic [7:0]  group_q;

  // The end compares are registered: a step shows in them one edge later,
  // and the next step comes no sooner than that.
  logic symbol_end_q;
  logic group_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_end_q <= 1'b0;
      group_end_q  <= 1'b0;
    end else begin
      symbol_end_q <= index_q == symbol_m1;
      group_end_q  <= position_q == group_m1;
    end
  end

  logic [11:0] run_index;
  logic [7:0]  run_position;
  logic [7:0]  run_group;

  assign run_index = symbol_end_q ? 12'd0 : index_q + 12'd1;
  assign run_position = (symbol_end_q || group_end_q) ? 8'd0 : position_q + 8'd1;
  assign run_group = symbol_end_q                       ? 8'd0
                   : (!group_end_q || group_q == 8'hff) ? group_q
                   : group_q + 8'd1;

  logic        start_symbol_end;
  logic        start_group_end;
  logic [11:0] start_index;
  logic [7:0]  start_position;
  logic [7:0]  start_group;

  assign start_symbol_end = symbol_m1 == 12'd0;
  assign start_group_end = group_m1 == 8'd0;
  assign start_index = start_symbol_end ? 12'd0 : 12'd1;
  assign start_position = (start_symbol_end || start_group_end) ? 8'd0 : 8'd1;
  assign start_group = (start_symbol_end || !start_group_end) ? 8'd0 : 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_written) begin
      index_q    <= 12'd0;
      position_q <= 8'd0;
      group_q    <= 8'd0;
    end else if (accept_q) begin
      index_q    <= swap_q ? start_index : run_index;
      position_q <= swap_q ? start_position : run_position;
      group_q    <= swap_q ? start_group : run_group;
    end
  end

  // Weight read
  // The macros sample the group address at edge 1, straight from the
  // counters, since they still hold this tone's place in this cycle.
  assign read_valid = accept_q;
  assign read_group = swap_q ? 8'd0 : group_q;
  assign swap = swap_q;

  // Tones in flight
  // The counter takes a tone one edge after its acceptance, and the
  // acceptance copy covers the cycle in between.
  logic [3:0] flight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_q <= 4'd0;
    end else begin
      flight_q <= flight_q + 4'(accept_q) - 4'(tone_done);
    end
  end

  assign busy = accept_q || flight_q != 4'd0;

endmodule

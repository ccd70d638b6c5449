// LLR port of the block. Beats from the lanes go through a 13-entry buffer, a
// two-entry skid and the port register, which together hold the 16 beats that
// the credits count. The buffer hands a beat on only when the skid and port
// register have room for it even if llr_ready stays low, so the pin reaches
// just the port register and the skid. A beat made while the buffer is empty
// bypasses it and leaves in the next cycle.
module llr_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic                   lane_valid,
  input  logic                   lane_first,
  input  logic                   lane_sof,
  input  logic [LANES-1:0][29:0] lane_llr,

  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic                   llr_sof,
  output logic [119:0]           llr_data,

  input  logic                   tone_taken,
  output logic                   credit_two,
  output logic                   credit_four,
  output logic                   tone_done,
  output logic                   pending
);

  localparam int SLICE = 120 / LANES;
  localparam int CHUNKS = SLICE / 30;
  localparam int DEPTH = 13;
  localparam int CREDITS = 16;

  // Beat assembly
  // At LANES = 2 the lanes give one stream a cycle, so the even stream of a
  // beat waits one cycle for the odd one.
  logic                        beat_made;
  logic                        beat_sof;
  logic [LANES-1:0][SLICE-1:0] beat;

  if (LANES == 4) begin : g_whole_beats
    assign beat_made = lane_valid;
    assign beat_sof = lane_sof;
    assign beat = lane_llr;
    assign tone_done = lane_valid && !lane_first;
  end else begin : g_half_beats
    logic [1:0] half;
    logic [1:0] half_q;
    logic       hold_even;
    logic       even_sof_q;

    assign half = lane_first ? 2'd0 : half_q + 2'd1;
    assign hold_even = lane_valid && !half[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_q     <= 2'd0;
        even_sof_q <= 1'b0;
      end else if (lane_valid) begin
        half_q <= half;
        if (hold_even) begin
          even_sof_q <= lane_sof;
        end
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_even
      logic        even_clk;
      logic [29:0] even_q;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (hold_even),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      always_ff @(posedge even_clk) begin
        even_q <= lane_llr[l];
      end

      assign beat[l] = {lane_llr[l], even_q};
    end

    assign beat_made = lane_valid && half[0];
    assign beat_sof = even_sof_q;
    assign tone_done = lane_valid && half == 2'd3;
  end

  // Buffer pointers
  logic [3:0]       fill_q;
  logic [3:0]       write_ptr_q;
  logic [3:0]       read_ptr_q;
  logic             array_empty;
  logic             room;
  logic             feed;
  logic             array_read;
  logic             array_write;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_read;
  logic             port_valid_q;
  logic [1:0]       skid_fill_q;

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign array_empty = fill_q == 4'd0;

  // The skid and port register take a beat only when they could hold it with
  // no beat leaving, which keeps the pin off the buffer pointers.
  assign room = !(port_valid_q && skid_fill_q == 2'd2);
  assign feed = room && (!array_empty || beat_made);
  assign array_read = room && !array_empty;
  assign array_write = beat_made && !(room && array_empty);

  // The read side selects with a decoded pointer so that no pointer value
  // past the last entry reaches the data.
  for (genvar e = 0; e < DEPTH; e++) begin : g_select
    assign entry_write[e] = array_write && write_ptr_q == 4'(e);
    assign entry_read[e] = read_ptr_q == 4'(e);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q      <= 4'd0;
      write_ptr_q <= 4'd0;
      read_ptr_q  <= 4'd0;
    end else begin
      fill_q <= fill_q + 4'(array_write) - 4'(array_read);
      if (array_write) begin
        write_ptr_q <= advance(write_ptr_q);
      end
      if (array_read) begin
        read_ptr_q <= advance(read_ptr_q);
      end
    end
  end

  // Frame start marks
  logic [DEPTH-1:0] entry_sof_q;
  logic             feed_sof;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write[e]) begin
        entry_sof_q[e] <= beat_sof;
      end
    end
  end

  assign feed_sof = array_empty ? beat_sof : |(entry_read & entry_sof_q);

  // Skid pointers
  // Each next state is worked out from registers for both values of
  // llr_ready, so the pin only selects between the two. With llr_ready low an
  // empty port register still takes a beat.
  logic       skid_empty;
  logic       port_next_valid;
  logic       skid_read_ready;
  logic       skid_write_ready;
  logic [1:0] skid_fill_ready;
  logic       skid_read_stalled;
  logic       skid_write_stalled;
  logic [1:0] skid_fill_stalled;
  logic       port_fill;
  logic       skid_read;
  logic       skid_write;
  logic       skid_write_ptr_q;
  logic       skid_read_ptr_q;
  logic       skid_sof_q [2];
  logic       port_next_sof;

  assign skid_empty = skid_fill_q == 2'd0;
  assign port_next_valid = !skid_empty || feed;

  assign skid_read_ready = !skid_empty;
  assign skid_write_ready = feed && !skid_empty;
  assign skid_fill_ready = skid_empty ? 2'd0 : skid_fill_q - 2'd1 + 2'(feed);

  assign skid_read_stalled = !port_valid_q && skid_read_ready;
  assign skid_write_stalled = port_valid_q ? feed : skid_write_ready;
  assign skid_fill_stalled = port_valid_q ? skid_fill_q + 2'(feed) : skid_fill_ready;

  assign port_fill = port_next_valid && (llr_ready || !port_valid_q);
  assign skid_read = llr_ready ? skid_read_ready : skid_read_stalled;
  assign skid_write = llr_ready ? skid_write_ready : skid_write_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_fill_q      <= 2'd0;
      skid_write_ptr_q <= 1'b0;
      skid_read_ptr_q  <= 1'b0;
    end else begin
      skid_fill_q <= llr_ready ? skid_fill_ready : skid_fill_stalled;
      if (skid_write) begin
        skid_write_ptr_q <= !skid_write_ptr_q;
      end
      if (skid_read) begin
        skid_read_ptr_q <= !skid_read_ptr_q;
      end
    end
  end

  // The mark is written into the free slot with every beat handed on, which
  // keeps llr_ready off its enable. It counts only once the pointer moves.
  always_ff @(posedge clk) begin
    if (feed) begin
      skid_sof_q[skid_write_ptr_q] <= feed_sof;
    end
  end

  assign port_next_sof = skid_empty ? feed_sof : skid_sof_q[skid_read_ptr_q];

  // Port registers
  logic port_sof_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= llr_ready ? port_next_valid : port_valid_q || port_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_sof_q <= 1'b0;
    end else if (port_fill) begin
      port_sof_q <= port_next_sof;
    end
  end

  assign llr_valid = port_valid_q;
  assign llr_sof = port_sof_q;

  // Slices
  // Each lane's share of a beat, its buffer entries, skid entries and port
  // bits stay together so that they can sit beside the lane and its pins.
  for (genvar l = 0; l < LANES; l++) begin : g_slice
    logic [SLICE-1:0] entries [DEPTH];
    logic [SLICE-1:0] skids [2];
    logic [SLICE-1:0] head;
    logic [SLICE-1:0] feed_slice;
    logic [SLICE-1:0] port_next;
    logic             port_clk;
    logic [SLICE-1:0] port_q;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [SLICE-1:0] entry_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= beat[l];
      end

      assign entries[e] = entry_q;
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head = head | ({SLICE{entry_read[e]}} & entries[e]);
      end
    end

    assign feed_slice = array_empty ? beat[l] : head;

    for (genvar s = 0; s < 2; s++) begin : g_skid
      logic             skid_clk;
      logic [SLICE-1:0] skid_q;

      clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_write && skid_write_ptr_q == 1'(s)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_q <= feed_slice;
      end

      assign skids[s] = skid_q;
    end

    assign port_next = skid_empty ? feed_slice : skids[skid_read_ptr_q];

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_fill),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_q <= port_next;
    end

    // Chunk c of lane l is the lane's axis of stream place c at LANES = 2,
    // and of place l / 2 at LANES = 4.
    for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
      localparam int PLACE = (LANES == 4) ? l / 2 : c;
      localparam int AXIS = l % 2;

      assign llr_data[60 * PLACE + 30 * AXIS +: 30] = port_q[30 * c +: 30];
    end
  end

  // Credits
  // A tone gives up two credits in the cycle after its acceptance, and a beat
  // gives its credit back in the cycle after it leaves. Both are counted from
  // registers, so no port pin reaches the counter. We offer the count for both
  // cases of a tone taken at the last edge, and the tone port picks one with
  // its own copy of the acceptance, so the count does not make a round trip.
  logic       depart_q;
  logic [4:0] free_q;
  logic [4:0] available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_q <= 1'b0;
      free_q   <= 5'(CREDITS);
    end else begin
      depart_q <= port_valid_q && llr_ready;
      free_q   <= free_q - (tone_taken ? 5'd2 : 5'd0) + 5'(depart_q);
    end
  end

  assign available = free_q + 5'(depart_q);
  assign credit_two = available >= 5'd2;
  assign credit_four = available >= 5'd4;

  assign pending = port_valid_q || !skid_empty || !array_empty;

endmodule

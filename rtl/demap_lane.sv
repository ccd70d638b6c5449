// Max-log demapper of one PAM axis of 32 levels with shaping priors. We form
// the prior terms c_j and the metric of every level, search the exact minimum
// over each label bit's two sets of sixteen levels in two stages, and turn the
// difference of each pair of minima into a rounded, shifted and saturated
// 6-bit LLR. The prior terms of each half's stream are held in a set of their
// own and made again only when the upstream tags call for it.
module demap_lane #(
  parameter int SETS = 2,
  parameter int PART = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   llr_shift,
  input  logic         in_valid,
  input  logic [9:0]   in_z,
  input  logic [9:0]   in_rho,
  input  logic         in_reload,
  input  logic [1:0]   in_set,
  input  logic [127:0] in_prior,
  input  logic [SETS*184-1:0] partner_held,
  output logic [SETS*184-1:0] own_held,
  output logic         out_valid,
  output logic [29:0]  out_llr
);

  localparam int AMPLITUDES = 16;
  localparam int BITS = 5;
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;

  typedef logic signed [25:0] metric_t;

  typedef struct packed {
    logic [4:0] negative;
    logic [4:0] two;
    logic [4:0] one;
  } booth_t;

  // Minimum of two, and of four by all six compares at once so that a search
  // stage holds one compare and one select
  function automatic metric_t minimum(input metric_t first, input metric_t second);
    return (second < first) ? second : first;
  endfunction

  function automatic metric_t minimum4(input metric_t a, input metric_t b, input metric_t c,
                                       input metric_t d);
    logic b_below_a;
    logic c_below_a;
    logic d_below_a;
    logic c_below_b;
    logic d_below_b;
    logic d_below_c;
    logic take_a;
    logic take_b;
    logic take_c;
    logic take_d;

    b_below_a = b < a;
    c_below_a = c < a;
    d_below_a = d < a;
    c_below_b = c < b;
    d_below_b = d < b;
    d_below_c = d < c;

    // Ties go to the earlier operand, so exactly one is taken
    take_a = !b_below_a && !c_below_a && !d_below_a;
    take_b = b_below_a && !c_below_b && !d_below_b;
    take_c = c_below_a && c_below_b && !d_below_c;
    take_d = d_below_a && d_below_b && d_below_c;

    return ({26{take_a}} & a) | ({26{take_b}} & b) | ({26{take_c}} & c) | ({26{take_d}} & d);
  endfunction

  // Bits of a signed term c_j: its largest value is 4 (2j + 1)^2 1023 + 2^15
  function automatic int term_width(input int amplitude);
    longint top;
    int     width;

    top = 64'(4 * (2 * amplitude + 1) * (2 * amplitude + 1)) * 1023 + 32768;
    width = 17;
    while ((64'(1) << (width - 1)) <= top)
      width++;
    return width;
  endfunction

  // An odd multiple of |u| up to 31 |u| as a sum of two shifted terms
  function automatic metric_t odd_multiple(input int amplitude, input metric_t single,
                                           input metric_t triple);
    case (amplitude)
      1:       return single;
      3:       return triple;
      5:       return (single <<< 2) + single;
      7:       return (single <<< 3) - single;
      9:       return (single <<< 3) + single;
      11:      return (single <<< 3) + triple;
      13:      return (single <<< 4) - triple;
      15:      return (single <<< 4) - single;
      17:      return (single <<< 4) + single;
      19:      return (single <<< 4) + triple;
      21:      return (triple <<< 3) - triple;
      23:      return (triple <<< 3) - single;
      25:      return (triple <<< 3) + single;
      27:      return (triple <<< 3) + triple;
      29:      return (single <<< 5) - triple;
      default: return (single <<< 5) - single;
    endcase
  endfunction

  // A non-negative multiplicand of the given width times |z|
  // Row k is the Booth digit's multiple at 4^k, inverted for a negative digit,
  // with its sign bit inverted. The rows so lack 2^(width + 1) * 341 in all,
  // which the start value puts back.
  function automatic logic [21:0] booth_product(input logic [21:0] multiplicand, input int width,
                                                input booth_t digits);
    logic [21:0] total;
    logic [21:0] multiple;

    total = 22'(-(341 << (width + 1)));
    for (int k = 0; k < 5; k++) begin
      multiple = (multiplicand & {22{digits.one[k]}})
               | ((multiplicand << 1) & {22{digits.two[k]}});
      multiple = (multiple ^ {22{digits.negative[k]}}) & ((22'd1 << (width + 1)) - 22'd1);
      multiple[width + 1] = ~digits.negative[k];
      total = total + (multiple << (2 * k)) + (22'(digits.negative[k]) << (2 * k));
    end
    return total;
  endfunction

  // Valid pipeline
  logic entry_valid;
  logic term_valid;
  logic metric_valid;
  logic partial_valid;
  logic search_valid;
  logic llr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 1'b0;
      term_valid    <= 1'b0;
      metric_valid  <= 1'b0;
      partial_valid <= 1'b0;
      search_valid  <= 1'b0;
      llr_valid     <= 1'b0;
    end else begin
      entry_valid   <= in_valid;
      term_valid    <= entry_valid;
      metric_valid  <= term_valid;
      partial_valid <= metric_valid;
      search_valid  <= partial_valid;
      llr_valid     <= search_valid;
    end
  end

  assign out_valid = llr_valid;

  // Stage clock gates
  logic entry_clk;
  logic term_clk;
  logic metric_clk;
  logic partial_clk;
  logic search_clk;
  logic llr_clk;

  clock_gate u_entry_gate   (.clk(clk), .enable(in_valid),      .test_enable(scan_en), .gated_clk(entry_clk));
  clock_gate u_term_gate    (.clk(clk), .enable(entry_valid),   .test_enable(scan_en), .gated_clk(term_clk));
  clock_gate u_metric_gate  (.clk(clk), .enable(term_valid),    .test_enable(scan_en), .gated_clk(metric_clk));
  clock_gate u_partial_gate (.clk(clk), .enable(metric_valid),  .test_enable(scan_en), .gated_clk(partial_clk));
  clock_gate u_search_gate  (.clk(clk), .enable(partial_valid), .test_enable(scan_en), .gated_clk(search_clk));
  clock_gate u_llr_gate     (.clk(clk), .enable(search_valid),  .test_enable(scan_en), .gated_clk(llr_clk));

  // Entrance register
  // We register |z| as the radix-4 Booth digits of z with their signs flipped
  // for a negative z, and 3 rho beside rho, so that |u| and 3|u| are two
  // products side by side with no encoding or sum in front of them. The digits
  // and rho fan out widely, so each multiplier gets its own copy of the
  // digits, and rho has one copy for |u| and one for every four prior terms.
  // The copies for the prior terms load only when a set is made, so the term
  // logic stays still in between. Register arrays are loaded element by
  // element, because some RTL readers turn an array that is assigned as a
  // whole into one flat vector and lose its element names.
  logic [10:0] z_bits;
  booth_t      z_digits;
  booth_t      digits_q [2];
  logic        negative_entry_q;
  logic [9:0]  rho_q;
  logic [9:0]  term_rho_q [4];
  logic [11:0] rho_triple_q;
  logic        reload_entry_q;
  logic [1:0]  set_entry_q;
  logic        term_rho_clk;

  assign z_bits = {in_z, 1'b0};

  for (genvar k = 0; k < 5; k++) begin : g_digit
    assign z_digits.one[k]      = z_bits[2 * k + 1] ^ z_bits[2 * k];
    assign z_digits.two[k]      = (z_bits[2 * k + 2] ^ z_bits[2 * k + 1])
                                & ~(z_bits[2 * k + 1] ^ z_bits[2 * k]);
    assign z_digits.negative[k] = z_bits[2 * k + 2] ^ in_z[9];
  end

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < 2; k++)
      digits_q[k] <= z_digits;
    rho_q            <= in_rho;
    negative_entry_q <= in_z[9];
    rho_triple_q     <= 12'(in_rho) + 12'({in_rho, 1'b0});
    reload_entry_q   <= in_reload;
    set_entry_q      <= in_set;
  end

  // The prior table is read in the cycle before a reload enters, and its
  // word is registered here with rho, so that the paths into the held sets
  // start at flops and not at the macro. Only the eight terms of our own
  // part are kept.
  logic [15:0] prior_q [8];

  clock_gate u_term_rho_gate (.clk(clk), .enable(in_valid && in_reload), .test_enable(scan_en),
                              .gated_clk(term_rho_clk));

  always_ff @(posedge term_rho_clk) begin
    for (int k = 0; k < 4; k++)
      term_rho_q[k] <= in_rho;
    for (int k = 0; k < 8; k++)
      prior_q[k] <= in_prior[16 * k +: 16];
  end

  // |u|, 3|u| and prior terms
  // The two levels of one amplitude share c_j and differ by 2 a |u|, so the
  // level on the side of z always has the smaller metric. We carry |u| and the
  // side of z instead of u, and 3|u| so that every odd multiple up to 31 |u|
  // is a sum of two terms. Each four amplitudes get their own copy of |u| and
  // 3|u|, because each bit feeds some forty adders.
  logic [18:0] u_magnitude_d;
  logic [20:0] u_triple_d;
  logic [18:0] u_magnitude_q [4];
  logic [20:0] u_triple_q [4];
  logic        negative_term_q;
  logic signed [22:0] term_d [8];

  assign u_magnitude_d = 19'(booth_product(22'(rho_q), 10, digits_q[0]));
  assign u_triple_d = 21'(booth_product(22'(rho_triple_q), 12, digits_q[1]));

  for (genvar k = 0; k < 8; k++) begin : g_term
    localparam int J = 8 * PART + k;
    localparam int WEIGHT = 4 * (2 * J + 1) * (2 * J + 1);

    logic [23:0] scaled_rho;

    assign scaled_rho = term_rho_q[J / 4] * 24'(WEIGHT);
    assign term_d[k] = 23'($signed(scaled_rho) - 24'($signed(prior_q[k])));
  end

  // Held sets of prior terms
  // The two lanes of a pair serve the same stream in the same cycle, so they
  // share their terms. Each makes and holds the eight of its part from its own
  // prior table, and chooses the other eight from its partner's sets, which
  // change only when a set is made. Term j lies
  // between -2^15 and 4 (2j + 1)^2 1023 + 2^15, so each set keeps only the
  // bits that range needs, from 17 for j = 0 to 23 for j >= 11. The set of the
  // coming half is chosen by a copy of its index for every four terms.
  logic [SETS-1:0]     set_clk;
  logic [SET_BITS-1:0] set_term_q [4];
  logic signed [22:0]  term [AMPLITUDES];

  for (genvar s = 0; s < SETS; s++) begin : g_set
    clock_gate u_set_gate (.clk(clk), .enable(entry_valid && reload_entry_q && set_entry_q == 2'(s)),
                           .test_enable(scan_en), .gated_clk(set_clk[s]));
  end

  for (genvar j = 0; j < AMPLITUDES; j++) begin : g_held
    localparam int WIDTH = term_width(j);

    if (j / 8 == PART) begin : g_own
      // Each set is a register of its own, as the sets load on clocks of
      // their own: an array of them would read as one memory written on
      // several clocks.
      logic signed [WIDTH-1:0] held [SETS];

      for (genvar s = 0; s < SETS; s++) begin : g_set
        logic signed [WIDTH-1:0] held_q;

        always_ff @(posedge set_clk[s]) begin
          held_q <= term_d[j % 8][WIDTH-1:0];
        end
        assign held[s] = held_q;
      end

      for (genvar s = 0; s < SETS; s++) begin : g_share
        assign own_held[184 * s + 23 * (j % 8) +: 23] = 23'(held[s]);
      end

      assign term[j] = 23'(held[set_term_q[j / 4]]);
    end else begin : g_partner
      logic signed [22:0] partner_q [SETS];

      for (genvar s = 0; s < SETS; s++) begin : g_share
        assign partner_q[s] = $signed(partner_held[184 * s + 23 * (j % 8) +: 23]);
      end

      assign term[j] = partner_q[set_term_q[j / 4]];
    end
  end

  always_ff @(posedge term_clk) begin
    for (int k = 0; k < 4; k++) begin
      u_magnitude_q[k] <= u_magnitude_d;
      u_triple_q[k]    <= u_triple_d;
      set_term_q[k]    <= set_entry_q[SET_BITS-1:0];
    end
    negative_term_q <= negative_entry_q;
  end


  // Candidate metrics
  // near_d[j] is the level of amplitude 2j + 1 on the side of z, far_d[j] the
  // level on the other side.
  metric_t near_d [AMPLITUDES];
  metric_t far_d [AMPLITUDES];
  metric_t near_q [AMPLITUDES];
  metric_t far_q [AMPLITUDES];
  logic    negative_metric_q;

  for (genvar j = 0; j < AMPLITUDES; j++) begin : g_metric
    metric_t single;
    metric_t triple;
    metric_t offset;

    assign single = 26'(u_magnitude_q[j / 4]);
    assign triple = 26'(u_triple_q[j / 4]);
    assign offset = odd_multiple(2 * j + 1, single, triple);

    assign near_d[j] = 26'(term[j]) - offset;
    assign far_d[j] = 26'(term[j]) + offset;
  end

  always_ff @(posedge metric_clk) begin
    for (int j = 0; j < AMPLITUDES; j++) begin
      near_q[j] <= near_d[j];
      far_q[j]  <= far_d[j];
    end
    negative_metric_q <= negative_term_q;
  end

  // First search stage
  // Quads of amplitudes: 0 to 3 aligned, 4 to 7 for b3, 8 to 11 for b4, and
  // 12 to 15 the far levels for the sign.
  metric_t quad_d [16];
  metric_t quad_q [16];
  logic    negative_partial_q [4];

  for (genvar q = 0; q < 4; q++) begin : g_aligned_quad
    assign quad_d[q]      = minimum4(near_q[4 * q], near_q[4 * q + 1], near_q[4 * q + 2], near_q[4 * q + 3]);
    assign quad_d[12 + q] = minimum4(far_q[4 * q], far_q[4 * q + 1], far_q[4 * q + 2], far_q[4 * q + 3]);
  end

  assign quad_d[4]  = minimum4(near_q[2], near_q[3], near_q[4], near_q[5]);
  assign quad_d[5]  = minimum4(near_q[10], near_q[11], near_q[12], near_q[13]);
  assign quad_d[6]  = minimum4(near_q[0], near_q[1], near_q[6], near_q[7]);
  assign quad_d[7]  = minimum4(near_q[8], near_q[9], near_q[14], near_q[15]);
  assign quad_d[8]  = minimum4(near_q[1], near_q[2], near_q[5], near_q[6]);
  assign quad_d[9]  = minimum4(near_q[9], near_q[10], near_q[13], near_q[14]);
  assign quad_d[10] = minimum4(near_q[0], near_q[3], near_q[4], near_q[7]);
  assign quad_d[11] = minimum4(near_q[8], near_q[11], near_q[12], near_q[15]);

  always_ff @(posedge partial_clk) begin
    for (int k = 0; k < 4; k++)
      negative_partial_q[k] <= negative_metric_q;
    for (int q = 0; q < 16; q++)
      quad_q[q] <= quad_d[q];
  end

  // Second search stage
  // The near minimum over all amplitudes is the best level overall and lies on
  // the side of z, so it is the sign's minimum for that side.
  metric_t one_min_d [BITS];
  metric_t zero_min_d [BITS];
  metric_t one_min_q [BITS];
  metric_t zero_min_q [BITS];
  metric_t best_near;
  metric_t best_far;

  assign best_near = minimum4(quad_q[0], quad_q[1], quad_q[2], quad_q[3]);
  assign best_far = minimum4(quad_q[12], quad_q[13], quad_q[14], quad_q[15]);

  // Sign, 1 for negative levels, with a copy of the side of z for each half
  // of a word
  assign one_min_d[0][12:0]  = negative_partial_q[0] ? best_near[12:0] : best_far[12:0];
  assign one_min_d[0][25:13] = negative_partial_q[1] ? best_near[25:13] : best_far[25:13];
  assign zero_min_d[0][12:0]  = negative_partial_q[2] ? best_far[12:0] : best_near[12:0];
  assign zero_min_d[0][25:13] = negative_partial_q[3] ? best_far[25:13] : best_near[25:13];

  // b1, amplitudes 8 to 15
  assign one_min_d[1]  = minimum(quad_q[2], quad_q[3]);
  assign zero_min_d[1] = minimum(quad_q[0], quad_q[1]);

  // b2, amplitudes 4 to 11
  assign one_min_d[2]  = minimum(quad_q[1], quad_q[2]);
  assign zero_min_d[2] = minimum(quad_q[0], quad_q[3]);

  // b3, amplitudes 2 to 5 and 10 to 13
  assign one_min_d[3]  = minimum(quad_q[4], quad_q[5]);
  assign zero_min_d[3] = minimum(quad_q[6], quad_q[7]);

  // b4, amplitudes 4q + 1 and 4q + 2
  assign one_min_d[4]  = minimum(quad_q[8], quad_q[9]);
  assign zero_min_d[4] = minimum(quad_q[10], quad_q[11]);

  always_ff @(posedge search_clk) begin
    for (int k = 0; k < BITS; k++) begin
      one_min_q[k]  <= one_min_d[k];
      zero_min_q[k] <= zero_min_d[k];
    end
  end

  // LLR scaling
  // The shift is static in traffic. Each LLR takes its own local copy, so
  // that the route from the register block stays off the scaling path and no
  // copy drives more than one shifter.
  // The copies load only when the shift differs, and in reset, which gives
  // them their first value.
  logic [4:0]  shift_q [BITS];
  logic [29:0] llr_d;
  logic        shift_clk;

  clock_gate u_shift_gate (.clk(clk), .enable(!rst_n || shift_q[0] != llr_shift), .test_enable(scan_en),
                           .gated_clk(shift_clk));

  always_ff @(posedge shift_clk) begin
    for (int k = 0; k < BITS; k++)
      shift_q[k] <= llr_shift;
  end

  // Rounding half up by 2^(s-1) and shifting by s equals shifting 2 raw by s,
  // adding 1 and halving. Only the 7-bit window of the shifted value is built,
  // and the bits above it only decide saturation.
  for (genvar k = 0; k < BITS; k++) begin : g_llr
    logic [27:0]        high_mask;
    logic signed [27:0] doubled;
    logic signed [6:0]  window;
    logic               fits;
    logic signed [6:0]  limited;

    assign high_mask = 28'hfffffff << (6 + shift_q[k]);
    assign doubled = (28'(one_min_q[k]) - 28'(zero_min_q[k])) <<< 1;
    assign window = 7'(doubled >>> shift_q[k]);
    assign fits = ((doubled ^ {28{doubled[27]}}) & high_mask) == 28'd0;
    assign limited = !fits ? (doubled[27] ? -7'sd62 : 7'sd61)
                   : (window > 7'sd61) ? 7'sd61
                   : (window < -7'sd62) ? -7'sd62
                   : window;
    assign llr_d[6 * k +: 6] = 6'((limited + 7'sd1) >>> 1);
  end

  always_ff @(posedge llr_clk) begin
    out_llr <= llr_d;
  end

endmodule

// Applies a tone group's 4x4 complex weights to the tone's four antenna
// samples, LANES / 2 streams a cycle, and rounds each I and Q sum to a 10-bit
// estimate z. The samples are Booth encoded on their way into our own sample
// register. The product stage reduces each antenna's partial products to three
// rows, the sum stage reduces the four antennas to a carry-save pair, and the
// last stage makes the one carry-propagate add and saturates. Each half carries
// its streams' rho and profile fields beside its data, because the weight
// register holds the next tone's record by the time the lanes use them. The
// tags of the lanes' held prior terms sit here, beside those fields.
module weight_apply #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sample_load,
  input  logic [95:0]           sample_in,
  input  logic [383:0]          weights,
  input  logic                  prior_write,
  output logic [LANES-1:0]      prior_reload,
  output logic [LANES-1:0][5:0] prior_profile,
  output logic                  z_valid,
  output logic                  z_first,
  output logic [LANES-1:0][9:0] z,
  output logic [LANES-1:0][9:0] z_rho,
  output logic [LANES-1:0]      z_reload,
  output logic [1:0]            z_set
);

  localparam int STREAMS = LANES / 2;
  localparam int HALVES = 4 / STREAMS;
  localparam int SET_BITS = $clog2(HALVES);
  localparam int ANTENNAS = 4;
  localparam int DIGITS = 6;

  // The rows of one antenna are non-negative and add up to less than 2^23.
  localparam int ANTENNA_WIDTH = 23;
  localparam int SUM_WIDTH = 25;

  // Booth row k of a product holds its sign bit inverted, so it lacks
  // 2^10 * 4^k, which is 2^10 * 1365 for the six rows. The sum stage puts
  // that back for the eight products of a lane, modulo 2^25, together with
  // the rounding half step.
  localparam logic [SUM_WIDTH-1:0] SUM_OFFSET = 25'(16 - 8 * 1024 * 1365);

  typedef logic [ANTENNA_WIDTH-1:0] antenna_row_t;
  typedef logic [SUM_WIDTH-1:0]     sum_row_t;

  typedef struct packed {
    logic [DIGITS-1:0] negative;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] one;
  } booth_t;

  // Radix-4 Booth digits of a sample
  function automatic booth_t booth_encode(input logic [11:0] sample);
    logic [12:0] bits;
    booth_t      digits;

    bits = {sample, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      digits.one[k]      = bits[2 * k + 1] ^ bits[2 * k];
      digits.two[k]      = (bits[2 * k + 2] ^ bits[2 * k + 1]) & ~(bits[2 * k + 1] ^ bits[2 * k]);
      digits.negative[k] = bits[2 * k + 2];
    end
    return digits;
  endfunction

  // Partial product rows of a weight and a sample's digits
  // Row k is the digit's multiple of the weight at 4^k, inverted for a
  // negative digit, with its sign bit inverted. The +1 that completes the
  // negation of row k - 1 sits in the two free low places of row k. The top
  // row's +1 is left to the caller.
  function automatic logic [DIGITS-1:0][ANTENNA_WIDTH-1:0] booth_rows(input logic [9:0] weight,
                                                                      input booth_t digits);
    logic [10:0] single;
    logic [10:0] double;
    logic [10:0] multiple;
    logic [DIGITS-1:0][ANTENNA_WIDTH-1:0] rows;

    single = {weight[9], weight};
    double = {weight, 1'b0};
    for (int k = 0; k < DIGITS; k++) begin
      multiple = (single & {11{digits.one[k]}}) | (double & {11{digits.two[k]}});
      multiple = multiple ^ {11{digits.negative[k]}};
      rows[k] = antenna_row_t'({~multiple[10], multiple[9:0]}) << (2 * k);
      if (k > 0)
        rows[k][2 * k - 2] = digits.negative[k - 1];
    end
    return rows;
  endfunction

  // Carry-save adders
  function automatic logic [1:0][ANTENNA_WIDTH-1:0] antenna_add3(input antenna_row_t a,
                                                                 input antenna_row_t b,
                                                                 input antenna_row_t c);
    logic [1:0][ANTENNA_WIDTH-1:0] result;

    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic logic [1:0][SUM_WIDTH-1:0] sum_add3(input sum_row_t a, input sum_row_t b,
                                                         input sum_row_t c);
    logic [1:0][SUM_WIDTH-1:0] result;

    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Twelve Booth rows and one short row to three rows, in four levels
  function automatic logic [2:0][ANTENNA_WIDTH-1:0] antenna_tree(
      input logic [DIGITS-1:0][ANTENNA_WIDTH-1:0] first,
      input logic [DIGITS-1:0][ANTENNA_WIDTH-1:0] second,
      input antenna_row_t extra);
    logic [1:0][ANTENNA_WIDTH-1:0] a;
    logic [1:0][ANTENNA_WIDTH-1:0] b;
    logic [1:0][ANTENNA_WIDTH-1:0] c;
    logic [1:0][ANTENNA_WIDTH-1:0] d;
    logic [1:0][ANTENNA_WIDTH-1:0] e;
    logic [1:0][ANTENNA_WIDTH-1:0] f;
    logic [1:0][ANTENNA_WIDTH-1:0] g;
    logic [1:0][ANTENNA_WIDTH-1:0] h;
    logic [1:0][ANTENNA_WIDTH-1:0] i;
    logic [1:0][ANTENNA_WIDTH-1:0] j;

    a = antenna_add3(first[0], first[1], first[2]);
    b = antenna_add3(first[3], first[4], first[5]);
    c = antenna_add3(second[0], second[1], second[2]);
    d = antenna_add3(second[3], second[4], second[5]);

    e = antenna_add3(a[0], a[1], b[0]);
    f = antenna_add3(b[1], c[0], c[1]);
    g = antenna_add3(d[0], d[1], extra);

    h = antenna_add3(e[0], e[1], f[0]);
    i = antenna_add3(f[1], g[0], g[1]);

    j = antenna_add3(h[0], h[1], i[0]);
    return {i[1], j[1], j[0]};
  endfunction

  // One-hot half sequence, starting as the sample register loads
  logic [HALVES-1:0] phase;
  logic              active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (sample_load)
      phase <= HALVES'(1);
    else
      phase <= phase << 1;
  end

  assign active = |phase;

  // Copies of the phase for the weight selects
  // The phase alone would drive every weight select and need a deep buffer
  // tree at the head of the product stage. Each copy serves the 20 weight
  // bits of one stream and antenna for one axis.
  logic [HALVES-1:0] select_q [STREAMS][ANTENNAS][2];

  for (genvar p = 0; p < STREAMS; p++) begin : g_select_stream
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_select_antenna
      for (genvar x = 0; x < 2; x++) begin : g_select_axis
        always_ff @(posedge clk) begin
          if (!rst_n)
            select_q[p][a][x] <= '0;
          else if (sample_load)
            select_q[p][a][x] <= HALVES'(1);
          else
            select_q[p][a][x] <= select_q[p][a][x] << 1;
        end
      end
    end
  end

  // Valid pipeline
  logic product_valid;
  logic sum_valid;
  logic round_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      round_valid   <= 1'b0;
    end else begin
      product_valid <= active;
      sum_valid     <= product_valid;
      round_valid   <= sum_valid;
    end
  end

  // Clock gates
  logic sample_clk;
  logic product_clk;
  logic sum_clk;
  logic round_clk;

  clock_gate u_sample_gate  (.clk(clk), .enable(sample_load),   .test_enable(scan_en), .gated_clk(sample_clk));
  clock_gate u_product_gate (.clk(clk), .enable(active),        .test_enable(scan_en), .gated_clk(product_clk));
  clock_gate u_sum_gate     (.clk(clk), .enable(product_valid), .test_enable(scan_en), .gated_clk(sum_clk));
  clock_gate u_round_gate   (.clk(clk), .enable(sum_valid),     .test_enable(scan_en), .gated_clk(round_clk));

  // Sample register, Booth encoded
  // The input register holds the tone for the whole cycle before this one
  // loads, so the encoding costs the product stage nothing.
  booth_t sample_i_digits [ANTENNAS];
  booth_t sample_q_digits [ANTENNAS];

  always_ff @(posedge sample_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      sample_i_digits[a] <= booth_encode(sample_in[24 * a +: 12]);
      sample_q_digits[a] <= booth_encode(sample_in[24 * a + 12 +: 12]);
    end
  end

  // Fields of this half's streams
  logic [9:0] w_real [STREAMS][ANTENNAS][2];
  logic [9:0] w_imag [STREAMS][ANTENNAS][2];
  logic [9:0] rho_d [STREAMS];
  logic [5:0] profile_d [STREAMS];

  for (genvar p = 0; p < STREAMS; p++) begin : g_stream
    logic [15:0] field_word;

    always_comb begin
      field_word = '0;
      for (int h = 0; h < HALVES; h++)
        field_word |= {16{phase[h]}} & weights[320 + 16 * (h * STREAMS + p) +: 16];
    end

    assign rho_d[p] = field_word[9:0];
    assign profile_d[p] = field_word[15:10];

    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      for (genvar x = 0; x < 2; x++) begin : g_axis
        logic [19:0] weight_word;

        always_comb begin
          weight_word = '0;
          for (int h = 0; h < HALVES; h++)
            weight_word |= {20{select_q[p][a][x][h]}}
                         & weights[20 * (4 * (h * STREAMS + p) + a) +: 20];
        end

        assign w_real[p][a][x] = weight_word[9:0];
        assign w_imag[p][a][x] = weight_word[19:10];
      end
    end
  end

  // Product stage
  // Lane 2p takes the I axis and lane 2p + 1 the Q axis of the half's stream
  // p. The I axis subtracts Wi yQ, which is Wi times the digits of yQ with
  // their signs flipped.
  logic [2:0][ANTENNA_WIDTH-1:0] antenna_rows_d [LANES][ANTENNAS];

  for (genvar p = 0; p < STREAMS; p++) begin : g_product
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      booth_t       minus_q_digits;
      logic         top_negative_i;
      logic         top_negative_minus_q;
      logic         top_negative_q;
      antenna_row_t top_i;
      antenna_row_t top_q;

      assign minus_q_digits.negative = ~sample_q_digits[a].negative;
      assign minus_q_digits.two = sample_q_digits[a].two;
      assign minus_q_digits.one = sample_q_digits[a].one;

      // The +1 of both top rows, at 2^10
      assign top_negative_i = sample_i_digits[a].negative[DIGITS-1];
      assign top_negative_minus_q = minus_q_digits.negative[DIGITS-1];
      assign top_negative_q = sample_q_digits[a].negative[DIGITS-1];
      assign top_i = antenna_row_t'({top_negative_i & top_negative_minus_q,
                                     top_negative_i ^ top_negative_minus_q}) << 10;
      assign top_q = antenna_row_t'({top_negative_q & top_negative_i,
                                     top_negative_q ^ top_negative_i}) << 10;

      assign antenna_rows_d[2 * p][a] = antenna_tree(booth_rows(w_real[p][a][0], sample_i_digits[a]),
                                                     booth_rows(w_imag[p][a][0], minus_q_digits),
                                                     top_i);
      assign antenna_rows_d[2 * p + 1][a] = antenna_tree(booth_rows(w_real[p][a][1], sample_q_digits[a]),
                                                         booth_rows(w_imag[p][a][1], sample_i_digits[a]),
                                                         top_q);
    end
  end

  // Product register
  // Only the places where a row can hold a one are kept. The third row is
  // always zero below bit 5 and at bit 6. Register arrays are loaded element
  // by element, because some RTL readers turn an array that is assigned as a
  // whole into one flat vector and lose its element names.
  logic [20:0] antenna_sum_q [LANES][ANTENNAS];
  logic [21:2] antenna_carry_q [LANES][ANTENNAS];
  logic [15:0] antenna_extra_q [LANES][ANTENNAS];
  logic [9:0]  product_rho_q [STREAMS];
  logic [5:0]  product_profile_q [STREAMS];
  logic        product_first_q;
  logic [1:0]          product_set_q;
  logic [1:0]          set_d;

  always_comb begin
    set_d = '0;
    for (int h = 0; h < HALVES; h++)
      if (phase[h])
        set_d = 2'(h);
  end

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        antenna_sum_q[l][a]   <= antenna_rows_d[l][a][0][20:0];
        antenna_carry_q[l][a] <= antenna_rows_d[l][a][1][21:2];
        antenna_extra_q[l][a] <= {antenna_rows_d[l][a][2][21:7], antenna_rows_d[l][a][2][5]};
      end
    end
    for (int p = 0; p < STREAMS; p++) begin
      product_rho_q[p]     <= rho_d[p];
      product_profile_q[p] <= profile_d[p];
    end
    product_first_q <= phase[0];
    product_set_q   <= set_d;
  end

  // Sum stage
  // Bits 4 to 0 of the sum only matter through their carry into bit 5, which
  // we resolve here, so the final add is 20 bits wide.
  logic [1:0][SUM_WIDTH-1:0] lane_pair_d [LANES];
  logic                      lane_low_carry_d [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    sum_row_t rows [13];
    logic [1:0][SUM_WIDTH-1:0] a;
    logic [1:0][SUM_WIDTH-1:0] b;
    logic [1:0][SUM_WIDTH-1:0] c;
    logic [1:0][SUM_WIDTH-1:0] d;
    logic [1:0][SUM_WIDTH-1:0] e;
    logic [1:0][SUM_WIDTH-1:0] f;
    logic [1:0][SUM_WIDTH-1:0] g;
    logic [1:0][SUM_WIDTH-1:0] h;
    logic [1:0][SUM_WIDTH-1:0] i;
    logic [1:0][SUM_WIDTH-1:0] j;

    for (genvar n = 0; n < ANTENNAS; n++) begin : g_row
      assign rows[3 * n]     = sum_row_t'(antenna_sum_q[l][n]);
      assign rows[3 * n + 1] = sum_row_t'({antenna_carry_q[l][n], 2'b00});
      assign rows[3 * n + 2] = sum_row_t'({antenna_extra_q[l][n][15:1], 1'b0, antenna_extra_q[l][n][0],
                                           5'b00000});
    end
    assign rows[12] = SUM_OFFSET;

    assign a = sum_add3(rows[0], rows[1], rows[2]);
    assign b = sum_add3(rows[3], rows[4], rows[5]);
    assign c = sum_add3(rows[6], rows[7], rows[8]);
    assign d = sum_add3(rows[9], rows[10], rows[11]);

    assign e = sum_add3(a[0], a[1], b[0]);
    assign f = sum_add3(b[1], c[0], c[1]);
    assign g = sum_add3(d[0], d[1], rows[12]);

    assign h = sum_add3(e[0], e[1], f[0]);
    assign i = sum_add3(f[1], g[0], g[1]);

    assign j = sum_add3(h[0], h[1], i[0]);

    assign lane_pair_d[l] = sum_add3(j[0], j[1], i[1]);

    assign lane_low_carry_d[l] = 1'(({1'b0, lane_pair_d[l][0][4:0]} + {1'b0, lane_pair_d[l][1][4:0]}) >> 5);
  end

  logic [19:0] lane_sum_q [LANES];
  logic [19:0] lane_carry_q [LANES];
  logic        lane_low_carry_q [LANES];
  logic [9:0]  sum_rho_q [STREAMS];
  logic [5:0]  sum_profile_q [STREAMS];
  logic        sum_first_q;
  logic [1:0]          sum_set_q;

  always_ff @(posedge sum_clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_sum_q[l]       <= lane_pair_d[l][0][SUM_WIDTH-1:5];
      lane_carry_q[l]     <= lane_pair_d[l][1][SUM_WIDTH-1:5];
      lane_low_carry_q[l] <= lane_low_carry_d[l];
    end
    for (int p = 0; p < STREAMS; p++) begin
      sum_rho_q[p]     <= product_rho_q[p];
      sum_profile_q[p] <= product_profile_q[p];
    end
    sum_first_q <= product_first_q;
    sum_set_q   <= product_set_q;
  end

  // Tags of the held prior terms
  // Each lane keeps one set of prior terms c_j for every half, made from that
  // half's rho and profile. A set is made again only when its stream's fields
  // differ from the tag. A PRIOR write can change the terms of any tag, so it
  // drops them all, as does a reset. The fields are compared as they leave
  // the product stage, so that the prior tables' read strobe comes from a
  // register of the sum stage.
  logic [15:0]         tag_q [STREAMS][HALVES];
  logic [HALVES-1:0]   tag_valid_q [STREAMS];
  logic [STREAMS-1:0]  reload_d;
  logic [STREAMS-1:0]  sum_reload_q;
  logic                tag_clk;
  logic [SET_BITS-1:0] product_half;

  assign product_half = product_set_q[SET_BITS-1:0];

  for (genvar p = 0; p < STREAMS; p++) begin : g_tag
    assign reload_d[p] = product_valid && !(tag_valid_q[p][product_half]
                                            && tag_q[p][product_half] == {product_profile_q[p], product_rho_q[p]});
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < STREAMS; p++) begin
      if (!rst_n || prior_write)
        tag_valid_q[p] <= '0;
      else if (reload_d[p])
        tag_valid_q[p][product_half] <= 1'b1;
    end
  end

  clock_gate u_tag_gate (.clk(clk), .enable(|reload_d), .test_enable(scan_en), .gated_clk(tag_clk));

  always_ff @(posedge tag_clk) begin
    for (int p = 0; p < STREAMS; p++)
      for (int h = 0; h < HALVES; h++)
        if (reload_d[p] && product_set_q == 2'(h))
          tag_q[p][h] <= {product_profile_q[p], product_rho_q[p]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_reload_q <= '0;
    else
      sum_reload_q <= reload_d;
  end

  // A lane's prior table is read in the cycle after its stream's reload has
  // been registered, and the lane registers the word with the round stage's
  // fields one edge later.
  for (genvar l = 0; l < LANES; l++) begin : g_profile
    assign prior_profile[l] = sum_profile_q[l / 2];
    assign prior_reload[l] = sum_reload_q[l / 2];
  end

  // Final add and saturation to z
  logic [9:0] z_d [LANES];
  logic [9:0] z_q [LANES];
  logic [9:0] round_rho_q [STREAMS];
  logic       round_first_q;
  logic [STREAMS-1:0]  round_reload_q;
  logic [1:0]          round_set_q;

  for (genvar l = 0; l < LANES; l++) begin : g_round
    logic signed [19:0] shifted;

    assign shifted = lane_sum_q[l] + lane_carry_q[l] + 20'(lane_low_carry_q[l]);
    assign z_d[l] = (shifted > 20'sd511)  ? 10'h1ff
                  : (shifted < -20'sd512) ? 10'h200
                  : shifted[9:0];
  end

  always_ff @(posedge round_clk) begin
    for (int l = 0; l < LANES; l++)
      z_q[l] <= z_d[l];
    for (int p = 0; p < STREAMS; p++)
      round_rho_q[p] <= sum_rho_q[p];
    round_first_q  <= sum_first_q;
    round_reload_q <= sum_reload_q;
    round_set_q    <= sum_set_q;
  end

  assign z_valid = round_valid;
  assign z_first = round_first_q;
  assign z_set = round_set_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign z[l] = z_q[l];
    assign z_rho[l] = round_rho_q[l / 2];
    assign z_reload[l] = round_reload_q[l / 2];
  end

endmodule

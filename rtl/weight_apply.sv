// Applies a tone group's 4x4 complex weights to the tone's four antenna
// samples, LANES / 2 streams a cycle, and rounds each I and Q sum to a 10-bit
// estimate z. The samples are held in our own register, because the input
// register takes the next tone before the last half is done. Each half carries
// its streams' rho and profile fields beside its data, because the weight
// register holds the next tone's record by the time the lanes use them.
module weight_apply #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  sample_load,
  input  logic [95:0]           sample_in,
  input  logic [383:0]          weights,
  output logic                  prior_valid,
  output logic [LANES-1:0][5:0] prior_profile,
  output logic                  z_valid,
  output logic                  z_first,
  output logic [LANES-1:0][9:0] z,
  output logic [LANES-1:0][9:0] z_rho
);

  localparam int STREAMS = LANES / 2;
  localparam int HALVES = 4 / STREAMS;
  localparam int ANTENNAS = 4;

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

  // Sample register
  logic [95:0] samples;

  always_ff @(posedge sample_clk) begin
    samples <= sample_in;
  end

  logic signed [11:0] y_i [ANTENNAS];
  logic signed [11:0] y_q [ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
    assign y_i[a] = samples[24 * a +: 12];
    assign y_q[a] = samples[24 * a + 12 +: 12];
  end

  // Fields of this half's streams
  logic signed [9:0] w_real [STREAMS][ANTENNAS];
  logic signed [9:0] w_imag [STREAMS][ANTENNAS];
  logic [9:0]        rho_d [STREAMS];
  logic [5:0]        profile_d [STREAMS];

  for (genvar p = 0; p < STREAMS; p++) begin : g_stream
    logic [79:0] weight_word;
    logic [15:0] field_word;

    always_comb begin
      weight_word = '0;
      field_word = '0;
      for (int h = 0; h < HALVES; h++) begin
        weight_word |= {80{phase[h]}} & weights[80 * (h * STREAMS + p) +: 80];
        field_word |= {16{phase[h]}} & weights[320 + 16 * (h * STREAMS + p) +: 16];
      end
    end

    assign rho_d[p] = field_word[9:0];
    assign profile_d[p] = field_word[15:10];

    for (genvar a = 0; a < ANTENNAS; a++) begin : g_weight
      assign w_real[p][a] = weight_word[20 * a +: 10];
      assign w_imag[p][a] = weight_word[20 * a + 10 +: 10];
    end
  end

  // Products, four an antenna and stream
  logic signed [21:0] real_i_d [STREAMS][ANTENNAS];
  logic signed [21:0] imag_q_d [STREAMS][ANTENNAS];
  logic signed [21:0] real_q_d [STREAMS][ANTENNAS];
  logic signed [21:0] imag_i_d [STREAMS][ANTENNAS];
  logic signed [21:0] real_i_q [STREAMS][ANTENNAS];
  logic signed [21:0] imag_q_q [STREAMS][ANTENNAS];
  logic signed [21:0] real_q_q [STREAMS][ANTENNAS];
  logic signed [21:0] imag_i_q [STREAMS][ANTENNAS];
  logic [9:0]         product_rho_q [STREAMS];
  logic [5:0]         product_profile_q [STREAMS];
  logic               product_first_q;

  for (genvar p = 0; p < STREAMS; p++) begin : g_product
    for (genvar a = 0; a < ANTENNAS; a++) begin : g_antenna
      assign real_i_d[p][a] = w_real[p][a] * y_i[a];
      assign imag_q_d[p][a] = w_imag[p][a] * y_q[a];
      assign real_q_d[p][a] = w_real[p][a] * y_q[a];
      assign imag_i_d[p][a] = w_imag[p][a] * y_i[a];
    end
  end

  always_ff @(posedge product_clk) begin
    real_i_q          <= real_i_d;
    imag_q_q          <= imag_q_d;
    real_q_q          <= real_q_d;
    imag_i_q          <= imag_i_d;
    product_rho_q     <= rho_d;
    product_profile_q <= profile_d;
    product_first_q   <= phase[0];
  end

  // Sums over the antennas, with the rounding half step added
  // Lane 2p takes the I axis and lane 2p + 1 the Q axis of the half's stream p.
  logic signed [24:0] sum_d [LANES];
  logic signed [24:0] sum_q [LANES];
  logic [9:0]         sum_rho_q [STREAMS];
  logic [5:0]         sum_profile_q [STREAMS];
  logic               sum_first_q;

  for (genvar p = 0; p < STREAMS; p++) begin : g_sum
    assign sum_d[2 * p] = 25'(real_i_q[p][0]) - 25'(imag_q_q[p][0]) + 25'(real_i_q[p][1]) - 25'(imag_q_q[p][1])
                        + 25'(real_i_q[p][2]) - 25'(imag_q_q[p][2]) + 25'(real_i_q[p][3]) - 25'(imag_q_q[p][3])
                        + 25'sd16;
    assign sum_d[2 * p + 1] = 25'(real_q_q[p][0]) + 25'(imag_i_q[p][0]) + 25'(real_q_q[p][1]) + 25'(imag_i_q[p][1])
                            + 25'(real_q_q[p][2]) + 25'(imag_i_q[p][2]) + 25'(real_q_q[p][3]) + 25'(imag_i_q[p][3])
                            + 25'sd16;
  end

  always_ff @(posedge sum_clk) begin
    sum_q         <= sum_d;
    sum_rho_q     <= product_rho_q;
    sum_profile_q <= product_profile_q;
    sum_first_q   <= product_first_q;
  end

  assign prior_valid = sum_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_profile
    assign prior_profile[l] = sum_profile_q[l / 2];
  end

  // Shift and saturation to z
  logic [9:0] z_d [LANES];
  logic [9:0] z_q [LANES];
  logic [9:0] round_rho_q [STREAMS];
  logic       round_first_q;

  for (genvar l = 0; l < LANES; l++) begin : g_round
    logic signed [19:0] shifted;

    assign shifted = sum_q[l][24:5];
    assign z_d[l] = (shifted > 20'sd511)  ? 10'h1ff
                  : (shifted < -20'sd512) ? 10'h200
                  : shifted[9:0];
  end

  always_ff @(posedge round_clk) begin
    z_q           <= z_d;
    round_rho_q   <= sum_rho_q;
    round_first_q <= sum_first_q;
  end

  assign z_valid = round_valid;
  assign z_first = round_first_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign z[l] = z_q[l];
    assign z_rho[l] = round_rho_q[l / 2];
  end

endmodule

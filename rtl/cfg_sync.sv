// Clock-domain side of the register block. It takes an APB request through the
// request synchronizer, copies the held command, and serves CFG, STATUS and the
// prior tables, answering with ack, or with abort while it is in reset or has not
// yet seen the request low since its reset. It also gives the datapath its view
// of CTRL.ENABLE, which after a reset of this domain waits for ENABLE low once.
module cfg_sync #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // From the pclk side
  input  logic                  req,
  input  logic [13:2]           req_addr,
  input  logic                  req_write,
  input  logic [31:0]           req_wdata,
  input  logic                  ctrl_enable,

  // To the pclk side
  output logic                  ack,
  output logic                  abort_flag,
  output logic                  resp_err,
  output logic [31:0]           resp_rdata,

  // Datapath
  output logic                  enable,
  output logic                  cfg_written,
  output logic [7:0]            group_m1,
  output logic [11:0]           symbol_m1,
  output logic [4:0]            llr_shift,
  input  logic                  busy,
  input  logic                  pending,
  input  logic                  bank,
  input  logic                  split,
  output logic                  split_clear,
  input  logic                  incomplete,
  output logic                  incomplete_clear,
  output logic                  prior_read,
  output logic                  prior_write,
  output logic                  prior_capture,
  output logic [5:0]            prior_profile,
  output logic [2:0]            prior_pair,
  output logic [31:0]           prior_wdata,
  input  logic [LANES-1:0][31:0] prior_rdata
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    WORD,
    MERGE,
    REPLY
  } state_t;

  state_t          state_q;
  state_t          state_d;
  logic            req_sync;
  logic            enable_sync;
  logic            enable_low_seen_q;
  logic            seen_low_q;
  logic            abort_q;
  logic            ack_q;
  logic            start;
  logic            done;
  logic            cmd_clk;
  logic [13:2]     cmd_addr_q;
  logic            cmd_write_q;
  logic [31:0]     cmd_wdata_q;
  logic            is_prior;
  logic            is_status;
  logic            is_cfg;
  logic            idle;
  logic            refuse;
  logic            prior_go;
  logic [LANE_BITS-1:0] lane;
  logic [31:0]     cfg_word;
  logic [31:0]     status_word;
  logic            resp_clk;
  logic            resp_err_q;
  logic [31:0]     resp_rdata_q;
  logic [7:0]      group_m1_q;
  logic [11:0]     symbol_m1_q;
  logic [4:0]      llr_shift_q;
  logic            cfg_write;
  logic            cfg_written_q;
  logic            split_clear_q;

  // Synchronizers
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable_sync)
  );

  // Enable
  // After a reset of this domain the configuration is back at its reset
  // values while the pclk side may still hold ENABLE high, so we take no
  // ENABLE until it has been seen low once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_low_seen_q <= 1'b0;
    else if (!enable_sync)
      enable_low_seen_q <= 1'b1;
  end

  assign enable = enable_sync & enable_low_seen_q;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n)
      seen_low_q <= 1'b0;
    else if (!req_sync)
      seen_low_q <= 1'b1;
  end

  // We keep the abort flag one edge behind seen_low, so that it rises after any ack
  // that the edge entering reset may still set; the pclk side takes ack first.
  always_ff @(posedge clk) begin
    abort_q <= !seen_low_q;
  end

  // ack is kept through a reset of this domain, so that a prior write already
  // done is reported as done; it falls with the request, which a pclk reset clears.
  always_ff @(posedge clk) begin
    ack_q <= (ack_q | done) & req_sync;
  end

  assign start = (state_q == IDLE) & req_sync & seen_low_q & !ack_q;
  assign done  = (state_q == CHECK & !prior_go)
               | (state_q == MERGE & cmd_write_q)
               | (state_q == REPLY);

  assign ack        = ack_q;
  assign abort_flag = abort_q;

  // Command copy
  clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_addr_q  <= req_addr;
    cmd_write_q <= req_write;
    cmd_wdata_q <= req_wdata;
  end

  // Decode and idle rule
  assign is_prior  = cmd_addr_q[13];
  assign is_status = !cmd_addr_q[13] & cmd_addr_q[4];
  assign is_cfg    = !cmd_addr_q[13] & !cmd_addr_q[4];
  assign idle      = !enable & !busy;
  assign refuse    = ((is_cfg & cmd_write_q) | is_prior) & !idle;
  assign prior_go  = is_prior & idle;
  assign lane      = cmd_addr_q[11 +: LANE_BITS];

  // Sequencer
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE:    if (start) state_d = CHECK;
      CHECK:   state_d = prior_go ? READ : IDLE;
      READ:    state_d = WORD;
      WORD:    state_d = MERGE;
      MERGE:   state_d = cmd_write_q ? IDLE : REPLY;
      REPLY:   state_d = IDLE;
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_q <= IDLE;
    else
      state_q <= state_d;
  end

  // Response
  assign cfg_word    = {3'b0, llr_shift_q, 4'b0, symbol_m1_q, group_m1_q};
  assign status_word = {22'b0, incomplete, split, 4'b0, bank, pending, busy, enable};

  clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    resp_err_q <= (state_q == CHECK) & refuse;
    if (is_prior)
      resp_rdata_q <= prior_rdata[lane];
    else if (is_status)
      resp_rdata_q <= status_word;
    else
      resp_rdata_q <= cfg_word;
  end

  assign resp_err   = resp_err_q;
  assign resp_rdata = resp_rdata_q;

  // CFG
  assign cfg_write = (state_q == CHECK) & is_cfg & cmd_write_q & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_m1_q  <= 8'd3;
      symbol_m1_q <= 12'd1023;
      llr_shift_q <= 5'd8;
    end else if (cfg_write) begin
      group_m1_q  <= cmd_wdata_q[7:0];
      symbol_m1_q <= cmd_wdata_q[19:8];
      llr_shift_q <= cmd_wdata_q[28:24];
    end
  end

  assign group_m1  = group_m1_q;
  assign symbol_m1 = symbol_m1_q;
  assign llr_shift = llr_shift_q;

  // Tone index restart
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_written_q <= 1'b0;
    else
      cfg_written_q <= cfg_write;
  end

  assign cfg_written = cfg_written_q;

  // STATUS.SPLIT clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      split_clear_q <= 1'b0;
    else
      split_clear_q <= (state_q == CHECK) & is_status & cmd_write_q & cmd_wdata_q[8];
  end

  assign split_clear = split_clear_q;

  // STATUS.INCOMPLETE clear
  // Taken from the check state without a register of its own, so that the
  // metal-only change of this flag needs a single spare flip-flop. The clear
  // acts one edge before a SPLIT clear of the same write.
  assign incomplete_clear = (state_q == CHECK) & is_status & cmd_write_q & cmd_wdata_q[9];

  // Prior tables
  // The strobes go to every lane, so they come straight from registers, set
  // from the next state. The macros sample the profile at the end of READ,
  // and at the end of WORD a write stores the merged word and a read registers
  // its pair in the lanes. The response takes the pair at the end of REPLY.
  logic prior_read_q;
  logic prior_write_q;
  logic prior_capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prior_read_q    <= 1'b0;
      prior_write_q   <= 1'b0;
      prior_capture_q <= 1'b0;
    end else begin
      prior_read_q    <= state_d == READ;
      prior_write_q   <= (state_d == WORD) & cmd_write_q;
      prior_capture_q <= (state_d == WORD) & !cmd_write_q;
    end
  end

  assign prior_read    = prior_read_q;
  assign prior_write   = prior_write_q;
  assign prior_capture = prior_capture_q;
  assign prior_profile = cmd_addr_q[10:5];
  assign prior_pair    = cmd_addr_q[4:2];
  assign prior_wdata   = cmd_wdata_q;

endmodule

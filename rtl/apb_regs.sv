// APB3 slave of the block. An access starts in the first cycle of its access
// phase. ID, PARAM and CTRL live in the pclk domain and answer with one wait
// state. CFG, STATUS and the prior tables go to the clk domain (cfg_sync) by a
// four-phase request and acknowledge over held registers, and an abort from the
// clk side ends such an access with pslverr. An access that the master leaves
// before its response (psel or penable low while it waits, as at presetn) gets no
// response: the handshake completes without pready, and the next access starts
// afresh.
module apb_regs #(
  parameter int LANES = 4
) (
  input  logic                   pclk,
  input  logic                   port_rst_n,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [13:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   enable,
  output logic                   cfg_written,
  output logic [7:0]             group_m1,
  output logic [11:0]            symbol_m1,
  output logic [4:0]             llr_shift,
  input  logic                   busy,
  input  logic                   pending,
  input  logic                   bank,
  input  logic                   split,
  output logic                   split_clear,
  input  logic                   incomplete,
  output logic                   incomplete_clear,
  output logic                   prior_read,
  output logic                   prior_write,
  output logic                   prior_capture,
  output logic [5:0]             prior_profile,
  output logic [2:0]             prior_pair,
  output logic [31:0]            prior_wdata,
  input  logic [LANES-1:0][31:0] prior_rdata
);

  localparam logic [23:0] ID_BASE  = 24'h5344_4D;
  localparam logic [7:0]  REVISION = 8'h02;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_ACK
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        left_q;
  logic        gone;
  logic        start;
  logic        sel_id;
  logic        sel_param;
  logic        sel_ctrl;
  logic        sel_cfg;
  logic        sel_status;
  logic        sel_prior;
  logic        lane_ok;
  logic        bad;
  logic        local_reg;
  logic        remote;
  logic [7:0]  revision;
  logic [31:0] local_rdata;
  logic        enable_q;
  logic        req_q;
  logic        req_d;
  logic [1:0]  req_held_q;
  logic        ack;
  logic        abort_flag;
  logic        ack_sync;
  logic        abort_sync;
  logic        abort_seen;
  logic        hold_clk;
  logic [13:2] hold_addr_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;
  logic        resp_err;
  logic [31:0] resp_rdata;
  logic        finish;
  logic        finish_err;
  logic [31:0] finish_rdata;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // Address decode
  assign sel_id     = paddr[13:2] == 12'd0;
  assign sel_param  = paddr[13:2] == 12'd1;
  assign sel_ctrl   = paddr[13:2] == 12'd2;
  assign sel_cfg    = paddr[13:2] == 12'd3;
  assign sel_status = paddr[13:2] == 12'd4;
  assign sel_prior  = paddr[13];
  assign lane_ok    = 32'(paddr[12:11]) < LANES;

  assign bad = !(sel_id | sel_param | sel_ctrl | sel_cfg | sel_status | sel_prior)
             | (pwrite & (sel_id | sel_param))
             | (sel_prior & !pwrite & !lane_ok);

  assign local_reg = sel_id | sel_param | sel_ctrl;
  assign remote    = !bad & !local_reg;

  // Revision byte of ID
  // Each bit comes from a tie cell of its own, not a constant, so that a
  // change of metal alone can set the revision.
  for (genvar b = 0; b < 8; b++) begin : g_revision
    tie_cell #(.VALUE(REVISION[b])) u_revision_tie (
      .level (revision[b])
    );
  end

  always_comb begin
    if (sel_id)
      local_rdata = {ID_BASE, revision};
    else if (sel_param)
      local_rdata = 32'(LANES);
    else
      local_rdata = {31'b0, enable_q};
  end

  // pready_q is high in the last cycle of an access, which must not start
  // again. The bus outputs leave reset one edge before the rest, so we start
  // nothing in that cycle, and an access phase still held then starts as a new
  // access in the next one.
  assign start = presetn & (state_q == IDLE) & psel & penable & !pready_q;

  // Crossings from the clk side
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1)) u_abort_sync (
    .clk (pclk),
    .d   (abort_flag),
    .q   (abort_sync)
  );

  // An abort sampled at or before the edge that raised the request may come from a
  // reset that ended before the clk side took it, so we act on it once the request is two edges old.
  assign abort_seen = abort_sync & req_held_q[1];

  // Held command, never reset
  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start & remote),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr_q  <= paddr[13:2];
    hold_write_q <= pwrite;
    hold_wdata_q <= pwdata;
  end

  // The master has left the access that the sequencer serves: psel or penable
  // was low at an edge since the access started, or is low now. Its response
  // then reaches no bus, so that of a later access cannot be taken for it.
  assign gone = left_q | !(psel & penable);

  // Access sequencer
  always_comb begin
    state_d      = state_q;
    req_d        = req_q;
    finish       = 1'b0;
    finish_err   = 1'b0;
    finish_rdata = 32'b0;
    case (state_q)
      IDLE: begin
        if (start) begin
          if (bad) begin
            finish     = 1'b1;
            finish_err = 1'b1;
          end else if (local_reg) begin
            finish       = 1'b1;
            finish_rdata = pwrite ? 32'b0 : local_rdata;
          end else if (abort_sync) begin
            finish     = 1'b1;
            finish_err = 1'b1;
          end else if (ack_sync) begin
            state_d = WAIT_LOW;
          end else begin
            state_d = WAIT_ACK;
            req_d   = 1'b1;
          end
        end
      end
      WAIT_LOW: begin
        // No request is raised for an access that the master has left.
        if (abort_sync || gone) begin
          state_d    = IDLE;
          finish     = !gone;
          finish_err = 1'b1;
        end else if (!ack_sync) begin
          state_d = WAIT_ACK;
          req_d   = 1'b1;
        end
      end
      // A request once raised completes its handshake, left or not.
      WAIT_ACK: begin
        if (ack_sync) begin
          state_d      = IDLE;
          req_d        = 1'b0;
          finish       = !gone;
          finish_err   = resp_err;
          finish_rdata = (resp_err | hold_write_q) ? 32'b0 : resp_rdata;
        end else if (abort_seen) begin
          state_d    = IDLE;
          req_d      = 1'b0;
          finish     = !gone;
          finish_err = 1'b1;
        end
      end
      default: begin
        state_d = IDLE;
        req_d   = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state_q    <= IDLE;
      left_q     <= 1'b0;
      req_q      <= 1'b0;
      req_held_q <= 2'b0;
    end else begin
      state_q    <= state_d;
      left_q     <= (state_d != IDLE) & gone;
      req_q      <= req_d;
      req_held_q <= {req_held_q[0], req_q};
    end
  end

  // CTRL
  always_ff @(posedge pclk) begin
    if (!presetn)
      enable_q <= 1'b0;
    else if (start && sel_ctrl && pwrite)
      enable_q <= pwdata[0];
  end

  // Bus response
  // The outputs take the reset one edge before the logic behind them, so no
  // access ends at the edge where that logic resets.
  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'b0;
    end else begin
      pready_q <= finish;
      if (finish) begin
        pslverr_q <= finish_err;
        prdata_q  <= finish_rdata;
      end
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // Clock-domain side
  cfg_sync #(.LANES(LANES)) u_cfg_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req           (req_q),
    .req_addr      (hold_addr_q),
    .req_write     (hold_write_q),
    .req_wdata     (hold_wdata_q),
    .ctrl_enable   (enable_q),
    .ack           (ack),
    .abort_flag    (abort_flag),
    .resp_err      (resp_err),
    .resp_rdata    (resp_rdata),
    .enable        (enable),
    .cfg_written   (cfg_written),
    .group_m1      (group_m1),
    .symbol_m1     (symbol_m1),
    .llr_shift     (llr_shift),
    .busy          (busy),
    .pending       (pending),
    .bank          (bank),
    .split         (split),
    .split_clear   (split_clear),
    .incomplete    (incomplete),
    .incomplete_clear (incomplete_clear),
    .prior_read    (prior_read),
    .prior_write   (prior_write),
    .prior_capture (prior_capture),
    .prior_profile (prior_profile),
    .prior_pair    (prior_pair),
    .prior_wdata   (prior_wdata),
    .prior_rdata   (prior_rdata)
  );

endmodule

// Reset synchronizer and its delay stages, for one clock domain
module reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic port_rst_n,
  output logic core_rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic synced_n;
  logic delay1_q;
  logic delay2_q;
  logic delay3_q;

  // Synchronizer, the only asynchronous clear in the design
  always_ff @(posedge clk or negedge reset_n_pin) begin
    if (!reset_n_pin) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The two synchronizer flops are not scan flops, so in test the pin drives the
  // delay stages directly and the tester controls reset.
  assign synced_n = test_mode ? reset_n_pin : stage2_q;

  // Delay stages
  always_ff @(posedge clk) begin
    delay1_q <= synced_n;
    delay2_q <= delay1_q;
    delay3_q <= delay2_q;
  end

  assign port_rst_n = delay2_q;
  assign core_rst_n = delay3_q;

endmodule

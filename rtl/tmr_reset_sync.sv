// Reset synchronizer with synchronous assertion
//
// Two asynchronously set flops catch the pin, so that a reset is seen even
// without a clock edge near it. Two ordinary flops follow, so that every
// register of the domain enters and leaves reset on the same clock edge.
// reset_ahead is one cycle ahead of reset, for handshake outputs that must
// drop on the edge at which the domain enters reset.
module tmr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_ahead,
  output logic reset
);

  logic stage1_n;
  logic sync_reset;

  // QN of stage 1 is low while the pin is low, then follows D = 0
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_n)
  );

  // QN of stage 2 is high while the pin is low: an active-high reset
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (sync_reset)
  );

  always_ff @(posedge clk) begin
    reset_ahead <= sync_reset;
    reset <= reset_ahead;
  end

endmodule

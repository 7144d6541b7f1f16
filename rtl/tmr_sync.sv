// Two-flop data synchronizer
module tmr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // the first stage stays off the scan chains
  always_ff @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule

// Receive bus pipeline, west stage and east stage
module tmr_rxbus_pipe
  import tmr_pkg::*;
(
  input  logic                   core_clk,
  input  logic [RXBUS_WIDTH-1:0] rxbus_in,
  output logic [RXBUS_WIDTH-1:0] rxbus_out
);

  logic [RXBUS_WIDTH-1:0] west_stage;

  // The stages have no reset and no enable, because the neighbours rely on two
  // cycles of latency through either reset.
  always_ff @(posedge core_clk) begin
    west_stage <= rxbus_in;
    rxbus_out <= west_stage;
  end

endmodule

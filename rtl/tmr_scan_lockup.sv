// Scan lockup latches, open while the clock is low
module tmr_scan_lockup #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] scan_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_latch
    DLLx1_ASAP7_75t_L u_latch (
      .CLK (clk),
      .D   (scan_in[index]),
      .Q   (scan_out[index])
    );
  end

endmodule

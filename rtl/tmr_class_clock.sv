// Virtual clock of one rate class
module tmr_class_clock
  import tmr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset,
  input  logic [RATE_WIDTH-1:0] rate,
  output logic [TIME_WIDTH-1:0] class_time
);

  logic [ACC_WIDTH-1:0] accumulator;
  logic [ACC_WIDTH:0]   sum;

  assign sum = {1'b0, accumulator} + (ACC_WIDTH + 1)'(rate);

  // tick on carry out
  always_ff @(posedge core_clk) begin
    if (reset) begin
      accumulator <= '0;
      class_time <= '0;
    end
    else begin
      accumulator <= sum[ACC_WIDTH-1:0];
      class_time <= class_time + TIME_WIDTH'(sum[ACC_WIDTH]);
    end
  end

endmodule

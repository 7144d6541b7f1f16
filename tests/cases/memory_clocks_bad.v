// Four memories with clock faults: a gated read clock, an inverted read
// clock, a write clock with two inversions, and one with none
module tmr_partition(core_clk, enable);
  input core_clk;
  input enable;
  wire gated_clock;
  wire inverted_clock;
  wire twice_inverted;
  INVx2_ASAP7_75t_L inverter_0 (
    .A(core_clk),
    .Y(inverted_clock)
  );
  INVx2_ASAP7_75t_L inverter_1 (
    .A(inverted_clock),
    .Y(twice_inverted)
  );
  ICGx1_ASAP7_75t_L clock_gate (
    .CLK(core_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clock)
  );
  fakeregfile_64x64 memory_0 (
    .rclk(gated_clock),
    .wclk(inverted_clock)
  );
  fakeregfile_64x64 memory_1 (
    .rclk(inverted_clock),
    .wclk(inverted_clock)
  );
  fakeregfile_64x64 memory_2 (
    .rclk(core_clk),
    .wclk(twice_inverted)
  );
  fakeregfile_64x64 memory_3 (
    .rclk(core_clk),
    .wclk(core_clk)
  );
endmodule

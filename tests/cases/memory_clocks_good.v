// Two memories on a buffered tree, write clocks on an inverted branch
module tmr_partition(core_clk, write_enable);
  input core_clk;
  input write_enable;
  wire clock_trunk;
  wire \clock_branch[0] ;
  wire write_clock;
  wire write_clock_buffered;
  BUFx4_ASAP7_75t_R clock_buffer_0 (
    .A(core_clk),
    .Y(clock_trunk)
  );
  HB1xp67_ASAP7_75t_L clock_buffer_1 (
    .A(clock_trunk),
    .Y(\clock_branch[0] )
  );
  CKINVDCx5p33_ASAP7_75t_R write_inverter (
    .A(clock_trunk),
    .Y(write_clock)
  );
  BUFx2_ASAP7_75t_L write_buffer (
    .A(write_clock),
    .Y(write_clock_buffered)
  );
  fakeregfile_64x64 memory_0 (
    .rclk(\clock_branch[0] ),
    .wclk(write_clock_buffered),
    .wen_in(write_enable)
  );
  fakeregfile_64x64 memory_1 (
    .rclk(core_clk),
    .wclk(write_clock),
    .wen_in(write_enable)
  );
endmodule

// 64 x 64 two-clock register file with a bit mask
//
// Reads latch on the rising edge of clk. Writes latch on the falling edge,
// through an inverter that starts the write clock's own branch, so that a read
// and a write of one macro never share an edge.
module tmr_sram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic write_clk;

  INVx2_ASAP7_75t_L u_wclk_inv (
    .A (clk),
    .Y (write_clk)
  );

  fakeregfile_64x64 u_mem (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule

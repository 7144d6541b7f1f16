// Retransmission timer store
module tmr_store
  import tmr_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // rearm requests
  input  logic                     rearm_valid,
  output logic                     rearm_ready,
  input  logic [REARM_WIDTH-1:0]   rearm_data,

  // expiry reports
  output logic                     expiry_valid,
  input  logic                     expiry_ready,
  output logic [EXPIRY_WIDTH-1:0]  expiry_data,

  // receive bus passing through
  input  logic [RXBUS_WIDTH-1:0]   rxbus_in,
  output logic [RXBUS_WIDTH-1:0]   rxbus_out,

  // APB4
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  input  logic [2:0]               apb_pprot,
  output logic                     apb_pready,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pslverr,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule

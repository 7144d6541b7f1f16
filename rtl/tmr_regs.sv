// APB register file in core_clk
module tmr_regs
  import tmr_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // access from the bridge, word address
  input  logic                                  access,
  input  logic                                  write,
  input  logic [9:0]                            address,
  input  logic [31:0]                           write_data,
  input  logic [3:0]                            strobe,
  output logic [31:0]                           read_data,
  output logic                                  error,

  // core status
  input  logic                                  dropped,
  input  logic                                  clear_done,
  input  logic [CLASSES-1:0][TIME_WIDTH-1:0]    class_time,
  output logic [CLASSES-1:0][RATE_WIDTH-1:0]    rate
);

  localparam logic [31:0] BLOCK_ID = 32'h544D_5200;

  // byte addresses
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h008;
  localparam logic [11:0] RATE_BASE = 12'h040;
  localparam logic [11:0] TIME_BASE = 12'h060;
  localparam logic [11:0] WINDOW_BASE = 12'h080;

  // decode
  logic id_hit;
  logic status_hit;
  logic dropped_hit;
  logic rate_hit;
  logic time_hit;
  logic window_hit;

  assign id_hit = address == ID_ADDRESS[11:2];
  assign status_hit = address == STATUS_ADDRESS[11:2];
  assign dropped_hit = address == DROPPED_ADDRESS[11:2];
  assign rate_hit = address[9:3] == RATE_BASE[11:5];
  assign time_hit = address[9:3] == TIME_BASE[11:5];
  assign window_hit = address[9:3] == WINDOW_BASE[11:5];

  assign error = ~(id_hit | status_hit | dropped_hit | rate_hit | time_hit | window_hit);

  // no register has writable bits above 15
  logic unused_write_bits;

  assign unused_write_bits = ^{write_data[31:RATE_WIDTH], strobe[3:RATE_WIDTH/8]};

  // dropped-word counter
  logic [31:0] dropped_count;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      dropped_count <= '0;
    end
    else begin
      dropped_count <= dropped_count + 32'(dropped);
    end
  end

  // rate registers, one clock gate per byte
  for (genvar k = 0; k < CLASSES; k++) begin : g_rate
    for (genvar b = 0; b < RATE_WIDTH / 8; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_q;

      tmr_clock_gate u_byte_gate (
        .clk         (core_clk),
        .enable      (reset | (access & write & rate_hit & (class_index == 3'(k)) & strobe[b])),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (reset) begin
          byte_q <= '0;
        end
        else begin
          byte_q <= write_data[8*b+:8];
        end
      end

      assign rate[k][8*b+:8] = byte_q;
    end
  end

  // read mux, with WINDOW at zero in the base revision
  logic [2:0] class_index;

  assign class_index = address[2:0];

  always_comb begin
    read_data = '0;
    if (id_hit) begin
      read_data = BLOCK_ID;
    end
    if (status_hit) begin
      read_data = {31'b0, clear_done};
    end
    if (dropped_hit) begin
      read_data = dropped_count;
    end
    if (rate_hit) begin
      read_data = {{(32 - RATE_WIDTH){1'b0}}, rate[class_index]};
    end
    if (time_hit) begin
      read_data = {{(32 - TIME_WIDTH){1'b0}}, class_time[class_index]};
    end
  end

endmodule

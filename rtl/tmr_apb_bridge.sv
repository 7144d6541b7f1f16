// APB4 slave with a four-phase handshake into core_clk
//
// The apb_pclk side holds the command in flops and raises request. The
// core_clk side sees the synchronized request, copies the command, performs
// one register access, loads the result into a hold register and raises
// acknowledge. The apb_pclk side completes the transfer on the synchronized
// acknowledge and drops request, and the core side then drops acknowledge.
module tmr_apb_bridge (
  // APB4
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // core side
  input  logic        core_clk,
  input  logic        reset,
  input  logic        clear_done,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic [31:0] read_data,
  input  logic        error
);

  // apb_pclk reset
  logic apb_reset_ahead;
  logic apb_reset;

  tmr_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .rst_n       (apb_presetn),
    .reset_ahead (apb_reset_ahead),
    .reset       (apb_reset)
  );

  // crossing signals
  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [31:0] hold_data;
  logic        hold_error;

  tmr_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  tmr_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // apb_pclk side
  logic        start;
  logic        complete;
  logic        command_write;
  logic [9:0]  command_address;
  logic [31:0] command_data;
  logic [3:0]  command_strobe;
  logic [1:0]  unused_byte_address;

  assign start = apb_psel & ~request & ~acknowledge_sync & ~apb_reset_ahead;
  assign complete = request & acknowledge_sync & apb_penable;
  assign unused_byte_address = apb_paddr[1:0];

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end
    else if (start) begin
      request <= 1'b1;
    end
    else if (complete) begin
      request <= 1'b0;
    end
  end

  // The command is cleared one edge after the request falls, because the core
  // may still copy it while its request synchronizer catches up.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset & ~request) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
      command_strobe <= '0;
    end
    else if (start) begin
      command_write <= apb_pwrite;
      command_address <= apb_paddr[11:2];
      command_data <= apb_pwdata;
      command_strobe <= apb_pstrb;
    end
  end

  // The response takes apb_reset_ahead so that apb_pready falls on the edge at
  // which the domain enters reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_reset_ahead) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else if (complete) begin
      apb_pready <= 1'b1;
      apb_pslverr <= hold_error;
      apb_prdata <= hold_data;
    end
    else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // core side, which starts no access from reset until the clearing pass ends
  logic core_start;

  assign core_start = request_sync & ~acknowledge & ~access & clear_done;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      access <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      access_strobe <= '0;
    end
    else begin
      access <= core_start;
      if (core_start) begin
        access_write <= command_write;
        access_address <= command_address;
        access_data <= command_data;
        access_strobe <= command_strobe;
      end
    end
  end

  // A core reset leaves acknowledge and the hold register alone while the
  // request is up, so that an acknowledged transfer completes with its result.
  always_ff @(posedge core_clk) begin
    if (access) begin
      acknowledge <= 1'b1;
      hold_data <= read_data;
      hold_error <= error;
    end
    else if (~request_sync) begin
      acknowledge <= 1'b0;
      hold_data <= '0;
      hold_error <= 1'b0;
    end
  end

endmodule

// Rearm front end
//
// An accepted word is caught in the port register. In the next cycle we add
// its timeout to the current time of its class and load the request register
// of its partition, one of eight banks that sit beside the partitions' pins.
// rearm_ready is one flop from the partitions' req_hold. After a reset it stays
// low until every partition has raised req_hold for its clearing pass and
// dropped it again.
module tmr_rearm_front
  import tmr_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   reset_ahead,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // rearm port
  input  logic                                   rearm_valid,
  output logic                                   rearm_ready,
  input  logic [REARM_WIDTH-1:0]                 rearm_data,

  input  logic [CLASSES-1:0][TIME_WIDTH-1:0]     class_time,

  // partition requests
  output logic [PARTITIONS-1:0]                  req_valid,
  output logic [PARTITIONS-1:0]                  req_disarm,
  output logic [PARTITIONS-1:0][INDEX_WIDTH-1:0] req_index,
  output logic [PARTITIONS-1:0][ENTRY_WIDTH-3:0] req_entry,
  input  logic [PARTITIONS-1:0]                  req_hold,

  // register file
  output logic                                   dropped,
  output logic                                   clear_done
);

  localparam int PARTITION_BITS = $clog2(PARTITIONS);

  logic                     word_valid;
  logic [1:0]               word_opcode;
  logic [TIMEOUT_WIDTH-1:0] word_timeout;
  logic [CLASS_WIDTH-1:0]   word_class;
  logic [CONN_WIDTH-1:0]    word_connection;
  logic                     unused_reserved;

  // port register
  always_ff @(posedge core_clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_opcode <= '0;
      word_timeout <= '0;
      word_class <= '0;
      word_connection <= '0;
    end
    else begin
      word_valid <= rearm_valid & rearm_ready;
      word_opcode <= rearm_data[31:30];
      word_timeout <= rearm_data[27:18];
      word_class <= rearm_data[17:15];
      word_connection <= rearm_data[14:0];
    end
  end

  // bits 29:28 are reserved
  assign unused_reserved = ^rearm_data[29:28];

  // deadline in the class time of the cycle after acceptance
  logic [TIME_WIDTH-1:0] deadline;
  logic                  routed;

  assign deadline = class_time[word_class] + TIME_WIDTH'(word_timeout);
  assign routed = word_valid & ~word_opcode[1];

  // request banks
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_request
    logic                   hit;
    logic                   bank_clk;
    logic                   valid_q;
    logic                   disarm_q;
    logic [INDEX_WIDTH-1:0] index_q;
    logic [ENTRY_WIDTH-3:0] entry_q;

    assign hit = routed & (word_connection[PARTITION_BITS-1:0] == PARTITION_BITS'(p));

    tmr_clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (hit | reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge core_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end
      else begin
        valid_q <= hit;
      end
    end

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        disarm_q <= 1'b0;
        index_q <= '0;
        entry_q <= '0;
      end
      else begin
        disarm_q <= word_opcode[0];
        index_q <= word_connection[CONN_WIDTH-1:PARTITION_BITS];
        entry_q <= {word_class, deadline};
      end
    end

    assign req_valid[p] = valid_q;
    assign req_disarm[p] = disarm_q;
    assign req_index[p] = index_q;
    assign req_entry[p] = entry_q;
  end

  // reserved opcodes
  always_ff @(posedge core_clk) begin
    if (reset) begin
      dropped <= 1'b0;
    end
    else begin
      dropped <= word_valid & word_opcode[1];
    end
  end

  // clearing pass after reset
  logic awaiting_hold;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      awaiting_hold <= 1'b1;
      clear_done <= 1'b0;
    end
    else begin
      awaiting_hold <= awaiting_hold & ~(&req_hold);
      clear_done <= clear_done | (~awaiting_hold & ~(|req_hold));
    end
  end

  // The ready flop takes reset_ahead so that it falls on the edge at which the
  // domain enters reset, and a word caught on that edge is lost with the rest.
  always_ff @(posedge core_clk) begin
    rearm_ready <= ~reset_ahead & ~awaiting_hold & ~(|req_hold);
  end

endmodule

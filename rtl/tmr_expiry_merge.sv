// Expiry merge
//
// Each partition streams expiry words into its own credit buffer beside its
// pins, one word a cycle while it holds credits. Every cycle a round-robin pick
// moves one buffer head into the output FIFO and returns a credit to that
// partition. The FIFO feeds a two-entry skid buffer at the north edge, whose
// main register drives the expiry port, so expiry_ready reaches no further
// than the skid buffer.
module tmr_expiry_merge
  import tmr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 reset_ahead,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // partition streams
  input  logic [PARTITIONS-1:0]                exp_valid,
  input  logic [PARTITIONS-1:0][EXP_WIDTH-1:0] exp_data,
  output logic [PARTITIONS-1:0]                exp_credit,

  // expiry port
  output logic                                 expiry_valid,
  input  logic                                 expiry_ready,
  output logic [EXPIRY_WIDTH-1:0]              expiry_data
);

  localparam int PARTITION_BITS = $clog2(PARTITIONS);
  localparam int CREDIT_BITS = $clog2(CREDITS);
  localparam int OUTPUT_DEPTH = 8;
  localparam int OUTPUT_BITS = $clog2(OUTPUT_DEPTH);

  logic [PARTITIONS-1:0]                buffer_occupied;
  logic [PARTITIONS-1:0][EXP_WIDTH-1:0] buffer_head;
  logic [PARTITIONS-1:0]                grant;

  // credit buffers
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_buffer
    logic [CREDIT_BITS:0]                write_pointer;
    logic [CREDIT_BITS:0]                read_pointer;
    logic [CREDITS-1:0][EXP_WIDTH-1:0]   slot;
    logic                                credit_q;

    for (genvar i = 0; i < CREDITS; i++) begin : g_slot
      logic                 slot_clk;
      logic [EXP_WIDTH-1:0] word;

      tmr_clock_gate u_slot_gate (
        .clk         (core_clk),
        .enable      (reset | (exp_valid[p] & (write_pointer[CREDIT_BITS-1:0] == CREDIT_BITS'(i)))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (reset) begin
          word <= '0;
        end
        else begin
          word <= exp_data[p];
        end
      end

      assign slot[i] = word;
    end

    // The partition sends only against credits, so the buffer never
    // overflows and needs no full flag.
    always_ff @(posedge core_clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        credit_q <= 1'b0;
      end
      else begin
        write_pointer <= write_pointer + (CREDIT_BITS + 1)'(exp_valid[p]);
        read_pointer <= read_pointer + (CREDIT_BITS + 1)'(grant[p]);
        credit_q <= grant[p];
      end
    end

    assign buffer_occupied[p] = write_pointer != read_pointer;
    assign buffer_head[p] = slot[read_pointer[CREDIT_BITS-1:0]];
    assign exp_credit[p] = credit_q;
  end

  // output FIFO state
  logic [OUTPUT_BITS:0] fifo_write_pointer;
  logic [OUTPUT_BITS:0] fifo_read_pointer;
  logic                 fifo_full;
  logic                 fifo_occupied;
  logic                 fifo_pop;
  logic                 fifo_space;
  logic                 skid_valid;

  assign fifo_full = (fifo_write_pointer ^ fifo_read_pointer) == {1'b1, OUTPUT_BITS'(0)};
  assign fifo_occupied = fifo_write_pointer != fifo_read_pointer;
  assign fifo_pop = fifo_occupied & ~skid_valid;
  assign fifo_space = ~fifo_full | fifo_pop;

  // round-robin pick, lowest partition above the last grant first
  logic [PARTITION_BITS-1:0] last_grant;
  logic [PARTITIONS-1:0]     request;
  logic [PARTITIONS-1:0]     upper_request;
  logic [PARTITIONS-1:0]     upper_first;
  logic [PARTITIONS-1:0]     lower_first;
  logic                      push;

  assign request = buffer_occupied & {PARTITIONS{fifo_space}};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_upper
    assign upper_request[p] = request[p] & (p > int'(last_grant));
  end

  assign upper_first = upper_request & (~upper_request + PARTITIONS'(1));
  assign lower_first = request & (~request + PARTITIONS'(1));
  assign grant = (upper_request != '0) ? upper_first : lower_first;
  assign push = request != '0;

  // granted word, with its partition number as the low connection bits
  logic [PARTITION_BITS-1:0] grant_index;
  logic [EXP_WIDTH-1:0]      grant_word;

  always_comb begin
    grant_index = '0;
    grant_word = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      grant_index = grant_index | (grant[p] ? PARTITION_BITS'(p) : '0);
      grant_word = grant_word | (grant[p] ? buffer_head[p] : '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      last_grant <= '0;
    end
    else if (push) begin
      last_grant <= grant_index;
    end
  end

  // output FIFO
  logic [OUTPUT_DEPTH-1:0][EXPIRY_WIDTH-1:0] fifo_slot;
  logic [EXPIRY_WIDTH-1:0]                   fifo_head;

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_fifo_slot
    logic                    slot_clk;
    logic [EXPIRY_WIDTH-1:0] word;

    tmr_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (reset | (push & (fifo_write_pointer[OUTPUT_BITS-1:0] == OUTPUT_BITS'(i)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        word <= '0;
      end
      else begin
        word <= {grant_word, grant_index};
      end
    end

    assign fifo_slot[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
    end
    else begin
      fifo_write_pointer <= fifo_write_pointer + (OUTPUT_BITS + 1)'(push);
      fifo_read_pointer <= fifo_read_pointer + (OUTPUT_BITS + 1)'(fifo_pop);
    end
  end

  assign fifo_head = fifo_slot[fifo_read_pointer[OUTPUT_BITS-1:0]];

  // skid buffer, filled from the FIFO only while the skid register is empty
  logic                    main_load;
  logic [EXPIRY_WIDTH-1:0] skid_data;

  assign main_load = ~expiry_valid | expiry_ready;

  // expiry_valid falls on the edge at which the domain enters reset
  always_ff @(posedge core_clk) begin
    if (reset_ahead | reset) begin
      expiry_valid <= 1'b0;
    end
    else if (main_load) begin
      expiry_valid <= skid_valid | fifo_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      expiry_data <= '0;
    end
    else if (main_load & skid_valid) begin
      expiry_data <= skid_data;
    end
    else if (main_load & fifo_pop) begin
      expiry_data <= fifo_head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end
    else if (main_load) begin
      skid_valid <= 1'b0;
    end
    else if (fifo_pop) begin
      skid_valid <= 1'b1;
      skid_data <= fifo_head;
    end
  end

endmodule

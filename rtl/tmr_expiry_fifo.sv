// Expiry FIFO and credit-based stream to the top
module tmr_expiry_fifo
  import tmr_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // from the merge
  input  logic                  push,
  input  logic [EXP_WIDTH-1:0]  push_data,
  output logic [COUNT_BITS-1:0] count,

  // stream
  input  logic                  credit,
  output logic                  exp_valid,
  output logic [EXP_WIDTH-1:0]  exp_data
);

  localparam int POINTER_BITS = $clog2(EXPIRY_FIFO_DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;

  logic [EXPIRY_FIFO_DEPTH-1:0][EXP_WIDTH-1:0] storage;

  // storage, one gate per word
  // Words are qualified by the count, so they need no reset.
  for (genvar word = 0; word < EXPIRY_FIFO_DEPTH; word++) begin : g_word
    logic word_clk;

    tmr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [EXP_WIDTH-1:0] word_data;

    always_ff @(posedge word_clk) begin
      word_data <= push_data;
    end

    assign storage[word] = word_data;
  end

  // pointers, count and credits
  assign send = (count != '0) & (credits != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_BITS'(CREDITS);
      exp_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(credit) - CREDIT_BITS'(send);
      exp_valid <= send;
    end
  end

  // output word
  // The head is loaded at every edge and counts as a word only where exp_valid is high.
  always_ff @(posedge clk) begin
    exp_data <= storage[read_pointer];
  end

  // checks
  assert property (@(posedge clk) disable iff (reset) !(push && count == COUNT_BITS'(EXPIRY_FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (reset) !(credit && credits == CREDIT_BITS'(CREDITS)));

endmodule

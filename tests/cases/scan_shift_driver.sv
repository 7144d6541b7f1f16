// Scan shift drivers of the tmr_partition and tmr_store netlists
`timescale 1ns/1ps

// Applies one pattern word to scan_in before each rising edge and records
// scan_out at each falling edge, one hexadecimal word a line.
module scan_shift_source #(
  parameter int CHAINS = 8,
  parameter int MAX_CYCLES = 1 << 16
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string trace_file;
  int trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT ERROR needs +cycles (1 to %0d), +pattern and +trace", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fwrite(trace, "%h\n", scan_out);
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end
    $fclose(trace);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule

module scan_shift_partition;

  logic core_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // 100 MHz
  always #5 core_clk = ~core_clk;

  tmr_partition dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .class_time  ('0),
    .warn_window ('0),
    .req_valid   (1'b0),
    .req_disarm  (1'b0),
    .req_index   ('0),
    .req_entry   ('0),
    .req_hold    (),
    .exp_valid   (),
    .exp_data    (),
    .exp_credit  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_source source (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_shift_store;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Both clocks at 100 MHz and in phase, as the tester drives them in shift.
  always #5 begin
    core_clk = ~core_clk;
    apb_pclk = ~apb_pclk;
  end

  tmr_store dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .rearm_valid  (1'b0),
    .rearm_ready  (),
    .rearm_data   ('0),
    .expiry_valid (),
    .expiry_ready (1'b1),
    .expiry_data  (),
    .rxbus_in     ('0),
    .rxbus_out    (),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_pstrb    ('0),
    .apb_pprot    ('0),
    .apb_pready   (),
    .apb_prdata   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_source source (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

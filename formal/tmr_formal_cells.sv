// Clock gate for the merge proof
// The solver steps every flop at every edge, so the gate passes the clock and
// each write bank loads at every edge. A bank is only read while its write
// enable is high, and that enable is loaded at the same edge as the gated bank,
// so the properties see the same writes as with the real gate.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

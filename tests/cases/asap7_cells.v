// Behavioural models of the ASAP7 cells instantiated in the RTL
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Transparent while CLK is low
module DLLx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  output reg Q
);

  always @* begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module INVx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

// RESETN low forces Q to 0 and SETN low forces Q to 1, reset first.
module DFFASRHQNx1_ASAP7_75t_L (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output     QN
);

  reg q;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      q <= 1'b0;
    end else if (!SETN) begin
      q <= 1'b1;
    end else begin
      q <= D;
    end
  end

  assign QN = ~q;

endmodule

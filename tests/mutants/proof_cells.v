// Zero-delay behaviour of the two kit cells in the clock mux, for the proof only
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg latched;

  always @* begin
    if (!CLK) begin
      latched = ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule

module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule

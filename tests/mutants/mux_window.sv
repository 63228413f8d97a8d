// Clock mux mutant against the original, outside the window after select falls
module mux_window #(
  parameter int EDGES = 3
) (
  input logic clk0,
  input logic clk1,
  input logic select
);

  logic out_original;
  logic out_mutant;

  clock_mux u_original (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (select),
    .clk_out (out_original)
  );

  clock_mux_mutant u_mutant (
    .clk0    (clk0),
    .clk1    (clk1),
    .select  (select),
    .clk_out (out_mutant)
  );

  // The window opens when select falls and closes at the end of the clk0
  // high phase that holds the EDGES-th rising edge after it, or of the one
  // in which select rises again.
  (* gclk *) logic step;

  logic select_last = 1'b0;
  logic clk0_last = 1'b0;
  logic window = 1'b0;
  logic [2:0] rises = 3'd0;
  logic fell;

  assign fell = select_last && !select;

  always_ff @(posedge step) begin
    select_last <= select;
    clk0_last <= clk0;
    if (fell) begin
      window <= 1'b1;
      rises <= 3'd0;
    end else if (window) begin
      if (!clk0_last && clk0 && !select && rises != 3'(EDGES)) begin
        rises <= rises + 3'd1;
      end
      if (clk0_last && !clk0 && (rises == 3'(EDGES) || select)) begin
        window <= 1'b0;
      end
    end
  end

  // both clocks low at power-up
  logic first = 1'b1;

  always_ff @(posedge step) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!clk0 && !clk1);
    end
    if (!window && !fell) begin
      assert (out_original == out_mutant);
    end
  end

endmodule

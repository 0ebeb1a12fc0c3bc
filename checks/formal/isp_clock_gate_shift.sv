// Scan shift through the design's clock gate: with the test enable high, a gated register loads at every clock edge.
module isp_clock_gate_shift (
  input logic       clk,
  input logic       enable,
  input logic       test_enable,
  input logic [3:0] data
);

  logic       clk_gated;
  logic [3:0] free_q;
  logic [3:0] gated_q;

  isp_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always_ff @(posedge clk) begin
    free_q <= data;
  end

  always_ff @(posedge clk_gated) begin
    gated_q <= data;
  end

  // SHIFT MODE
  // The proof starts in the low phase with both registers equal, and the test
  // enable stays high throughout, as in a shift.
  initial begin
    assume (!clk);
    assume (free_q == gated_q);
  end

  always_comb begin
    assume (test_enable);
    assert (clk_gated == clk);
    assert (gated_q == free_q);
  end

endmodule

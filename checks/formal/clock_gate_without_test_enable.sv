// Clock gate cell whose latch ignores the test enable, a known bad input for the shift proof.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA;

  assign GCLK = CLK & enable_latch;

endmodule

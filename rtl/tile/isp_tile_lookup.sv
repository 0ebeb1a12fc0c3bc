// Piecewise-linear 33-knot lookup on three samples
module isp_tile_lookup (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   valid_in,        // stage 9
  input  logic                   stream_in,
  input  logic                   sample_stream_in, // stream of sample_in, held between loads
  input  logic [2:0][15:0]       sample_in,
  input  logic [1:0][7:0]        mode,
  input  logic [1:0][32:0][15:0] knot,
  output logic                   valid_out,       // stage 14
  output logic                   stream_out,
  output logic [2:0][15:0]       sample_out
);

  localparam logic [27:0] ROUNDING = 28'd1024;

  logic [14:10] valid;
  logic [14:10] stream;
  logic [14:10] stage_enable;
  logic [14:10] stage_clock;

  logic enable;
  logic [32:0][15:0] table_knots;
  logic [2:0][15:0] low_next;
  logic [2:0][15:0] high_next;
  logic [2:0][15:0] low_knot;             // stage 10
  logic [2:0][15:0] high_knot;
  logic [2:0][10:0] fraction10;
  logic [2:0][15:0] base11;               // stage 11
  logic [2:0][16:0] difference;
  logic [2:0][10:0] fraction11;
  logic [2:0][27:0] step_sum_next;
  logic [2:0][27:0] step_carry_next;
  logic [2:0][15:0] base12;               // stage 12, carry-save product
  logic [2:0][27:0] step_sum;
  logic [2:0][27:1] step_carry;           // bit 0 of a carry row is always 0
  logic [2:0][27:0] interpolated;
  logic [2:0][15:0] base13;               // stage 13
  logic [2:0][15:0] step;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 5'b00000;
      stream <= 5'b10101;
    end else begin
      valid <= {valid[13:10], valid_in};
      stream <= {stream[13:10], stream_in};
    end
  end

  assign stage_enable = {valid[13:10], valid_in};

  for (genvar k = 10; k <= 14; k++) begin : stage
    isp_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (test_enable),
      .clk_gated   (stage_clock[k])
    );
  end

  // STAGE 10 KNOT SELECT
  // With the lookup off the sample passes as both knots, so the step is 0.
  // The knots follow the stream of the samples held at the input, as at the ALU.
  assign enable = mode[sample_stream_in][7];
  assign table_knots = knot[sample_stream_in];

  for (genvar o = 0; o < 3; o++) begin : segment
    logic [4:0] index;

    assign index = sample_in[o][15:11];

    always_comb begin
      if (enable) begin
        low_next[o] = table_knots[index];
        high_next[o] = table_knots[6'(index) + 6'd1];
      end else begin
        low_next[o] = sample_in[o];
        high_next[o] = sample_in[o];
      end
    end
  end

  always_ff @(posedge stage_clock[10]) begin
    low_knot <= low_next;
    high_knot <= high_next;
    for (int o = 0; o < 3; o++) begin
      fraction10[o] <= sample_in[o][10:0];
    end
  end

  // STAGE 11 KNOT DIFFERENCE
  always_ff @(posedge stage_clock[11]) begin
    for (int o = 0; o < 3; o++) begin
      difference[o] <= 17'(high_knot[o]) - 17'(low_knot[o]);
    end
    base11 <= low_knot;
    fraction11 <= fraction10;
  end

  // STAGE 12 CARRY-SAVE INTERPOLATION PRODUCT
  // Row r is the signed difference at weight 2^r for fraction bit r, and
  // the last row is the rounding half. Sums wrap at 28 bits, which hold
  // every product exactly.
  for (genvar o = 0; o < 3; o++) begin : product
    logic [11:0][27:0] partial;

    for (genvar r = 0; r < 11; r++) begin : bit_row
      assign partial[r] = fraction11[o][r] ? (28'($signed(difference[o])) << r) : 28'd0;
    end

    assign partial[11] = ROUNDING;

    isp_tile_compressor #(
      .ROWS  (12),
      .WIDTH (28)
    ) product_tree (
      .row   (partial),
      .sum   (step_sum_next[o]),
      .carry (step_carry_next[o])
    );
  end

  always_ff @(posedge stage_clock[12]) begin
    step_sum <= step_sum_next;
    for (int o = 0; o < 3; o++) begin
      step_carry[o] <= step_carry_next[o][27:1];
    end
    base12 <= base11;
  end

  // STAGE 13 ROUNDED STEP
  always_comb begin
    for (int o = 0; o < 3; o++) begin
      interpolated[o] = step_sum[o] + {step_carry[o], 1'b0};
    end
  end

  always_ff @(posedge stage_clock[13]) begin
    for (int o = 0; o < 3; o++) begin
      step[o] <= interpolated[o][26:11];
    end
    base13 <= base12;
  end

  // STAGE 14 BASE PLUS STEP
  // The result lies between the two knots, so the low 16 bits of the
  // signed step give it exactly.
  always_ff @(posedge stage_clock[14]) begin
    for (int o = 0; o < 3; o++) begin
      sample_out[o] <= base13[o] + step[o];
    end
  end

  assign valid_out = valid[14];
  assign stream_out = stream[14];

endmodule

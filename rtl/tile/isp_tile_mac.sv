// Nine-lane multiply-accumulate with three rounded and saturated outputs
module isp_tile_mac (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 valid_in,         // stage 3
  input  logic                 stream_in,
  input  logic [8:0][17:0]     operand,
  input  logic [8:0][11:0]     coefficient,
  input  logic [8:0][1:0]      output_number,
  input  logic [1:0][1:0]      mac_mode,
  input  logic [1:0][2:0][4:0] shift,
  output logic                 valid_out,        // stage 8
  output logic                 stream_out,
  output logic                 sample_stream,      // stream of the stage-8 samples
  output logic [2:0][15:0]     sample
);

  localparam logic [4:0] BYPASS_SHIFT = 5'd10;

  logic [8:4] valid;
  logic [8:4] stream;
  logic [8:4] stage_enable;
  logic [8:4] stage_clock;

  logic [8:0][29:0] product_sum_next;
  logic [8:0][29:0] product_carry_next;
  logic [8:0][29:0] product_sum;          // stage 4, carry-save product
  logic [8:0][29:1] product_carry;        // bit 0 of a carry row is always 0
  logic [8:0][1:0] number4;
  logic [8:0][29:0] product;              // stage 5
  logic [8:0][1:0] number5;
  logic [2:0][33:0] total_sum_next;
  logic [2:0][33:0] total_carry_next;
  logic [2:0][33:0] total_sum;            // stage 6, carry-save output sums
  logic [2:0][33:1] total_carry;
  logic [2:0][33:0] total;                // stage 7
  logic [2:0][15:0] saturated;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 5'b00000;
      stream <= 5'b10101;
    end else begin
      valid <= {valid[7:4], valid_in};
      stream <= {stream[7:4], stream_in};
    end
  end

  assign stage_enable = {valid[7:4], valid_in};

  for (genvar k = 4; k <= 8; k++) begin : stage
    isp_clock_gate gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .test_enable (test_enable),
      .clk_gated   (stage_clock[k])
    );
  end

  // STAGE 4 CARRY-SAVE PRODUCTS
  // Row r adds the operand at weight 2^r for coefficient bit r. Bit 11
  // has weight -2^11, so its row is the inverted operand, and the +1 that
  // completes the negation sits in the free bit 0 of row 1. Sums wrap at
  // 30 bits, which hold every product exactly.
  for (genvar i = 0; i < 9; i++) begin : lane
    logic [11:0][29:0] partial;

    for (genvar r = 0; r < 11; r++) begin : bit_row
      logic [29:0] weighted;

      assign weighted = 30'(operand[i]) << r;

      if (r == 1) begin : with_correction
        assign partial[r] = (coefficient[i][r] ? weighted : 30'd0) | 30'(coefficient[i][11]);
      end else begin : plain
        assign partial[r] = coefficient[i][r] ? weighted : 30'd0;
      end
    end

    assign partial[11] = coefficient[i][11] ? ~(30'(operand[i]) << 11) : 30'd0;

    isp_tile_compressor #(
      .ROWS  (12),
      .WIDTH (30)
    ) product_tree (
      .row   (partial),
      .sum   (product_sum_next[i]),
      .carry (product_carry_next[i])
    );
  end

  always_ff @(posedge stage_clock[4]) begin
    product_sum <= product_sum_next;
    for (int i = 0; i < 9; i++) begin
      product_carry[i] <= product_carry_next[i][29:1];
    end
    number4 <= output_number;
  end

  // STAGE 5 LANE PRODUCTS
  always_ff @(posedge stage_clock[5]) begin
    for (int i = 0; i < 9; i++) begin
      product[i] <= product_sum[i] + {product_carry[i], 1'b0};
    end
    number5 <= number4;
  end

  // STAGE 6 CARRY-SAVE OUTPUT SUMS
  // Output number 3 leaves a lane out of every sum.
  for (genvar o = 0; o < 3; o++) begin : output_sum
    logic [8:0][33:0] term;

    for (genvar i = 0; i < 9; i++) begin : masked
      assign term[i] = (number5[i] == 2'(o)) ? 34'($signed(product[i])) : 34'd0;
    end

    isp_tile_compressor #(
      .ROWS  (9),
      .WIDTH (34)
    ) sum_tree (
      .row   (term),
      .sum   (total_sum_next[o]),
      .carry (total_carry_next[o])
    );
  end

  always_ff @(posedge stage_clock[6]) begin
    total_sum <= total_sum_next;
    for (int o = 0; o < 3; o++) begin
      total_carry[o] <= total_carry_next[o][33:1];
    end
  end

  // STAGE 7 OUTPUT SUMS
  // The rounding takes the stream of the sums it holds, which changes only when
  // they load, in place of the stream bit that changes in every cycle.
  logic held_stream;

  always_ff @(posedge stage_clock[7]) begin
    for (int o = 0; o < 3; o++) begin
      total[o] <= total_sum[o] + {total_carry[o], 1'b0};
    end
    held_stream <= stream[6];
  end

  // STAGE 8 ROUNDING AND SATURATION
  // (sum + 2^(s-1)) >>> s equals (sum >>> s) plus bit s-1 of the sum.
  for (genvar o = 0; o < 3; o++) begin : rounding
    logic [4:0] amount;
    logic signed [33:0] shifted;
    logic [34:0] extended;
    logic round_bit;
    logic [16:0] rounded_low;

    always_comb begin
      if (mac_mode[held_stream] == 2'd1 || mac_mode[held_stream] == 2'd2) begin
        amount = shift[held_stream][o];
      end else begin
        amount = BYPASS_SHIFT;
      end
    end

    assign shifted = $signed(total[o]) >>> amount;
    assign extended = {total[o], 1'b0};
    assign round_bit = extended[6'(amount)];
    assign rounded_low = 17'(shifted[15:0]) + 17'(round_bit);

    always_comb begin
      if (shifted[33]) begin
        saturated[o] = 16'd0;
      end else if (shifted[32:16] != 17'd0 || rounded_low[16]) begin
        saturated[o] = 16'hFFFF;
      end else begin
        saturated[o] = rounded_low[15:0];
      end
    end
  end

  always_ff @(posedge stage_clock[8]) begin
    sample <= saturated;
    sample_stream <= held_stream;
  end

  assign valid_out = valid[8];
  assign stream_out = stream[8];

endmodule

// Pixel ALU applied to each of the three MAC outputs
module isp_tile_alu (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             valid_in,        // stage 8
  input  logic             stream_in,
  input  logic             sample_stream_in, // stream of sample_in, held between loads
  input  logic [2:0][15:0] sample_in,
  input  logic [1:0][7:0]  mode,
  input  logic [1:0][15:0] alu_a,
  input  logic [1:0][15:0] alu_b,
  output logic             valid_out,       // stage 9
  output logic             stream_out,
  output logic             sample_stream_out,
  output logic [2:0][15:0] sample_out
);

  localparam logic [2:0] OPERATION_ADD = 3'd1;
  localparam logic [2:0] OPERATION_MIN = 3'd2;
  localparam logic [2:0] OPERATION_MAX = 3'd3;
  localparam logic [2:0] OPERATION_ABSDIFF = 3'd4;
  localparam logic [2:0] OPERATION_SHIFT = 3'd5;
  localparam logic [2:0] OPERATION_CLAMP = 3'd6;
  localparam logic [2:0] OPERATION_STEP = 3'd7;

  logic [2:0] operation;
  logic [15:0] first;
  logic [15:0] second;
  logic first_below_second;
  logic [2:0][15:0] result;
  logic stage_clock;

  // The operands follow the stream of the samples held at the input, which changes
  // only when they load, so the lanes see no change between valid samples.
  assign operation = mode[sample_stream_in][6:4];
  assign first = alu_a[sample_stream_in];
  assign second = alu_b[sample_stream_in];
  assign first_below_second = first < second;

  // OPERATIONS
  // ALU_A is signed for the add and unsigned elsewhere. The step (release 1.1)
  // gives ALU_B where s >= ALU_A and 0 below it.
  for (genvar o = 0; o < 3; o++) begin : lane
    logic [15:0] value;
    logic signed [17:0] added;
    logic [15:0] add_result;
    logic below_first;
    logic below_second;
    logic [15:0] absolute_difference;
    logic [31:0] shifted_left;
    logic [15:0] shift_result;
    logic [15:0] clamp_result;

    assign value = sample_in[o];
    assign added = $signed({2'b00, value}) + 18'($signed(first));
    assign below_first = value < first;
    assign below_second = value < second;
    assign absolute_difference = below_first ? first - value : value - first;
    assign shifted_left = {16'd0, value} << first[3:0];

    always_comb begin
      if (added < 18'sd0) begin
        add_result = 16'd0;
      end else if (added > 18'sd65535) begin
        add_result = 16'hFFFF;
      end else begin
        add_result = added[15:0];
      end
    end

    always_comb begin
      if (first[4]) begin
        shift_result = value >> first[3:0];
      end else if (shifted_left[31:16] != 16'd0) begin
        shift_result = 16'hFFFF;
      end else begin
        shift_result = shifted_left[15:0];
      end
    end

    // min(max(s, A), B) from three comparisons made side by side
    always_comb begin
      if (below_first) begin
        clamp_result = first_below_second ? first : second;
      end else begin
        clamp_result = below_second ? value : second;
      end
    end

    always_comb begin
      case (operation)
        OPERATION_ADD: result[o] = add_result;
        OPERATION_MIN: result[o] = below_first ? value : first;
        OPERATION_MAX: result[o] = below_first ? first : value;
        OPERATION_ABSDIFF: result[o] = absolute_difference;
        OPERATION_SHIFT: result[o] = shift_result;
        OPERATION_CLAMP: result[o] = clamp_result;
        OPERATION_STEP: result[o] = below_first ? 16'd0 : second;
        default: result[o] = value;
      endcase
    end
  end

  // STAGE 9
  isp_clock_gate stage_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (test_enable),
    .clk_gated   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    sample_out <= result;
    sample_stream_out <= sample_stream_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_out <= 1'b0;
      stream_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
      stream_out <= stream_in;
    end
  end

endmodule

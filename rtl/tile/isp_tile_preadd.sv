// Window select, border reflection, lane pre-adders and coefficient select
module isp_tile_preadd (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_enable,
  input  logic                       stream_in,          // stage 1
  input  logic [1:0][4:0][4:0][15:0] window,
  input  logic [1:0]                 centre_valid,
  input  logic [1:0][1:0]            shape,
  input  logic [1:0][3:0]            border,
  input  logic [1:0][1:0]            bank,
  input  logic [1:0][1:0]            mac_mode,
  input  logic [1:0][3:0][8:0][13:0] coefficient,
  output logic                       valid_out,          // stage 3
  output logic                       stream_out,
  output logic [8:0][17:0]           operand,
  output logic [8:0][11:0]           lane_coefficient,
  output logic [8:0][1:0]            output_number
);

  localparam logic [11:0] UNIT_COEFFICIENT = 12'd1024;

  logic [3:2] valid;
  logic [3:2] stream;
  logic [3:2] stage_clock;

  logic held_stream;                     // stream of the stage-2 registers
  logic select;
  logic [4:0][4:0][15:0] source;
  logic [1:0] centre_shape;
  logic [3:0] centre_border;
  logic [4:0][4:0][15:0] centred;
  logic kernel;
  logic kernel_5x5;

  logic [1:0] bank2;
  logic [8:0][13:0] bank_words;
  logic kernel2;
  logic matrix2;
  logic [8:0][11:0] coefficient_next;
  logic [8:0][1:0] number_next;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 2'b00;
      stream <= 2'b01;
    end else begin
      valid <= {valid[2], centre_valid[stream_in]};
      stream <= {stream[2], stream_in};
    end
  end

  isp_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (centre_valid[stream_in]),
    .test_enable (test_enable),
    .clk_gated   (stage_clock[2])
  );

  isp_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (test_enable),
    .clk_gated   (stage_clock[3])
  );

  // STREAM SELECT
  // The select follows the stream only with a valid centre and holds otherwise,
  // so the pre-adders see no change in the cycles in which stage 2 does not load.
  always_ff @(posedge stage_clock[2]) begin
    held_stream <= stream_in;
  end

  assign select = centre_valid[stream_in] ? stream_in : held_stream;
  assign source = window[select];
  assign centre_shape = shape[select];
  assign centre_border = border[select];
  assign kernel = mac_mode[select] == 2'd1;
  assign kernel_5x5 = kernel && centre_shape == 2'd2;

  // BORDER REFLECTION
  always_comb begin
    centred = source;
    for (int j = 0; j < 5; j++) begin
      if (centre_border[0]) begin
        centred[j][0] = source[j][4];
        centred[j][1] = source[j][3];
      end
      if (centre_border[1]) begin
        centred[j][0] = source[j][2];
      end
      if (centre_border[2]) begin
        centred[j][4] = source[j][2];
      end
      if (centre_border[3]) begin
        centred[j][3] = source[j][1];
        centred[j][4] = source[j][0];
      end
    end
  end

  // LANES
  // A 5x5 lane sums the mirrored samples of row 2 - a and of row 2 + a in
  // stage 2, and the two pairs in stage 3. Each register is as wide as the
  // largest sum that its lane can hold. Bypass runs the centre column
  // through lanes 0 to 2 with a unit coefficient, and the MAC forces their
  // shift to 10.
  assign bank_words = coefficient[held_stream][bank2];
  assign kernel2 = mac_mode[held_stream] == 2'd1;
  assign matrix2 = mac_mode[held_stream] == 2'd2;

  always_ff @(posedge stage_clock[2]) begin
    bank2 <= bank[select];
  end

  for (genvar i = 0; i < 9; i++) begin : lane
    localparam int ROW = i / 3;
    localparam int COLUMN = i % 3;
    localparam int PAIR_WIDTH = (COLUMN > 0) ? 17 : 16;
    localparam int OPERAND_WIDTH = PAIR_WIDTH + ((ROW > 0) ? 1 : 0);

    logic [PAIR_WIDTH-1:0] near_next;
    logic [PAIR_WIDTH-1:0] near_pair;       // stage 2, row 2 - a or the single sample
    logic [OPERAND_WIDTH-1:0] operand_next;
    logic [OPERAND_WIDTH-1:0] operand_lane;  // stage 3

    // STAGE 2 PAIR SUMS
    always_comb begin
      if (kernel_5x5 && COLUMN > 0) begin
        near_next = PAIR_WIDTH'(centred[2 - ROW][2 - COLUMN]) + PAIR_WIDTH'(centred[2 - ROW][2 + COLUMN]);
      end else if (kernel_5x5) begin
        near_next = PAIR_WIDTH'(centred[2 - ROW][2]);
      end else if (kernel) begin
        near_next = PAIR_WIDTH'(centred[1 + ROW][1 + COLUMN]);
      end else begin
        near_next = PAIR_WIDTH'(centred[COLUMN][2]);
      end
    end

    always_ff @(posedge stage_clock[2]) begin
      near_pair <= near_next;
    end

    // STAGE 3 OPERANDS AND COEFFICIENTS
    if (ROW > 0) begin : far
      logic [PAIR_WIDTH-1:0] far_next;
      logic [PAIR_WIDTH-1:0] far_pair;      // stage 2, row 2 + a

      always_comb begin
        if (kernel_5x5 && COLUMN > 0) begin
          far_next = PAIR_WIDTH'(centred[2 + ROW][2 - COLUMN]) + PAIR_WIDTH'(centred[2 + ROW][2 + COLUMN]);
        end else if (kernel_5x5) begin
          far_next = PAIR_WIDTH'(centred[2 + ROW][2]);
        end else begin
          far_next = '0;
        end
      end

      always_ff @(posedge stage_clock[2]) begin
        far_pair <= far_next;
      end

      assign operand_next = OPERAND_WIDTH'(near_pair) + OPERAND_WIDTH'(far_pair);
    end else begin : near_only
      assign operand_next = near_pair;
    end

    always_ff @(posedge stage_clock[3]) begin
      operand_lane <= operand_next;
    end

    assign operand[i] = 18'(operand_lane);

    always_comb begin
      if (kernel2 || matrix2) begin
        coefficient_next[i] = bank_words[i][11:0];
        number_next[i] = bank_words[i][13:12];
      end else if (i < 3) begin
        coefficient_next[i] = UNIT_COEFFICIENT;
        number_next[i] = 2'(i);
      end else begin
        coefficient_next[i] = 12'd0;
        number_next[i] = 2'd3;
      end
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    lane_coefficient <= coefficient_next;
    output_number <= number_next;
  end

  assign valid_out = valid[3];
  assign stream_out = stream[3];

endmodule

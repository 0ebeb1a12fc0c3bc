// Pending and active tile registers of one stream
module isp_tile_context (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  write,        // bus write to this stream
  input  logic                  apply,        // bus apply for this stream
  input  logic [7:0]            address,
  input  logic [15:0]           data,
  output logic [7:0]            mode,
  output logic [2:0][4:0]       shift,
  output logic [15:0]           alu_a,
  output logic [15:0]           alu_b,
  output logic [9:0]            format,
  output logic [3:0][8:0][13:0] coefficient,  // bank, lane
  output logic [32:0][15:0]     knot,
  output logic [12:0]           width,
  output logic [12:0]           height
);

  localparam logic [9:0] FORMAT_RESET = 10'h3E4;
  localparam logic [12:0] WIDTH_RESET = 13'd8;
  localparam logic [12:0] HEIGHT_RESET = 13'd4;

  logic [7:0] pending_mode;
  logic [2:0][4:0] pending_shift;
  logic [15:0] pending_alu_a;
  logic [15:0] pending_alu_b;
  logic [9:0] pending_format;
  logic [35:0][13:0] pending_coefficient;
  logic [32:0][15:0] pending_knot;
  logic [12:0] pending_width;
  logic [12:0] pending_height;

  logic [15:0] write_data;
  logic [9:0] format_data;
  logic [12:0] width_data;
  logic [12:0] height_data;
  logic width_in_range;
  logic height_in_range;
  logic mode_reserved;

  // WRITE DATA WITH RESET VALUES
  // Each word loads through its own clock gate, so the reset value is
  // forced on the shared write data while reset holds every gate open.
  assign write_data = reset_n ? data : 16'd0;
  assign format_data = reset_n ? data[9:0] : FORMAT_RESET;
  assign width_data = reset_n ? data[12:0] : WIDTH_RESET;
  assign height_data = reset_n ? data[12:0] : HEIGHT_RESET;

  // GEOMETRY RANGE
  assign width_in_range = data >= 16'd8 && data <= 16'd4096;
  assign height_in_range = data >= 16'd4 && data <= 16'd4096;

  // PENDING CONTROL WORDS
  logic mode_clock;
  logic alu_a_clock;
  logic alu_b_clock;
  logic format_clock;
  logic width_clock;
  logic height_clock;

  // A MODE write with a reserved window or MAC setting is refused (release 1.3):
  // the pending MODE keeps its value
  assign mode_reserved = data[1:0] == 2'd3 || data[3:2] == 2'd3;

  isp_clock_gate mode_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd0 && !mode_reserved) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (mode_clock)
  );

  always_ff @(posedge mode_clock) begin
    pending_mode <= write_data[7:0];
  end

  for (genvar o = 0; o < 3; o++) begin : shift_word
    logic word_clock;
    logic [4:0] value;

    isp_clock_gate gate (
      .clk         (clk),
      .enable      ((write && address == 8'(1 + o)) || !reset_n),
      .test_enable (test_enable),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= write_data[4:0];
    end

    assign pending_shift[o] = value;
  end

  isp_clock_gate alu_a_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd4) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (alu_a_clock)
  );

  always_ff @(posedge alu_a_clock) begin
    pending_alu_a <= write_data;
  end

  isp_clock_gate alu_b_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd5) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (alu_b_clock)
  );

  always_ff @(posedge alu_b_clock) begin
    pending_alu_b <= write_data;
  end

  isp_clock_gate format_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd6) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (format_clock)
  );

  always_ff @(posedge format_clock) begin
    pending_format <= format_data;
  end

  // PENDING COEFFICIENTS
  for (genvar w = 0; w < 36; w++) begin : coefficient_word
    logic word_clock;
    logic [13:0] value;

    isp_clock_gate gate (
      .clk         (clk),
      .enable      ((write && address == 8'(16 + w)) || !reset_n),
      .test_enable (test_enable),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= write_data[13:0];
    end

    assign pending_coefficient[w] = value;
  end

  // PENDING KNOTS
  for (genvar k = 0; k < 33; k++) begin : knot_word
    logic word_clock;
    logic [15:0] value;

    isp_clock_gate gate (
      .clk         (clk),
      .enable      ((write && address == 8'(64 + k)) || !reset_n),
      .test_enable (test_enable),
      .clk_gated   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= write_data;
    end

    assign pending_knot[k] = value;
  end

  // PENDING GEOMETRY
  // A width or height out of range is refused and the old value stays.
  isp_clock_gate width_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd128 && width_in_range) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (width_clock)
  );

  always_ff @(posedge width_clock) begin
    pending_width <= width_data;
  end

  isp_clock_gate height_gate (
    .clk         (clk),
    .enable      ((write && address == 8'd129 && height_in_range) || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (height_clock)
  );

  always_ff @(posedge height_clock) begin
    pending_height <= height_data;
  end

  // ACTIVE SET
  // The active set takes its reset values from the pending set, which
  // holds them from the first reset edge on, so reset must last two
  // cycles. The top holds reset for at least 16.
  // The active set holds the complement of the pending set. The kit's
  // flip-flops have an inverted output only, so this copy then needs no
  // inverter on each of its 1,123 bits.
  logic active_clock;
  logic [7:0] active_mode_n;
  logic [2:0][4:0] active_shift_n;
  logic [15:0] active_alu_a_n;
  logic [15:0] active_alu_b_n;
  logic [9:0] active_format_n;
  logic [35:0][13:0] active_coefficient_n;
  logic [32:0][15:0] active_knot_n;
  logic [12:0] active_width_n;
  logic [12:0] active_height_n;

  isp_clock_gate active_gate (
    .clk         (clk),
    .enable      (apply || !reset_n),
    .test_enable (test_enable),
    .clk_gated   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_mode_n <= ~pending_mode;
    active_shift_n <= ~pending_shift;
    active_alu_a_n <= ~pending_alu_a;
    active_alu_b_n <= ~pending_alu_b;
    active_format_n <= ~pending_format;
    active_coefficient_n <= ~pending_coefficient;
    active_knot_n <= ~pending_knot;
    active_width_n <= ~pending_width;
    active_height_n <= ~pending_height;
  end

  assign mode = ~active_mode_n;
  assign shift = ~active_shift_n;
  assign alu_a = ~active_alu_a_n;
  assign alu_b = ~active_alu_b_n;
  assign format = ~active_format_n;
  assign coefficient = ~active_coefficient_n;
  assign knot = ~active_knot_n;
  assign width = ~active_width_n;
  assign height = ~active_height_n;

endmodule

// Stage-element tile with window, MAC, ALU, lookup and output format
module isp_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] link_in_data,
  input  logic        link_in_valid,
  input  logic        link_in_tag,
  output logic [79:0] link_out_data,
  output logic        link_out_valid,
  output logic        link_out_tag,
  input  logic        cfg_valid,
  input  logic        cfg_apply,
  input  logic        cfg_stream,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic reset_n;

  logic [79:0] input_data;
  logic input_valid;
  logic input_tag;
  logic input_stream;             // stream held by the input register

  logic bus_valid;
  logic bus_apply;
  logic bus_stream;
  logic [7:0] bus_address;
  logic [15:0] bus_data;

  logic [1:0][7:0] mode;
  logic [1:0][2:0][4:0] shift;
  logic [1:0][15:0] alu_a;
  logic [1:0][15:0] alu_b;
  logic [1:0][9:0] format;
  logic [1:0][3:0][8:0][13:0] coefficient;
  logic [1:0][32:0][15:0] knot;
  logic [1:0][12:0] width;
  logic [1:0][12:0] height;
  logic [1:0][1:0] mac_mode;

  logic [1:0][4:0][4:0][15:0] window;
  logic [1:0] centre_valid;
  logic [1:0][1:0] shape;
  logic [1:0][3:0] border;
  logic [1:0][1:0] bank;

  logic stage1_stream;
  logic stage3_valid;
  logic stage3_stream;
  logic [8:0][17:0] operand;
  logic [8:0][11:0] lane_coefficient;
  logic [8:0][1:0] output_number;
  logic stage8_valid;
  logic stage8_stream;
  logic stage8_sample_stream;
  logic [2:0][15:0] mac_sample;
  logic stage9_valid;
  logic stage9_stream;
  logic stage9_sample_stream;
  logic [2:0][15:0] alu_sample;
  logic stage14_valid;
  logic stage14_stream;
  logic [2:0][15:0] lookup_sample;
  logic stage15_valid;
  logic stage15_stream;
  logic [4:0][15:0] output_next;
  logic output_clock;

  // RESET
  // The pin is registered once, and every register of the tile uses this copy.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTER
  // The input register holds stream 0 in even cycles, counted from the
  // first cycle after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_stream <= 1'b1;
    end else begin
      input_valid <= link_in_valid;
      input_stream <= ~input_stream;
    end
  end

  // The data register loads only with a valid pixel. A window shift of the tile's
  // own takes in the held sample, which the border reflection never reads.
  logic input_clock;

  isp_clock_gate input_gate (
    .clk         (clk),
    .enable      (link_in_valid),
    .test_enable (scan_en),
    .clk_gated   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= link_in_data;
  end

  always_ff @(posedge clk) begin
    input_tag <= link_in_tag;
  end

  // A valid pixel must arrive in its own stream's slot. Registers start at random
  // in simulation, and the seven registers of the reset pipeline can start low
  // without a reset of the units that feed the link. The check therefore waits for
  // eight cycles of reset in a row, which only the stretched reset gives. A scan
  // shift loads every register, so the check stops with scan_en and waits for the
  // reset after it. The qualifier feeds only the assertion, and synthesis drops it.
  logic [3:0] reset_cycles = 4'd0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n || scan_en) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      checking <= 1'b1;
    end
  end

  input_slot : assert property (@(posedge clk) disable iff (!reset_n || !checking) input_valid |-> input_tag == input_stream);

  // CONFIGURATION BUS REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      bus_apply <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
      bus_apply <= cfg_apply;
    end
  end

  logic bus_clock;

  isp_clock_gate bus_gate (
    .clk         (clk),
    .enable      (cfg_valid || cfg_apply),
    .test_enable (scan_en),
    .clk_gated   (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus_stream <= cfg_stream;
    bus_address <= cfg_addr;
    bus_data <= cfg_data;
  end

  // CONTEXTS AND WINDOWS
  for (genvar s = 0; s < 2; s++) begin : stream_unit
    isp_tile_context registers (
      .clk         (clk),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .write       (bus_valid && bus_stream == 1'(s)),
      .apply       (bus_apply && bus_stream == 1'(s)),
      .address     (bus_address),
      .data        (bus_data),
      .mode        (mode[s]),
      .shift       (shift[s]),
      .alu_a       (alu_a[s]),
      .alu_b       (alu_b[s]),
      .format      (format[s]),
      .coefficient (coefficient[s]),
      .knot        (knot[s]),
      .width       (width[s]),
      .height      (height[s])
    );

    isp_tile_window window_array (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_enable  (scan_en),
      .slot         (input_stream == 1'(s)),
      .apply        (bus_apply && bus_stream == 1'(s)),
      .pixel_valid  (input_valid),
      .pixel        (input_data),
      .window_mode  (mode[s][1:0]),
      .width        (width[s]),
      .height       (height[s]),
      .window       (window[s]),
      .centre_valid (centre_valid[s]),
      .shape        (shape[s]),
      .border       (border[s]),
      .bank         (bank[s])
    );

    assign mac_mode[s] = mode[s][3:2];
  end

  // STAGE 1 STREAM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_stream <= 1'b0;
    end else begin
      stage1_stream <= input_stream;
    end
  end

  // DATAPATH
  isp_tile_preadd preadd (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (scan_en),
    .stream_in        (stage1_stream),
    .window           (window),
    .centre_valid     (centre_valid),
    .shape            (shape),
    .border           (border),
    .bank             (bank),
    .mac_mode         (mac_mode),
    .coefficient      (coefficient),
    .valid_out        (stage3_valid),
    .stream_out       (stage3_stream),
    .operand          (operand),
    .lane_coefficient (lane_coefficient),
    .output_number    (output_number)
  );

  isp_tile_mac mac (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .valid_in      (stage3_valid),
    .stream_in     (stage3_stream),
    .operand       (operand),
    .coefficient   (lane_coefficient),
    .output_number (output_number),
    .mac_mode      (mac_mode),
    .shift         (shift),
    .valid_out     (stage8_valid),
    .stream_out    (stage8_stream),
    .sample_stream (stage8_sample_stream),
    .sample        (mac_sample)
  );

  isp_tile_alu alu (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .valid_in    (stage8_valid),
    .stream_in   (stage8_stream),
    .sample_stream_in  (stage8_sample_stream),
    .sample_in   (mac_sample),
    .mode        (mode),
    .alu_a       (alu_a),
    .alu_b       (alu_b),
    .valid_out   (stage9_valid),
    .stream_out  (stage9_stream),
    .sample_stream_out (stage9_sample_stream),
    .sample_out  (alu_sample)
  );

  isp_tile_lookup lookup (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .valid_in    (stage9_valid),
    .stream_in   (stage9_stream),
    .sample_stream_in  (stage9_sample_stream),
    .sample_in   (alu_sample),
    .mode        (mode),
    .knot        (knot),
    .valid_out   (stage14_valid),
    .stream_out  (stage14_stream),
    .sample_out  (lookup_sample)
  );

  isp_tile_format output_format (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .valid_in    (stage14_valid),
    .stream_in   (stage14_stream),
    .sample_in   (lookup_sample),
    .format      (format),
    .valid_out   (stage15_valid),
    .stream_out  (stage15_stream),
    .data        (output_next)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_out_valid <= 1'b0;
      link_out_tag <= 1'b1;
    end else begin
      link_out_valid <= stage15_valid;
      link_out_tag <= stage15_stream;
    end
  end

  isp_clock_gate output_gate (
    .clk         (clk),
    .enable      (stage15_valid || !reset_n),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!reset_n) begin
      link_out_data <= 80'd0;
    end else begin
      link_out_data <= output_next;
    end
  end

  // SCAN
  // The layout stitches the chains and drives these outputs.
  assign scan_out = 4'b0000;

endmodule

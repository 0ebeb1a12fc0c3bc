// Configuration packet decoder of both streams and the broadcast bus pipeline.
module isp_cfg_decoder #(
  parameter int NUM_TILES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // From the input stages
  input  logic [1:0]           config_valid,
  input  logic [1:0][15:0]     config_data,
  input  logic [1:0]           config_last,
  input  logic [1:0]           apply_request,

  output logic [1:0]           range_error,

  // Broadcast bus, third stage
  output logic [NUM_TILES-1:0]       bus_tile_write,
  output logic [NUM_TILES-1:0]       bus_tile_apply,
  output logic [NUM_TILES-1:0]       bus_tile_stream,
  output logic [NUM_TILES-1:0][7:0]  bus_tile_addr,
  output logic [NUM_TILES-1:0][15:0] bus_tile_data,
  output logic [1:0]           bus_channel_write,
  output logic                 bus_crossbar_write,
  output logic                 bus_geometry_write,
  output logic                 bus_apply,
  output logic                 bus_stream,
  output logic [7:0]           bus_addr,
  output logic [15:0]          bus_data,
  output logic                 bus_refused
);

  localparam int STAGES = 4;  // decoder output register and three bus stages
  localparam int STROBES = NUM_TILES + 4;
  localparam logic [7:0] CHANNEL_UNIT = 8'd16;
  localparam logic [7:0] CROSSBAR_UNIT = 8'd32;
  localparam logic [7:0] GEOMETRY_UNIT = 8'd48;

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // INPUT SELECTION
  // Each input stage sends in its own stream's cycles, so at most one of them
  // is valid in a cycle.
  logic        stream;
  logic        beat;
  logic [15:0] word;
  logic        last;
  logic        apply;

  assign stream = config_valid[1] | apply_request[1];
  assign beat = config_valid[stream];
  assign word = config_data[stream];
  assign last = config_last[stream];
  assign apply = apply_request[stream];

  always_ff @(posedge clk) begin
    if (!reset) begin
      one_stream_a_cycle : assert (!((config_valid[0] | apply_request[0]) & (config_valid[1] | apply_request[1])));
    end
  end

  // PACKET STATE
  logic [1:0]      expect_header;
  logic [1:0][7:0] unit;
  logic [1:0][8:0] register_pointer;  // bit 8 marks words past register 255
  logic [1:0]      refused;
  logic            header;
  logic            data_word;

  // Words that run past register 255 are ignored.
  assign header = beat & expect_header[stream];
  assign data_word = beat & !expect_header[stream] & !register_pointer[stream][8];

  for (genvar s = 0; s < 2; s++) begin : g_packet
    logic       clk_unit;
    logic       clk_pointer;
    logic [7:0] unit_q;
    logic [8:0] pointer_q;

    isp_clock_gate u_unit_gate (
      .clk         (clk),
      .enable      (header & (stream == s)),
      .test_enable (scan_en),
      .clk_gated   (clk_unit)
    );

    isp_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (beat & (stream == s)),
      .test_enable (scan_en),
      .clk_gated   (clk_pointer)
    );

    always_ff @(posedge clk_unit) begin
      unit_q <= word[15:8];
    end

    always_ff @(posedge clk_pointer) begin
      if (expect_header[s]) begin
        pointer_q <= {1'b0, word[7:0]};
      end else if (!pointer_q[8]) begin
        pointer_q <= pointer_q + 9'd1;
      end
    end

    assign unit[s] = unit_q;
    assign register_pointer[s] = pointer_q;
  end

  // DECODE
  logic [7:0]         target_unit;
  logic [7:0]         target_register;
  logic               tile_unit;
  logic               tile_register;
  logic               geometry_unit;
  logic               width_outside;
  logic               height_outside;
  logic               geometry_refused;
  logic               geometry_write;
  logic [STROBES-1:0] strobe;
  logic [7:0]         command_addr;

  assign target_unit = unit[stream];
  assign target_register = register_pointer[stream][7:0];
  assign tile_unit = (target_unit < 8'(NUM_TILES));
  assign tile_register = !target_register[7];
  assign geometry_unit = (target_unit == GEOMETRY_UNIT) & (target_register < 8'd3);

  // An odd WIDTH or HEIGHT is refused as one out of range is (release 1.3): the
  // output compressor codes 2 x 2 blocks
  assign width_outside = (target_register == 8'd0) & ((word < 16'd8) | (word > 16'd4096) | word[0]);
  assign height_outside = (target_register == 8'd1) & ((word < 16'd4) | (word > 16'd4096) | word[0]);
  assign geometry_refused = data_word & geometry_unit & (width_outside | height_outside);
  assign geometry_write = data_word & geometry_unit & !(width_outside | height_outside);

  // Geometry reaches every tile as register 128 + n, so a tile packet's own
  // writes stop below 128 and never alias it.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile_strobe
    assign strobe[t] = (data_word & tile_unit & tile_register & (target_unit[3:0] == t)) | geometry_write;
  end

  assign strobe[NUM_TILES] = data_word & (target_unit == CHANNEL_UNIT);
  assign strobe[NUM_TILES + 1] = data_word & (target_unit == CHANNEL_UNIT + 8'd1);
  assign strobe[NUM_TILES + 2] = data_word & (target_unit == CROSSBAR_UNIT);
  assign strobe[NUM_TILES + 3] = geometry_write;

  assign command_addr = geometry_unit ? {1'b1, target_register[6:0]} : target_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 2'b11;
      refused <= 2'b00;
      range_error <= 2'b00;
    end else begin
      if (beat) begin
        expect_header[stream] <= last;
      end
      if (geometry_refused) begin
        refused[stream] <= 1'b1;
      end else if (apply) begin
        refused[stream] <= 1'b0;
      end
      range_error <= {geometry_refused & stream, geometry_refused & !stream};
    end
  end

  // BUS PIPELINE
  // Stage 0 is the decoder output register. Writes and applies share one
  // pipeline, so an apply never passes a write issued before it.
  logic [STAGES-2:0][STROBES-1:0] stage_strobe;
  logic [3:0]                     stage_unit_strobe;  // last stage, spine units only
  logic [STAGES-1:0]              stage_apply;
  logic [STAGES-1:0]              stage_stream;
  logic [STAGES-1:0][7:0]         stage_addr;
  logic [STAGES-1:0][15:0]        stage_data;
  logic [STAGES-1:0]              stage_refused;

  for (genvar n = 0; n < STAGES; n++) begin : g_stage
    logic [STROBES-1:0] strobe_in;
    logic               apply_in;
    logic               stream_in;
    logic [7:0]         addr_in;
    logic [15:0]        data_in;
    logic               refused_in;
    logic               payload;
    logic               clk_payload;

    // The first stage loads on any input, which is simpler than the decoded
    // strobes and early enough for the clock gate.
    if (n == 0) begin : g_first
      assign payload = beat | apply;
      assign strobe_in = strobe;
      assign apply_in = apply;
      assign stream_in = stream;
      assign addr_in = command_addr;
      assign data_in = word;
      assign refused_in = refused[stream];
    end else begin : g_next
      assign payload = (|stage_strobe[n - 1]) | stage_apply[n - 1];
      assign strobe_in = stage_strobe[n - 1];
      assign apply_in = stage_apply[n - 1];
      assign stream_in = stage_stream[n - 1];
      assign addr_in = stage_addr[n - 1];
      assign data_in = stage_data[n - 1];
      assign refused_in = stage_refused[n - 1];
    end

    isp_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (payload),
      .test_enable (scan_en),
      .clk_gated   (clk_payload)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_apply[n] <= 1'b0;
      end else begin
        stage_apply[n] <= apply_in;
      end
    end

    if (n < STAGES - 1) begin : g_strobe
      always_ff @(posedge clk) begin
        if (reset) begin
          stage_strobe[n] <= '0;
        end else begin
          stage_strobe[n] <= strobe_in;
        end
      end
    end else begin : g_unit_strobe
      always_ff @(posedge clk) begin
        if (reset) begin
          stage_unit_strobe <= '0;
        end else begin
          stage_unit_strobe <= strobe_in[STROBES-1:NUM_TILES];
        end
      end
    end

    always_ff @(posedge clk_payload) begin
      stage_stream[n] <= stream_in;
      stage_addr[n] <= addr_in;
      stage_data[n] <= data_in;
      stage_refused[n] <= refused_in;
    end
  end

  // TILE COLUMN STAGES
  // The last stage toward the tiles is kept once for each tile column, so that it
  // can be placed on the spine between the column's two tiles. As one register it
  // reached the far tiles through about 19 repeaters and missed setup at SS.
  localparam int COLUMNS = NUM_TILES / 2;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_stage_column
    logic       payload;
    logic       clk_payload;
    logic [1:0] write;       // north tile k, south tile k + COLUMNS
    logic       apply_q;
    logic       stream_q;
    logic [7:0] addr_q;
    logic [15:0] data_q;

    assign payload = stage_strobe[STAGES - 2][k] | stage_strobe[STAGES - 2][k + COLUMNS]
                   | stage_apply[STAGES - 2];

    isp_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (payload),
      .test_enable (scan_en),
      .clk_gated   (clk_payload)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        write <= 2'b00;
        apply_q <= 1'b0;
      end else begin
        write <= {stage_strobe[STAGES - 2][k + COLUMNS], stage_strobe[STAGES - 2][k]};
        apply_q <= stage_apply[STAGES - 2];
      end
    end

    always_ff @(posedge clk_payload) begin
      stream_q <= stage_stream[STAGES - 2];
      addr_q <= stage_addr[STAGES - 2];
      data_q <= stage_data[STAGES - 2];
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
      assign bus_tile_write[k + r * COLUMNS] = write[r];
      assign bus_tile_apply[k + r * COLUMNS] = apply_q;
      assign bus_tile_stream[k + r * COLUMNS] = stream_q;
      assign bus_tile_addr[k + r * COLUMNS] = addr_q;
      assign bus_tile_data[k + r * COLUMNS] = data_q;
    end
  end

  assign bus_channel_write = stage_unit_strobe[1:0];
  assign bus_crossbar_write = stage_unit_strobe[2];
  assign bus_geometry_write = stage_unit_strobe[3];
  assign bus_apply = stage_apply[STAGES - 1];
  assign bus_stream = stage_stream[STAGES - 1];
  assign bus_addr = stage_addr[STAGES - 1];
  assign bus_data = stage_data[STAGES - 1];
  assign bus_refused = stage_refused[STAGES - 1];

endmodule

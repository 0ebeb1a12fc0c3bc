// Lyskamm-ISP top level with the tiles around the crossbar, line buffers and stream interfaces.
module isp_top #(
  parameter int NUM_TILES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  // Input streams
  input  logic [15:0] s_axis0_tdata,
  input  logic        s_axis0_tvalid,
  input  logic        s_axis0_tlast,
  input  logic [1:0]  s_axis0_tuser,
  output logic        s_axis0_tready,
  input  logic [15:0] s_axis1_tdata,
  input  logic        s_axis1_tvalid,
  input  logic        s_axis1_tlast,
  input  logic [1:0]  s_axis1_tuser,
  output logic        s_axis1_tready,

  // Output streams
  output logic [47:0] m_axis0_tdata,
  output logic        m_axis0_tvalid,
  output logic        m_axis0_tlast,
  output logic        m_axis0_tuser,
  input  logic        m_axis0_tready,
  output logic [47:0] m_axis1_tdata,
  output logic        m_axis1_tvalid,
  output logic        m_axis1_tlast,
  output logic        m_axis1_tuser,
  input  logic        m_axis1_tready,

  // Errors
  output logic [1:0]  err_format,
  output logic [1:0]  err_overflow,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PORTS = NUM_TILES + 4;
  localparam int CHANNEL_PORT = NUM_TILES;
  localparam int STREAM_PORT = NUM_TILES + 2;

  // Reset outputs after the tiles
  localparam int RESET_INPUT = NUM_TILES;
  localparam int RESET_CHANNEL = NUM_TILES + 2;
  localparam int RESET_OUTPUT = NUM_TILES + 4;
  localparam int RESET_CROSSBAR = NUM_TILES + 6;
  localparam int RESET_DECODER = NUM_TILES + 7;
  localparam int RESET_ERRORS = NUM_TILES + 8;
  localparam int RESETS = NUM_TILES + 9;

  // The layout stitches the scan chains.
  assign scan_out = 16'd0;

  // RESET
  logic [RESETS-1:0] unit_rst_n;

  isp_reset_ctrl #(
    .OUTPUTS (RESETS)
  ) u_reset_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_rst_n (unit_rst_n)
  );

  // CONFIGURATION BUS
  logic [1:0]           config_valid;
  logic [1:0][15:0]     config_data;
  logic [1:0]           config_last;
  logic [1:0]           apply_request;
  logic [1:0]           range_error;
  logic [NUM_TILES-1:0] bus_tile_write;
  logic [NUM_TILES-1:0] bus_tile_apply;
  logic [NUM_TILES-1:0] bus_tile_stream;
  logic [NUM_TILES-1:0][7:0]  bus_tile_addr;
  logic [NUM_TILES-1:0][15:0] bus_tile_data;
  logic [1:0]           bus_channel_write;
  logic                 bus_crossbar_write;
  logic                 bus_geometry_write;
  logic                 bus_apply;
  logic                 bus_stream;
  logic [7:0]           bus_addr;
  logic [15:0]          bus_data;
  logic                 bus_refused;

  isp_cfg_decoder #(
    .NUM_TILES (NUM_TILES)
  ) u_cfg_decoder (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_DECODER]),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .config_data        (config_data),
    .config_last        (config_last),
    .apply_request      (apply_request),
    .range_error        (range_error),
    .bus_tile_write     (bus_tile_write),
    .bus_tile_apply     (bus_tile_apply),
    .bus_tile_stream    (bus_tile_stream),
    .bus_tile_addr      (bus_tile_addr),
    .bus_tile_data      (bus_tile_data),
    .bus_channel_write  (bus_channel_write),
    .bus_crossbar_write (bus_crossbar_write),
    .bus_geometry_write (bus_geometry_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .bus_refused        (bus_refused)
  );

  // LINKS
  logic [PORTS-1:0][79:0] source_data;
  logic [PORTS-1:0]       source_valid;
  logic [PORTS-1:0]       source_tag;
  logic [PORTS-1:0][79:0] destination_data;
  logic [PORTS-1:0]       destination_valid;
  logic [PORTS-1:0]       destination_tag;

  isp_crossbar #(
    .NUM_TILES (NUM_TILES)
  ) u_crossbar (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_CROSSBAR]),
    .scan_en            (scan_en),
    .bus_crossbar_write (bus_crossbar_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .source_data        (source_data),
    .source_valid       (source_valid),
    .source_tag         (source_tag),
    .destination_data   (destination_data),
    .destination_valid  (destination_valid),
    .destination_tag    (destination_tag)
  );

  // INPUT STAGES
  logic [1:0] input_format_error;

  isp_input_stage #(
    .STREAM (1'b0)
  ) u_input_stage0 (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_INPUT]),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis0_tdata),
    .s_axis_tvalid      (s_axis0_tvalid),
    .s_axis_tlast       (s_axis0_tlast),
    .s_axis_tuser       (s_axis0_tuser),
    .s_axis_tready      (s_axis0_tready),
    .bus_geometry_write (bus_geometry_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .config_valid       (config_valid[0]),
    .config_data        (config_data[0]),
    .config_last        (config_last[0]),
    .apply_request      (apply_request[0]),
    .link_data          (source_data[STREAM_PORT]),
    .link_valid         (source_valid[STREAM_PORT]),
    .link_tag           (source_tag[STREAM_PORT]),
    .format_error       (input_format_error[0])
  );

  isp_input_stage #(
    .STREAM (1'b1)
  ) u_input_stage1 (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_INPUT + 1]),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis1_tdata),
    .s_axis_tvalid      (s_axis1_tvalid),
    .s_axis_tlast       (s_axis1_tlast),
    .s_axis_tuser       (s_axis1_tuser),
    .s_axis_tready      (s_axis1_tready),
    .bus_geometry_write (bus_geometry_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .config_valid       (config_valid[1]),
    .config_data        (config_data[1]),
    .config_last        (config_last[1]),
    .apply_request      (apply_request[1]),
    .link_data          (source_data[STREAM_PORT + 1]),
    .link_valid         (source_valid[STREAM_PORT + 1]),
    .link_tag           (source_tag[STREAM_PORT + 1]),
    .format_error       (input_format_error[1])
  );

  // LINE-BUFFER CHANNELS
  logic [1:0][1:0] channel_refused;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    isp_linebuf u_linebuf (
      .clk                (clk),
      .rst_n              (unit_rst_n[RESET_CHANNEL + c]),
      .scan_en            (scan_en),
      .bus_channel_write  (bus_channel_write[c]),
      .bus_geometry_write (bus_geometry_write),
      .bus_apply          (bus_apply),
      .bus_stream         (bus_stream),
      .bus_addr           (bus_addr),
      .bus_data           (bus_data),
      .link_in_data       (destination_data[CHANNEL_PORT + c][15:0]),
      .link_in_valid      (destination_valid[CHANNEL_PORT + c]),
      .link_in_tag        (destination_tag[CHANNEL_PORT + c]),
      .link_out_data      (source_data[CHANNEL_PORT + c]),
      .link_out_valid     (source_valid[CHANNEL_PORT + c]),
      .link_out_tag       (source_tag[CHANNEL_PORT + c]),
      .refused            (channel_refused[c])
    );
  end

  // TILES
  for (genvar n = 0; n < NUM_TILES; n++) begin : g_tile
    logic [3:0] tile_scan_out;  // stitched by the layout

    isp_tile u_tile (
      .clk            (clk),
      .rst_n          (unit_rst_n[n]),
      .link_in_data   (destination_data[n]),
      .link_in_valid  (destination_valid[n]),
      .link_in_tag    (destination_tag[n]),
      .link_out_data  (source_data[n]),
      .link_out_valid (source_valid[n]),
      .link_out_tag   (source_tag[n]),
      .cfg_valid      (bus_tile_write[n]),
      .cfg_apply      (bus_tile_apply[n]),
      .cfg_stream     (bus_tile_stream[n]),
      .cfg_addr       (bus_tile_addr[n]),
      .cfg_data       (bus_tile_data[n]),
      .scan_en        (scan_en),
      .scan_in        (4'd0),
      .scan_out       (tile_scan_out)
    );
  end

  // OUTPUT STAGES
  logic [1:0] overflow_error;

  isp_output_stage #(
    .STREAM (1'b0)
  ) u_output_stage0 (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_OUTPUT]),
    .scan_en            (scan_en),
    .link_data          (destination_data[STREAM_PORT][47:0]),
    .link_valid         (destination_valid[STREAM_PORT]),
    .link_tag           (destination_tag[STREAM_PORT]),
    .bus_geometry_write (bus_geometry_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .m_axis_tdata       (m_axis0_tdata),
    .m_axis_tvalid      (m_axis0_tvalid),
    .m_axis_tlast       (m_axis0_tlast),
    .m_axis_tuser       (m_axis0_tuser),
    .m_axis_tready      (m_axis0_tready),
    .overflow_error     (overflow_error[0])
  );

  isp_output_stage #(
    .STREAM (1'b1)
  ) u_output_stage1 (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_OUTPUT + 1]),
    .scan_en            (scan_en),
    .link_data          (destination_data[STREAM_PORT + 1][47:0]),
    .link_valid         (destination_valid[STREAM_PORT + 1]),
    .link_tag           (destination_tag[STREAM_PORT + 1]),
    .bus_geometry_write (bus_geometry_write),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_addr           (bus_addr),
    .bus_data           (bus_data),
    .m_axis_tdata       (m_axis1_tdata),
    .m_axis_tvalid      (m_axis1_tvalid),
    .m_axis_tlast       (m_axis1_tlast),
    .m_axis_tuser       (m_axis1_tuser),
    .m_axis_tready      (m_axis1_tready),
    .overflow_error     (overflow_error[1])
  );

  // ERRORS
  isp_error_registers u_error_registers (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_ERRORS]),
    .scan_en            (scan_en),
    .bus_apply          (bus_apply),
    .bus_stream         (bus_stream),
    .bus_refused        (bus_refused),
    .input_format_error (input_format_error),
    .range_error        (range_error),
    .channel0_refused   (channel_refused[0]),
    .channel1_refused   (channel_refused[1]),
    .overflow_error     (overflow_error),
    .err_format         (err_format),
    .err_overflow       (err_overflow)
  );

endmodule

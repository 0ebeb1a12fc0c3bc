// Line-buffer channel keeping four rows in eight SRAMs and returning a five-row column.
module isp_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration bus, third stage
  input  logic        bus_channel_write,
  input  logic        bus_geometry_write,
  input  logic        bus_apply,
  input  logic        bus_stream,
  input  logic [7:0]  bus_addr,
  input  logic [15:0] bus_data,

  // Link from the crossbar, sample 0
  input  logic [15:0] link_in_data,
  input  logic        link_in_valid,
  input  logic        link_in_tag,

  // Link to the crossbar
  output logic [79:0] link_out_data,
  output logic        link_out_valid,
  output logic        link_out_tag,

  output logic [1:0]  refused
);

  localparam int SLOTS = 4;
  localparam int BANKS = 2;
  localparam int LANES = 8;
  localparam int DELAY = 7;  // pipeline stages between input and output registers

  // RESET AND SLOT
  logic reset;
  logic phase;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  // CONFIGURATION
  logic [1:0]  cfg_write;
  logic        cfg_apply;
  logic        cfg_stream;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [1:0][12:0] stream_width;
  logic [1:0][12:0] stream_height;

  isp_cfg_receiver #(
    .WRITES (2)
  ) u_cfg_receiver (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bus_write   ({bus_geometry_write, bus_channel_write}),
    .bus_apply   (bus_apply),
    .bus_stream  (bus_stream),
    .bus_addr    (bus_addr),
    .bus_data    (bus_data),
    .write       (cfg_write),
    .apply       (cfg_apply),
    .stream      (cfg_stream),
    .addr        (cfg_addr),
    .data        (cfg_data)
  );

  for (genvar s = 0; s < 2; s++) begin : g_geometry
    isp_geometry #(
      .STREAM (s)
    ) u_geometry (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .write   (cfg_write[1]),
      .apply   (cfg_apply),
      .stream  (cfg_stream),
      .addr    (cfg_addr),
      .data    (cfg_data),
      .width   (stream_width[s]),
      .height  (stream_height[s])
    );
  end

  // OWNERSHIP
  logic [1:0] bind_pending;
  logic       owned;
  logic       owner;
  logic       owned_next;
  logic       owner_next;
  logic       refuse;
  logic       restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      bind_pending <= 2'b00;
    end else if (cfg_write[0] && (cfg_addr == 8'd0)) begin
      bind_pending[cfg_stream] <= cfg_data[0];
    end
  end

  // BIND takes effect at the apply of its stream, in bus order.
  always_comb begin
    owned_next = owned;
    owner_next = owner;
    refuse = 1'b0;
    if (cfg_apply) begin
      if (bind_pending[cfg_stream]) begin
        if (!owned) begin
          owned_next = 1'b1;
          owner_next = cfg_stream;
        end else if (owner != cfg_stream) begin
          refuse = 1'b1;
        end
      end else if (owned && (owner == cfg_stream)) begin
        owned_next = 1'b0;
      end
    end
  end

  assign restart = cfg_apply & owned_next & (owner_next == cfg_stream);

  always_ff @(posedge clk) begin
    if (reset) begin
      owned <= 1'b0;
      owner <= 1'b0;
      refused <= 2'b00;
    end else begin
      owned <= owned_next;
      owner <= owner_next;
      refused <= {refuse & cfg_stream, refuse & !cfg_stream};
    end
  end

  // INPUT REGISTER
  logic [15:0] in_sample;
  logic        in_valid;
  logic        in_tag;
  logic        clk_in_sample;

  isp_clock_gate u_in_sample_gate (
    .clk         (clk),
    .enable      (link_in_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_in_sample)
  );

  always_ff @(posedge clk_in_sample) begin
    in_sample <= link_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_in_valid;
    end
    in_tag <= link_in_tag;
  end

  // Registers start at random in simulation, and the registers of the reset
  // pipeline can start in reset without a reset of the units that feed the link.
  // The slot check therefore waits for eight cycles of reset in a row, which only
  // the stretched reset gives. A scan shift loads every register, so the check
  // stops with scan_en and waits for the reset after it. The qualifier feeds only
  // the assertion, and synthesis drops it.
  logic [3:0] reset_cycles = 4'd0;
  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset || scan_en) begin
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

  always_ff @(posedge clk) begin
    if (checking && !reset && in_valid) begin
      tag_in_slot : assert (in_tag == phase);
    end
  end

  // POSITION
  logic [12:0] width;
  logic [12:0] height;
  logic        owner_slot;
  logic        flushing;
  logic        pixel;
  logic [11:0] column;
  logic [12:0] row;
  logic        last_column;
  logic        last_row;
  logic        flush_end;
  logic        row_two;
  logic        row_three;
  logic        row_output;

  assign width = stream_width[owner];
  assign height = stream_height[owner];
  assign owner_slot = owned & (phase == owner);

  // After the last pixel of a frame the channel makes the two flush rows
  // itself, in its stream's next slots. Arriving pixels are ignored then.
  assign pixel = owner_slot & (flushing | in_valid);

  // The flags lag the counters by one cycle. The counters move only in the
  // owner's slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_column <= 1'b0;
      last_row <= 1'b0;
      flush_end <= 1'b0;
      row_two <= 1'b0;
      row_three <= 1'b0;
      row_output <= 1'b0;
    end else begin
      last_column <= ({1'b0, column} == width - 13'd1);
      last_row <= (row == height - 13'd1);
      flush_end <= (row == height + 13'd1);
      row_two <= (row == 13'd2);
      row_three <= (row == 13'd3);
      row_output <= (row >= 13'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      column <= 12'd0;
      row <= 13'd0;
      flushing <= 1'b0;
    end else if (pixel) begin
      if (last_column) begin
        column <= 12'd0;
        if (flushing && flush_end) begin
          row <= 13'd0;
          flushing <= 1'b0;
        end else begin
          row <= row + 13'd1;
          if (last_row) begin
            flushing <= 1'b1;
          end
        end
      end else begin
        column <= column + 12'd1;
      end
    end
  end

  // PIXEL PIPELINE
  typedef struct packed {
    logic        output_row;    // row 2 or later, or a flush row
    logic        store;         // a row of the frame, written to the SRAMs
    logic        read;          // first column of a block
    logic        write;         // last column of a block or of the line
    logic [8:0]  block;
    logic [2:0]  lane;
    logic [1:0]  row_slot;
    logic [4:0]  from_input;    // column sample j is the arriving sample
    logic [4:0][1:0] from_slot; // else the row slot that holds it
    logic [15:0] sample;
  } pixel_info_t;

  pixel_info_t [DELAY:0] info;
  logic [DELAY:0]        info_valid;
  logic [4:0][2:0]       row_back;    // column sample j is row y minus this, 0 for row y

  // Rows outside the frame are reflected about the edge row. Row -1 is row
  // 1, row -2 is row 2, row H is row H-2 and row H+1 is row H-3.
  always_comb begin
    if (row_two) begin
      row_back[0] = 3'd0;
    end else if (row_three) begin
      row_back[0] = 3'd2;
    end else begin
      row_back[0] = 3'd4;
    end

    if (row_two) begin
      row_back[1] = 3'd1;
    end else begin
      row_back[1] = 3'd3;
    end

    row_back[2] = 3'd2;

    if (flushing && flush_end) begin
      row_back[3] = 3'd3;
    end else begin
      row_back[3] = 3'd1;
    end

    if (flushing && !flush_end) begin
      row_back[4] = 3'd2;
    end else if (flushing && flush_end) begin
      row_back[4] = 3'd4;
    end else begin
      row_back[4] = 3'd0;
    end
  end

  assign info_valid[0] = pixel;
  assign info[0].output_row = row_output;
  assign info[0].store = !flushing;
  assign info[0].read = row_output & (column[2:0] == 3'd0);
  assign info[0].write = !flushing & ((column[2:0] == 3'd7) | last_column);
  assign info[0].block = column[11:3];
  assign info[0].lane = column[2:0];
  assign info[0].row_slot = row[1:0];
  assign info[0].sample = in_sample;

  for (genvar j = 0; j < 5; j++) begin : g_source
    assign info[0].from_input[j] = (row_back[j] == 3'd0);
    assign info[0].from_slot[j] = row[1:0] - row_back[j][1:0];
  end

  for (genvar k = 1; k <= DELAY; k++) begin : g_pipe
    logic        clk_info;
    pixel_info_t info_q;

    isp_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_valid[k - 1]),
      .test_enable (scan_en),
      .clk_gated   (clk_info)
    );

    always_ff @(posedge clk_info) begin
      info_q <= info[k - 1];
    end

    assign info[k] = info_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        info_valid[k] <= 1'b0;
      end else begin
        info_valid[k] <= info_valid[k - 1];
      end
    end
  end

  // SRAM ACCESS
  // Stage 3 drives the SRAM input registers. Row y lives in slot y mod 4, and
  // a slot spans two SRAMs by block parity, so one block reads the four slots
  // from one bank and writes one word of the other.
  logic [LANES-1:0][15:0]             write_word;
  logic [SLOTS-1:0][BANKS-1:0][127:0] read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_write_lane
    logic        clk_lane;
    logic [15:0] lane_q;

    isp_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (info_valid[3] & info[3].store & (info[3].lane == l)),
      .test_enable (scan_en),
      .clk_gated   (clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      lane_q <= info[3].sample;
    end

    assign write_word[l] = lane_q;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic       read_access;
      logic       write_access;
      logic       chip_enable;
      logic       write_enable;
      logic [7:0] address;
      logic       clk_address;

      assign read_access = info_valid[3] & info[3].read & (info[3].block[0] == b);
      assign write_access = info_valid[3] & info[3].write & (info[3].row_slot == s) & (info[3].block[0] == b);

      isp_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (read_access | write_access),
        .test_enable (scan_en),
        .clk_gated   (clk_address)
      );

      always_ff @(posedge clk_address) begin
        address <= info[3].block[8:1];
      end

      // The SRAM returns unknown data while disabled, so chip enable stays low
      // between accesses.
      always_ff @(posedge clk) begin
        if (reset) begin
          chip_enable <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          chip_enable <= read_access | write_access;
          write_enable <= write_access;
        end
      end

      // The SRAM is clocked only in the cycles in which it is accessed.
      logic clk_sram;

      isp_clock_gate u_sram_gate (
        .clk         (clk),
        .enable      (chip_enable),
        .test_enable (scan_en),
        .clk_gated   (clk_sram)
      );

      isp_sram_256x128 u_sram (
        .clk          (clk_sram),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_word),
        .read_data    (read_data[s][b])
      );
    end
  end

  // WORD REGISTERS
  // Read data is valid only in the cycle after the read, at stage 5.
  logic [SLOTS-1:0][127:0] word;

  for (genvar s = 0; s < SLOTS; s++) begin : g_word
    logic         clk_word;
    logic [127:0] word_q;

    isp_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (info_valid[5] & info[5].read),
      .test_enable (scan_en),
      .clk_gated   (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word_q <= info[5].block[0] ? read_data[s][1] : read_data[s][0];
    end

    assign word[s] = word_q;
  end

  // COLUMN SAMPLES
  logic [SLOTS-1:0][15:0] slot_sample;
  logic                   clk_slot_sample;

  isp_clock_gate u_slot_sample_gate (
    .clk         (clk),
    .enable      (info_valid[6] & info[6].output_row),
    .test_enable (scan_en),
    .clk_gated   (clk_slot_sample)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_sample
    always_ff @(posedge clk_slot_sample) begin
      slot_sample[s] <= word[s][16 * info[6].lane +: 16];
    end
  end

  // OUTPUT REGISTER
  logic [4:0][15:0] column_sample;
  logic             clk_output;
  logic             output_pixel;

  for (genvar j = 0; j < 5; j++) begin : g_column_sample
    assign column_sample[j] = info[7].from_input[j] ? info[7].sample : slot_sample[info[7].from_slot[j]];
  end

  assign output_pixel = info_valid[7] & info[7].output_row;

  isp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_pixel),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    link_out_data <= column_sample;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_out_valid <= 1'b0;
    end else begin
      link_out_valid <= output_pixel;
    end
  end

  assign link_out_tag = phase;

endmodule

// Assertions for the gated SRAM clocks of the line buffer and the column stages of the bus.

// Each assertion reports only its first failure, because the simulator's four-state
// runs go on after an error and would repeat it in every cycle.

// LINE-BUFFER SRAMS
// Edges are counted on each gated clock and compared, one clock cycle at a time,
// with the chip enable that the SRAM sampled at that cycle's edge.
module isp_linebuf_sram_checks #(
  parameter int SLOTS = 4,
  parameter int BANKS = 2
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [SLOTS-1:0][BANKS-1:0] chip_enable,
  input  logic [SLOTS-1:0][BANKS-1:0] sram_clock,
  input  logic [SLOTS-1:0]            word_clock,
  input  logic                        word_bank     // block parity of stage 5
);

  // Two edges with reset, so that the chip enables and the gates' latches are known
  bit [1:0] reset_seen = 2'b00;
  logic     checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // An assertion compares edges up to two back, and with scan enable high at
  // any of them every gate was open, so those cycles are left out.
  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], scan_en !== 1'b0};
  end

  assign checking = reset_seen == 2'b11 && scan_en === 1'b0 && scan_seen == 2'b00;

  logic [SLOTS-1:0][BANKS-1:0] access;         // chip enable at the last edge
  logic [SLOTS-1:0][BANKS-1:0] access_before;  // and at the edge before it
  logic                        bank;

  always_ff @(posedge clk) begin
    access <= chip_enable;
    access_before <= access;
    bank <= word_bank;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      int unsigned edges = 0;
      int unsigned edges_before = 0;

      always @(posedge sram_clock[s][b]) begin
        edges <= edges + 1;
      end

      always_ff @(posedge clk) begin
        edges_before <= edges;
      end

      bit edge_for_each_access_reported = 1'b0;

      edge_for_each_access : assert property (@(posedge clk)
        checking && access[s][b] |-> edges - edges_before == 1)
        else begin
          if (!edge_for_each_access_reported) $error("SRAM %0d/%0d: an access without exactly one clock edge", s, b);
          edge_for_each_access_reported = 1'b1;
        end

      bit no_edge_without_access_reported = 1'b0;

      no_edge_without_access : assert property (@(posedge clk)
        checking && !access[s][b] |-> edges == edges_before)
        else begin
          if (!no_edge_without_access_reported) $error("SRAM %0d/%0d: a clock edge without an access", s, b);
          no_edge_without_access_reported = 1'b1;
        end
    end

    // The word register takes read data only after an access of the SRAM that it
    // reads, so the word that a gated SRAM holds between accesses is never taken.
    int unsigned word_edges = 0;
    int unsigned word_edges_before = 0;

    always @(posedge word_clock[s]) begin
      word_edges <= word_edges + 1;
    end

    always_ff @(posedge clk) begin
      word_edges_before <= word_edges;
    end

    bit word_after_read_reported = 1'b0;

    word_after_read : assert property (@(posedge clk)
      checking && word_edges != word_edges_before |-> access_before[s][bank])
      else begin
        if (!word_after_read_reported) $error("word register %0d loads without a read of its SRAM in the cycle before", s);
        word_after_read_reported = 1'b1;
      end
  end

endmodule

// BUS COLUMN STAGES
// The shadow is the single last stage of release 1.4, whose payload loaded with
// any strobe or apply of the stage before.
module isp_cfg_column_checks #(
  parameter int NUM_TILES = 12
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic [NUM_TILES+3:0]       strobe,        // stage before the last
  input  logic                       apply,
  input  logic                       stream,
  input  logic [7:0]                 addr,
  input  logic [15:0]                data,
  input  logic [NUM_TILES-1:0]       tile_write,
  input  logic [NUM_TILES-1:0]       tile_apply,
  input  logic [NUM_TILES-1:0]       tile_stream,
  input  logic [NUM_TILES-1:0][7:0]  tile_addr,
  input  logic [NUM_TILES-1:0][15:0] tile_data
);

  bit [1:0] reset_seen = 2'b00;
  logic     checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], scan_en !== 1'b0};
  end

  assign checking = reset_seen == 2'b11 && scan_en === 1'b0 && scan_seen == 2'b00;

  logic [NUM_TILES-1:0] write_shadow;
  logic                 apply_shadow;
  logic                 stream_shadow;
  logic [7:0]           addr_shadow;
  logic [15:0]          data_shadow;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_shadow <= '0;
      apply_shadow <= 1'b0;
    end else begin
      write_shadow <= strobe[NUM_TILES-1:0];
      apply_shadow <= apply;
    end
    if ((|strobe) || apply) begin
      stream_shadow <= stream;
      addr_shadow <= addr;
      data_shadow <= data;
    end
  end

  for (genvar n = 0; n < NUM_TILES; n++) begin : g_tile
    localparam int COLUMN = n % (NUM_TILES / 2);

    // The column stage loads only with a write to one of its two tiles or an apply.
    logic        payload_enable;  // one edge back, as the payload itself
    logic [24:0] payload_before;

    always_ff @(posedge clk) begin
      payload_enable <= strobe[COLUMN] || strobe[COLUMN + NUM_TILES / 2] || apply;
      payload_before <= {tile_stream[n], tile_addr[n], tile_data[n]};
    end

    bit tile_payload_held_reported = 1'b0;

    tile_payload_held : assert property (@(posedge clk)
      checking && !payload_enable |-> {tile_stream[n], tile_addr[n], tile_data[n]} === payload_before)
      else begin
        if (!tile_payload_held_reported) $error("tile %0d: bus payload changes without a write to its column or an apply", n);
        tile_payload_held_reported = 1'b1;
      end

    bit tile_strobes_reported = 1'b0;

    tile_strobes : assert property (@(posedge clk)
      checking |-> tile_write[n] === write_shadow[n] && tile_apply[n] === apply_shadow)
      else begin
        if (!tile_strobes_reported) $error("tile %0d: bus write or apply differs from release 1.4's last stage", n);
        tile_strobes_reported = 1'b1;
      end

    bit tile_payload_reported = 1'b0;

    tile_payload : assert property (@(posedge clk)
      checking && (tile_write[n] || tile_apply[n]) |->
        tile_stream[n] === stream_shadow && tile_addr[n] === addr_shadow && tile_data[n] === data_shadow)
      else begin
        if (!tile_payload_reported) $error("tile %0d: bus payload differs from release 1.4's last stage at a write or an apply", n);
        tile_payload_reported = 1'b1;
      end
  end

endmodule

// Both are bound into units that the top's flat netlist does not keep, so runs of
// the bench on that netlist leave them out.
bind isp_linebuf isp_linebuf_sram_checks sram_checks (
  .clk         (clk),
  .reset       (reset),
  .scan_en     (scan_en),
  .chip_enable ({g_slot[3].g_bank[1].chip_enable, g_slot[3].g_bank[0].chip_enable,
                 g_slot[2].g_bank[1].chip_enable, g_slot[2].g_bank[0].chip_enable,
                 g_slot[1].g_bank[1].chip_enable, g_slot[1].g_bank[0].chip_enable,
                 g_slot[0].g_bank[1].chip_enable, g_slot[0].g_bank[0].chip_enable}),
  .sram_clock  ({g_slot[3].g_bank[1].clk_sram, g_slot[3].g_bank[0].clk_sram,
                 g_slot[2].g_bank[1].clk_sram, g_slot[2].g_bank[0].clk_sram,
                 g_slot[1].g_bank[1].clk_sram, g_slot[1].g_bank[0].clk_sram,
                 g_slot[0].g_bank[1].clk_sram, g_slot[0].g_bank[0].clk_sram}),
  .word_clock  ({g_word[3].clk_word, g_word[2].clk_word, g_word[1].clk_word, g_word[0].clk_word}),
  .word_bank   (info[5].block[0])
);

bind isp_cfg_decoder isp_cfg_column_checks #(
  .NUM_TILES (NUM_TILES)
) column_checks (
  .clk         (clk),
  .reset       (reset),
  .scan_en     (scan_en),
  .strobe      (stage_strobe[STAGES - 2]),
  .apply       (stage_apply[STAGES - 2]),
  .stream      (stage_stream[STAGES - 2]),
  .addr        (stage_addr[STAGES - 2]),
  .data        (stage_data[STAGES - 2]),
  .tile_write  (bus_tile_write),
  .tile_apply  (bus_tile_apply),
  .tile_stream (bus_tile_stream),
  .tile_addr   (bus_tile_addr),
  .tile_data   (bus_tile_data)
);

// Shadow registers and assertions for the tile's gated input, bus and pre-adder registers.

// Each assertion reports only its first failure, because the simulator's four-state
// runs go on after an error and would repeat it in every cycle.

// INPUT AND BUS REGISTERS
// The shadows load in every cycle, as the registers did before their clock gates.
module isp_tile_register_checks (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic [79:0]                link_in_data,
  input  logic                       link_in_valid,
  input  logic [79:0]                input_data,
  input  logic                       input_valid,
  input  logic                       cfg_valid,
  input  logic                       cfg_apply,
  input  logic                       cfg_stream,
  input  logic [7:0]                 cfg_addr,
  input  logic [15:0]                cfg_data,
  input  logic                       bus_valid,
  input  logic                       bus_apply,
  input  logic                       bus_stream,
  input  logic [7:0]                 bus_address,
  input  logic [15:0]                bus_data,
  input  logic                       shift_enable_0, // window shift of each stream
  input  logic                       shift_enable_1,
  input  logic [1:0]                 window_mode_0,
  input  logic [1:0]                 window_mode_1,
  input  logic [1:0][3:0]            border,
  input  logic [1:0][1:0]            shape,
  input  logic [1:0][1:0]            mac_mode,
  input  logic                       stream_in,      // pre-adder stage 1
  input  logic [1:0]                 centre_valid
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // An assertion compares edges up to two back, and with scan enable high at
  // any of them every gate was open, so those cycles are left out.
  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], scan_en !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && scan_en === 1'b0 && scan_seen == 2'b00;

  // SHADOWS
  // Beside them, the registers' own values and the enables that the plan gives them,
  // one edge back
  logic [79:0] input_shadow;
  logic        bus_stream_shadow;
  logic [7:0]  bus_address_shadow;
  logic [15:0] bus_data_shadow;
  logic [79:0] input_before;
  logic [24:0] bus_before;
  logic        input_enable;
  logic        bus_enable;

  always_ff @(posedge clk) begin
    input_shadow <= link_in_data;
    bus_stream_shadow <= cfg_stream;
    bus_address_shadow <= cfg_addr;
    bus_data_shadow <= cfg_data;
    input_before <= input_data;
    bus_before <= {bus_stream, bus_address, bus_data};
    input_enable <= link_in_valid;
    bus_enable <= cfg_valid || cfg_apply;
  end

  // INPUT REGISTER
  bit input_at_pixel_reported = 1'b0;

  input_at_pixel : assert property (@(posedge clk)
    checking && input_valid |-> input_data === input_shadow)
    else begin
      if (!input_at_pixel_reported) $error("tile input register differs from its free-running shadow at a valid pixel");
      input_at_pixel_reported = 1'b1;
    end

  // The register loads only with a valid link pixel.
  bit input_only_at_valid_reported = 1'b0;

  input_only_at_valid : assert property (@(posedge clk)
    checking && !input_enable |-> input_data === input_before)
    else begin
      if (!input_only_at_valid_reported) $error("tile input register loads without a valid pixel");
      input_only_at_valid_reported = 1'b1;
    end

  // A shift of the window's own takes in the held sample. Each window column is
  // marked where that sample differs from the shadow, and no stage-2 load may
  // read a marked column after the border reflection.
  logic [1:0][4:0] held_column;
  logic [1:0]      shift_enable;
  logic [1:0][1:0] window_mode;

  assign shift_enable = {shift_enable_1, shift_enable_0};
  assign window_mode = {window_mode_1, window_mode_0};

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic taken;
    logic window_3x3;
    logic window_5x5;

    assign taken = input_data !== input_shadow;
    assign window_3x3 = window_mode[s] == 2'd1;
    assign window_5x5 = window_mode[s] == 2'd2;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        held_column[s] <= '0;
      end else if (shift_enable[s]) begin
        held_column[s][0] <= held_column[s][1];
        held_column[s][1] <= held_column[s][2];
        held_column[s][2] <= (window_5x5 || window_3x3) ? held_column[s][3] : taken;
        held_column[s][3] <= window_5x5 ? held_column[s][4] : taken;
        held_column[s][4] <= taken;
      end
    end
  end

  // Source columns that the pre-adder reads for the centre, after reflection
  logic [3:0] load_border;
  logic       load_kernel;
  logic       load_kernel_5x5;
  logic [4:0] read_column;

  assign load_border = border[stream_in];
  assign load_kernel = mac_mode[stream_in] == 2'd1;
  assign load_kernel_5x5 = load_kernel && shape[stream_in] == 2'd2;

  always_comb begin
    read_column = 5'b00100;
    if (load_kernel_5x5) begin
      read_column[load_border[1] ? 2 : load_border[0] ? 4 : 0] = 1'b1;
      read_column[load_border[0] ? 3 : 1] = 1'b1;
      read_column[load_border[3] ? 1 : 3] = 1'b1;
      read_column[load_border[3] ? 0 : load_border[2] ? 2 : 4] = 1'b1;
    end else if (load_kernel) begin
      read_column[load_border[0] ? 3 : 1] = 1'b1;
      read_column[load_border[3] ? 1 : 3] = 1'b1;
    end
  end

  bit held_sample_unread_reported = 1'b0;

  held_sample_unread : assert property (@(posedge clk)
    checking && centre_valid[stream_in] |-> (read_column & held_column[stream_in]) === '0)
    else begin
      if (!held_sample_unread_reported) $error("the pre-adder reads a held input sample that differs from its free-running shadow");
      held_sample_unread_reported = 1'b1;
    end

  // BUS REGISTER
  bit bus_at_use_reported = 1'b0;

  bus_at_use : assert property (@(posedge clk)
    checking && (bus_valid || bus_apply) |->
      bus_stream === bus_stream_shadow && bus_address === bus_address_shadow && bus_data === bus_data_shadow)
    else begin
      if (!bus_at_use_reported) $error("tile bus register differs from its free-running shadow at a write or an apply");
      bus_at_use_reported = 1'b1;
    end

  bit bus_only_at_use_reported = 1'b0;

  bus_only_at_use : assert property (@(posedge clk)
    checking && !bus_enable |-> {bus_stream, bus_address, bus_data} === bus_before)
    else begin
      if (!bus_only_at_use_reported) $error("tile bus register loads without a write or an apply");
      bus_only_at_use_reported = 1'b1;
    end

endmodule

// PRE-ADDER SELECT
// Release 1.4 selected by stream_in in stage 2 and by the free stream bit in
// stage 3. The shadows keep that select beside the held one.
module isp_tile_preadd_checks (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_enable,
  input  logic                       stream_in,
  input  logic [1:0][4:0][4:0][15:0] window,
  input  logic [1:0]                 centre_valid,
  input  logic [1:0][1:0]            shape,
  input  logic [1:0][3:0]            border,
  input  logic [1:0][1:0]            bank,
  input  logic [1:0][1:0]            mac_mode,
  input  logic [1:0][3:0][8:0][13:0] coefficient,
  input  logic                       select,
  input  logic                       held_stream,
  input  logic [4:0][4:0][15:0]      source,
  input  logic [1:0]                 centre_shape,
  input  logic [3:0]                 centre_border,
  input  logic                       kernel,
  input  logic [1:0]                 bank2,
  input  logic [8:0][13:0]           bank_words,
  input  logic                       kernel2,
  input  logic                       matrix2
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], test_enable !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && test_enable === 1'b0 && scan_seen == 2'b00;

  logic load2;
  logic load3;
  logic stream2;
  logic [1:0] bank2_shadow;
  logic select_before;
  bit   loaded = 1'b0;

  assign load2 = centre_valid[stream_in];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load3 <= 1'b0;
    end else begin
      load3 <= load2;
    end
    stream2 <= stream_in;
    select_before <= select;
    if (load2) begin
      bank2_shadow <= bank[stream_in];
    end
  end

  always @(posedge clk) begin
    if (reset_n && load2 === 1'b1) begin
      loaded <= 1'b1;
    end
  end

  // STAGE 2
  bit stage2_select_reported = 1'b0;

  stage2_select : assert property (@(posedge clk)
    checking && load2 |-> select === stream_in && source === window[stream_in] && centre_shape === shape[stream_in]
      && centre_border === border[stream_in] && kernel === (mac_mode[stream_in] == 2'd1))
    else begin
      if (!stage2_select_reported) $error("stage 2 of the pre-adder loads from a select other than release 1.4's");
      stage2_select_reported = 1'b1;
    end

  // STAGE 3
  bit stage3_select_reported = 1'b0;

  stage3_select : assert property (@(posedge clk)
    checking && load3 |-> held_stream === stream2 && bank2 === bank2_shadow
      && bank_words === coefficient[stream2][bank2_shadow]
      && kernel2 === (mac_mode[stream2] == 2'd1) && matrix2 === (mac_mode[stream2] == 2'd2))
    else begin
      if (!stage3_select_reported) $error("stage 3 of the pre-adder loads coefficients other than release 1.4's");
      stage3_select_reported = 1'b1;
    end

  // ISOLATION
  // Without a stage-2 load the select keeps the stream of the last one.
  bit select_held_reported = 1'b0;

  select_held : assert property (@(posedge clk)
    checking && loaded && !load2 |-> select === select_before)
    else begin
      if (!select_held_reported) $error("the pre-adder select moves in a cycle without a stage-2 load");
      select_held_reported = 1'b1;
    end

endmodule

// MAC, ALU AND LOOKUP STREAMS
// Release 1.4 rounded by stream[7] and selected the ALU's operands and the
// lookup's knots by stream_in. The held streams must give the same stream in
// every cycle in which their stage loads.
module isp_tile_mac_checks (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic [8:4] valid,
  input  logic [8:4] stream,
  input  logic       held_stream,
  input  logic       sample_stream
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], test_enable !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && test_enable === 1'b0 && scan_seen == 2'b00;

  logic load7;
  logic load8;
  logic held_before;
  logic sample_before;

  always_ff @(posedge clk) begin
    load7 <= valid[6];
    load8 <= valid[7];
    held_before <= held_stream;
    sample_before <= sample_stream;
  end

  // STAGE 8
  bit mac_rounding_stream_reported = 1'b0;

  mac_rounding_stream : assert property (@(posedge clk)
    checking && valid[7] |-> held_stream === stream[7])
    else begin
      if (!mac_rounding_stream_reported) $error("stage 8 of the MAC rounds by a stream other than release 1.4's");
      mac_rounding_stream_reported = 1'b1;
    end

  // HELD STREAMS
  bit mac_stream_held_reported = 1'b0;

  mac_stream_held : assert property (@(posedge clk)
    checking |-> (load7 || held_stream === held_before) && (load8 || sample_stream === sample_before))
    else begin
      if (!mac_stream_held_reported) $error("a held stream of the MAC changes without a load of its stage");
      mac_stream_held_reported = 1'b1;
    end

endmodule

module isp_tile_alu_checks (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             valid_in,
  input  logic             stream_in,
  input  logic             sample_stream_in,
  input  logic             sample_stream_out,
  input  logic [1:0][7:0]  mode,
  input  logic [1:0][15:0] alu_a,
  input  logic [1:0][15:0] alu_b,
  input  logic [2:0]       operation,
  input  logic [15:0]      first,
  input  logic [15:0]      second
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], test_enable !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && test_enable === 1'b0 && scan_seen == 2'b00;

  logic load9;
  logic sample_before;
  bit   loaded = 1'b0;

  always_ff @(posedge clk) begin
    load9 <= valid_in;
    sample_before <= sample_stream_out;
  end

  always @(posedge clk) begin
    if (reset_n && valid_in === 1'b1) begin
      loaded <= 1'b1;
    end
  end

  // STAGE 9
  bit alu_stream_reported = 1'b0;

  alu_stream : assert property (@(posedge clk)
    checking && valid_in |-> sample_stream_in === stream_in)
    else begin
      if (!alu_stream_reported) $error("stage 9 of the ALU selects by a stream other than release 1.4's");
      alu_stream_reported = 1'b1;
    end

  bit alu_stream_held_reported = 1'b0;

  alu_stream_held : assert property (@(posedge clk)
    checking && !load9 |-> sample_stream_out === sample_before)
    else begin
      if (!alu_stream_held_reported) $error("the held stream of the ALU changes without a load of stage 9");
      alu_stream_held_reported = 1'b1;
    end

  // SELECT
  // Checked in every cycle from the first load on, not only at a load, because a
  // select by the free stream bit gives the same operands whenever stage 9 loads.
  // Before the first load the held stream is unknown.
  bit alu_select_reported = 1'b0;

  alu_select : assert property (@(posedge clk)
    checking && loaded |-> operation === mode[sample_stream_in][6:4] && first === alu_a[sample_stream_in]
      && second === alu_b[sample_stream_in])
    else begin
      if (!alu_select_reported) $error("the ALU selects its operands by a stream other than that of its held samples");
      alu_select_reported = 1'b1;
    end

endmodule

module isp_tile_lookup_checks (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_enable,
  input  logic                   valid_in,
  input  logic                   stream_in,
  input  logic                   sample_stream_in,
  input  logic [1:0][7:0]        mode,
  input  logic [1:0][32:0][15:0] knot,
  input  logic                   enable,
  input  logic [32:0][15:0]      table_knots
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], test_enable !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && test_enable === 1'b0 && scan_seen == 2'b00;

  bit loaded = 1'b0;

  always @(posedge clk) begin
    if (reset_n && valid_in === 1'b1) begin
      loaded <= 1'b1;
    end
  end

  // STAGE 10
  bit lookup_stream_reported = 1'b0;

  lookup_stream : assert property (@(posedge clk)
    checking && valid_in |-> sample_stream_in === stream_in)
    else begin
      if (!lookup_stream_reported) $error("stage 10 of the lookup selects by a stream other than release 1.4's");
      lookup_stream_reported = 1'b1;
    end

  // SELECT
  // In every cycle from the first load on, as at the ALU
  bit lookup_select_reported = 1'b0;

  lookup_select : assert property (@(posedge clk)
    checking && loaded |-> enable === mode[sample_stream_in][7] && table_knots === knot[sample_stream_in])
    else begin
      if (!lookup_select_reported) $error("the lookup selects its knots by a stream other than that of its held samples");
      lookup_select_reported = 1'b1;
    end

endmodule

// WINDOW SHAPE
// The context changes a stream's window mode only at an apply, which also clears
// the stream's centre, so every valid centre carries the current mode.
module isp_tile_window_checks (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_enable,
  input  logic [1:0] window_mode,
  input  logic       centre_valid,
  input  logic [1:0] shape
);

  bit   reset_seen = 1'b0;
  logic checking;
  bit [1:0] scan_seen = 2'b11;  // scan enable at the last two edges

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    scan_seen <= {scan_seen[0], test_enable !== 1'b0};
  end

  assign checking = reset_seen && reset_n === 1'b1 && test_enable === 1'b0 && scan_seen == 2'b00;

  bit centre_shape_reported = 1'b0;

  centre_shape : assert property (@(posedge clk)
    checking && centre_valid |-> shape === window_mode)
    else begin
      if (!centre_shape_reported) $error("a valid centre of the window carries a shape other than its stream's window mode");
      centre_shape_reported = 1'b1;
    end

endmodule

// Both are bound into the pre-adder, which a flat netlist of the tile does not keep,
// so that a run on that netlist leaves them out. The tile's own registers are reached
// upward through isp_tile.
bind isp_tile_preadd isp_tile_preadd_checks preadd_checks (.*);

bind isp_tile_preadd isp_tile_register_checks register_checks (
  .clk            (clk),
  .reset_n        (reset_n),
  .scan_en        (test_enable),
  .link_in_data   (isp_tile.link_in_data),
  .link_in_valid  (isp_tile.link_in_valid),
  .input_data     (isp_tile.input_data),
  .input_valid    (isp_tile.input_valid),
  .cfg_valid      (isp_tile.cfg_valid),
  .cfg_apply      (isp_tile.cfg_apply),
  .cfg_stream     (isp_tile.cfg_stream),
  .cfg_addr       (isp_tile.cfg_addr),
  .cfg_data       (isp_tile.cfg_data),
  .bus_valid      (isp_tile.bus_valid),
  .bus_apply      (isp_tile.bus_apply),
  .bus_stream     (isp_tile.bus_stream),
  .bus_address    (isp_tile.bus_address),
  .bus_data       (isp_tile.bus_data),
  .shift_enable_0 (isp_tile.stream_unit[0].window_array.shift_enable),
  .shift_enable_1 (isp_tile.stream_unit[1].window_array.shift_enable),
  .window_mode_0  (isp_tile.stream_unit[0].window_array.window_mode),
  .window_mode_1  (isp_tile.stream_unit[1].window_array.window_mode),
  .border         (border),
  .shape          (shape),
  .mac_mode       (mac_mode),
  .stream_in      (stream_in),
  .centre_valid   (centre_valid)
);

bind isp_tile_mac isp_tile_mac_checks mac_checks (.*);
bind isp_tile_alu isp_tile_alu_checks alu_checks (.*);
bind isp_tile_lookup isp_tile_lookup_checks lookup_checks (.*);
bind isp_tile_window isp_tile_window_checks window_checks (.*);

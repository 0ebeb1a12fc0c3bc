// Output stage of one stream with its FIFO, frame marks by counting and overflow drop.
module isp_output_stage #(
  parameter bit STREAM = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Link from the crossbar
  input  logic [47:0] link_data,
  input  logic        link_valid,
  input  logic        link_tag,

  // Configuration bus, third stage
  input  logic        bus_geometry_write,
  input  logic        bus_apply,
  input  logic        bus_stream,
  input  logic [7:0]  bus_addr,
  input  logic [15:0] bus_data,

  // Stream port
  output logic [47:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  output logic        overflow_error
);

  localparam int DEPTH = 32;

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
  logic        cfg_geometry_write;
  logic        cfg_apply;
  logic        cfg_stream;
  logic [7:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [12:0] width;
  logic [12:0] height;
  logic        own_apply;

  isp_cfg_receiver #(
    .WRITES (1)
  ) u_cfg_receiver (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .bus_write   (bus_geometry_write),
    .bus_apply   (bus_apply),
    .bus_stream  (bus_stream),
    .bus_addr    (bus_addr),
    .bus_data    (bus_data),
    .write       (cfg_geometry_write),
    .apply       (cfg_apply),
    .stream      (cfg_stream),
    .addr        (cfg_addr),
    .data        (cfg_data)
  );

  isp_geometry #(
    .STREAM (STREAM)
  ) u_geometry (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (cfg_geometry_write),
    .apply   (cfg_apply),
    .stream  (cfg_stream),
    .addr    (cfg_addr),
    .data    (cfg_data),
    .width   (width),
    .height  (height)
  );

  assign own_apply = cfg_apply & (cfg_stream == STREAM);

  // INPUT REGISTER
  logic [47:0] in_data;
  logic        in_valid;
  logic        in_tag;
  logic        clk_in_data;
  logic        pixel;

  isp_clock_gate u_in_data_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .clk_gated   (clk_in_data)
  );

  always_ff @(posedge clk_in_data) begin
    in_data <= link_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
    in_tag <= link_tag;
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

  assign pixel = in_valid & (phase == STREAM);

  // POSITION
  logic [12:0] column;
  logic [12:0] row;
  logic        first_pixel;
  logic        last_column;
  logic        last_row;

  // The flags lag the counters by one cycle, and pixels of one stream are two
  // cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pixel <= 1'b1;
      last_column <= 1'b0;
      last_row <= 1'b0;
    end else begin
      first_pixel <= (column == 13'd0) & (row == 13'd0);
      last_column <= (column == width - 13'd1);
      last_row <= (row == height - 13'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || own_apply) begin
      column <= 13'd0;
      row <= 13'd0;
    end else if (pixel) begin
      if (last_column) begin
        column <= 13'd0;
        if (last_row) begin
          row <= 13'd0;
        end else begin
          row <= row + 13'd1;
        end
      end else begin
        column <= column + 13'd1;
      end
    end
  end

  // FIFO
  logic [DEPTH-1:0][47:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_first;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             count;
  logic                   full;
  logic                   not_empty;
  logic                   dropping;
  logic                   arrival;
  logic                   room;
  logic                   push;
  logic                   overflow;
  logic                   load;
  logic                   pop;

  // m_axis_tready arrives late from the port, so it enters each decision
  // below as the last term.
  assign arrival = pixel & !dropping;
  assign load = m_axis_tready | !m_axis_tvalid;
  assign pop = load & not_empty;
  assign room = !full | m_axis_tready;
  assign push = arrival & room;

  // A pixel is lost only when every entry is taken and the receiver holds off
  // in the same cycle. The rest of its frame is then dropped.
  assign overflow = arrival & !room;

  always_ff @(posedge clk) begin
    if (reset || own_apply) begin
      dropping <= 1'b0;
    end else if (pixel) begin
      if (last_column && last_row) begin
        dropping <= 1'b0;
      end else if (overflow) begin
        dropping <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        clk_entry;
    logic        write_here;
    logic [47:0] data_q;
    logic        last_q;
    logic        first_q;

    assign write_here = arrival & (write_pointer == i);

    isp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_here & room),
      .test_enable (scan_en),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data_q <= in_data;
      last_q <= last_column;
      first_q <= first_pixel;
    end

    assign entry_data[i] = data_q;
    assign entry_last[i] = last_q;
    assign entry_first[i] = first_q;
  end

  // Count, full and empty are chosen among precomputed values.
  logic [5:0] count_up;
  logic [5:0] count_down;

  assign count_up = count + 6'd1;
  assign count_down = count - 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      count <= 6'd0;
      full <= 1'b0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      if (push && !pop) begin
        count <= count_up;
        full <= (count_up == 6'(DEPTH));
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        count <= count_down;
        full <= 1'b0;
        not_empty <= (count_down != 6'd0);
      end
    end
  end

  // OUTPUT REGISTER
  // The output register loads when it is empty or its beat is taken in this
  // cycle, so m_axis_tready reaches only this load enable, the FIFO read and
  // the overflow decision.
  logic clk_output;

  isp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    m_axis_tdata <= entry_data[read_pointer];
  end

  // The marks are control outputs, so they are reset and never unknown,
  // even though the FIFO entries behind them are not.
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (pop) begin
      m_axis_tlast <= entry_last[read_pointer];
      m_axis_tuser <= entry_first[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_error <= 1'b0;
    end else begin
      overflow_error <= overflow;
    end
  end

endmodule

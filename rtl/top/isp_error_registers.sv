// Sticky format and overflow flags of both streams.
module isp_error_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration bus, third stage
  input  logic        bus_apply,
  input  logic        bus_stream,
  input  logic        bus_refused,

  // Set pulses, one bit a stream
  input  logic [1:0]  input_format_error,
  input  logic [1:0]  range_error,
  input  logic [1:0]  channel0_refused,
  input  logic [1:0]  channel1_refused,
  input  logic [1:0]  overflow_error,

  output logic [1:0]  err_format,
  output logic [1:0]  err_overflow
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // APPLY
  logic cfg_apply;
  logic cfg_stream;
  logic cfg_refused;
  logic clk_apply;

  isp_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (bus_apply),
    .test_enable (scan_en),
    .clk_gated   (clk_apply)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_apply <= 1'b0;
    end else begin
      cfg_apply <= bus_apply;
    end
  end

  always_ff @(posedge clk_apply) begin
    cfg_stream <= bus_stream;
    cfg_refused <= bus_refused;
  end

  // SET PULSES
  // Sources sit along the whole spine, so their pulses are registered here
  // once before they reach the flags.
  logic [1:0] format_set;
  logic [1:0] overflow_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      format_set <= 2'b00;
      overflow_set <= 2'b00;
    end else begin
      format_set <= input_format_error | range_error | channel0_refused | channel1_refused;
      overflow_set <= overflow_error;
    end
  end

  // FLAGS
  // A channel refuses a binding two cycles after the apply reaches it here, so
  // the clear waits two cycles to meet that set. Sets of those two cycles are
  // kept across the late clear, because they belong to the new frame.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic       clear;
    logic       format_raised;
    logic [1:0] clear_delay;
    logic [1:0] format_history;
    logic [1:0] overflow_history;
    logic       late_clear;

    assign clear = cfg_apply & (cfg_stream == s);
    assign format_raised = format_set[s] | (clear & cfg_refused);
    assign late_clear = clear_delay[1];

    always_ff @(posedge clk) begin
      if (reset) begin
        clear_delay <= 2'b00;
        format_history <= 2'b00;
        overflow_history <= 2'b00;
        err_format[s] <= 1'b0;
        err_overflow[s] <= 1'b0;
      end else begin
        clear_delay <= {clear_delay[0], clear};
        format_history <= {format_history[0], format_raised};
        overflow_history <= {overflow_history[0], overflow_set[s]};
        err_format[s] <= (err_format[s] & !late_clear) | format_raised | (late_clear & (|format_history));
        err_overflow[s] <= (err_overflow[s] & !late_clear) | overflow_set[s] | (late_clear & (|overflow_history));
      end
    end
  end

endmodule

module isp_tile_tag_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns;

  // TILE PORTS
  logic [79:0] link_in_data = '0;
  logic        link_in_valid = 1'b0;
  logic        link_in_tag = 1'b0;
  logic [79:0] link_out_data;
  logic        link_out_valid;
  logic        link_out_tag;
  logic        cfg_valid = 1'b0;
  logic        cfg_apply = 1'b0;
  logic        cfg_stream = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [15:0] cfg_data = '0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  isp_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_in_data   (link_in_data),
    .link_in_valid  (link_in_valid),
    .link_in_tag    (link_in_tag),
    .link_out_data  (link_out_data),
    .link_out_valid (link_out_valid),
    .link_out_tag   (link_out_tag),
    .cfg_valid      (cfg_valid),
    .cfg_apply      (cfg_apply),
    .cfg_stream     (cfg_stream),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  // The tile registers rst_n once, so its cycle 0 is the second cycle after the
  // first edge that samples rst_n high, and high_edges is 2 in that cycle.
  int cycle = 0;
  int high_edges = 0;
  int low_edges = 0;
  bit reset_done = 1'b0;
  int checked_cycles = 0;
  int valid_outputs = 0;
  int error_count = 0;
  int watchdog_cycles = 2000;
  bit finished = 1'b0;

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.667;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY %0d cycles, %0d tags checked, %0d valid outputs", cycle, checked_cycles, valid_outputs);
    if (checked_cycles == 0 || valid_outputs == 0)
      fail("no tag checked or no valid pixel seen at the output");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("tile tag test failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // RESET COUNTS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      low_edges <= 0;
      if (high_edges < 1000000)
        high_edges <= high_edges + 1;
    end else begin
      high_edges <= 0;
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= 16)
        reset_done <= 1'b1;
    end
  end

  // OUTPUT CHECKS
  // Sampled on the falling edge, half a cycle after the output register changes.
  always @(negedge clk) begin
    if (reset_done && high_edges >= 2) begin
      int unit_cycle;
      unit_cycle = high_edges - 2;
      checked_cycles++;

      if (link_out_tag !== 1'(unit_cycle % 2))
        fail($sformatf("link_out_tag %b in tile cycle %0d, expected %0d (valid %b)",
                       link_out_tag, unit_cycle, unit_cycle % 2, link_out_valid));

      if (link_out_valid === 1'b1)
        valid_outputs++;
    end

    if (cycle >= watchdog_cycles) begin
      fail("watchdog");
      finish_run();
    end
  end

  // LINK DRIVE
  // The crossbar register in front of the tile holds stream 0 in odd cycles, and
  // the input register already takes the pixel driven in cycle -1.
  task automatic drive_cycle(bit pixels);
    int unit_cycle;
    @(negedge clk);
    unit_cycle = high_edges - 2;
    link_in_tag = (unit_cycle % 2 == 0) ? 1'b1 : 1'b0;
    link_in_valid = pixels && high_edges >= 1 && ($urandom_range(0, 3) != 0);
    for (int j = 0; j < 5; j++)
      link_in_data[16*j +: 16] = 16'($urandom);
  endtask

  task automatic reset_tile(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    link_in_valid = 1'b0;
    repeat (low_cycles)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_pixels(int cycles);
    repeat (cycles)
      drive_cycle(1'b1);
  endtask

  // SEQUENCE
  // The top's reset pipeline stretches every reset to at least 16 cycles at the
  // tile's pins, so no shorter pulse is given. Each later reset comes while
  // pixels are in the pipeline.
  initial begin
    reset_tile(20);
    run_pixels(60);

    reset_tile(16);
    run_pixels(50);

    reset_tile(17);
    run_pixels(50);

    repeat (4)
      drive_cycle(1'b0);
    finish_run();
  end

endmodule

module isp_tile_apply_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 8;
  localparam int HEIGHT = 6;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int WORDS = 78;
  localparam int DRAIN_CYCLES = 24;
  localparam int RAMP_STEP = 1393;           // 48 pixels reach every lookup segment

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
  string test_name;
  int cycle = 0;
  int high_edges = 0;
  int error_count = 0;
  int watchdog_cycles = 60000;
  int checked_frames = 0;
  int checked_words = 0;
  bit finished = 1'b0;
  bit capturing = 1'b0;

  logic [7:0]  word_address [WORDS];
  logic [15:0] setting_a [2][WORDS];
  logic [15:0] setting_b [2][WORDS];

  logic [79:0] reference_0 [$];
  logic [79:0] reference_1 [$];
  logic [79:0] output_0 [$];
  logic [79:0] output_1 [$];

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
    $display("SUMMARY %0d cycles, %0d frames, %0d words of each stream", cycle, checked_frames, checked_words / 2);
    if (checked_words != 2 * WORDS)
      fail($sformatf("%0d of %0d words checked", checked_words, 2 * WORDS));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("tile apply test failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // CYCLE COUNTS
  // The tile registers rst_n once, so high_edges is 2 in its cycle 0.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n)
      high_edges <= high_edges + 1;
    else
      high_edges <= 0;
  end

  always @(negedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail("watchdog");
      finish_run();
    end
  end

  // LINK TAG
  // The pixel driven in tile cycle c is in the input register in cycle c+1.
  always @(negedge clk)
    link_in_tag = 1'((high_edges - 1) % 2);

  // OUTPUT CAPTURE
  always @(negedge clk) begin
    if (capturing && link_out_valid === 1'b1) begin
      if (link_out_tag === 1'b0)
        output_0.push_back(link_out_data);
      else
        output_1.push_back(link_out_data);
    end
  end

  // SETTING A AND THE CHANGED WORDS
  // Window off and matrix MAC, so the bank follows the parities of the
  // pixel's own row and column. The clamp keeps samples in the first and
  // last lookup segments, where both ALU operands and both end knots show.
  function automatic int mac_shift(int number);
    case (number)
      0: return 10;
      1: return 11;
      default: return 9;
    endcase
  endfunction

  function automatic logic [15:0] coefficient_value(int stream, int bank, int lane);
    int number;
    int operand;
    int share;
    number = lane / 3;
    operand = lane % 3;
    case (number * 3 + operand)
      0: share = 600;
      1: share = 300;
      2: share = 100;
      3: share = 200;
      4: share = 600;
      5: share = 200;
      6: share = 100;
      7: share = 250;
      default: share = 650;
    endcase
    share += 30 * (((bank + number + operand + stream) % 3) - 1);
    if (bank == 3 && lane == 2)
      share -= 200;
    return 16'({2'(number), 12'((share * (1 << mac_shift(number))) / 1000)});
  endfunction

  function automatic logic [15:0] knot_value(int stream, int knot);
    return 16'(1980 * knot + 150 + (knot * 37 + stream * 11) % 64);
  endfunction

  task automatic build_settings();
    int index;
    for (int stream = 0; stream < 2; stream++) begin
      index = 0;

      word_address[index] = 8'd0;
      setting_a[stream][index] = 16'h00E8;
      setting_b[stream][index] = 16'h0068;
      index++;

      for (int number = 0; number < 3; number++) begin
        word_address[index] = 8'(1 + number);
        setting_a[stream][index] = 16'(mac_shift(number));
        setting_b[stream][index] = 16'(mac_shift(number) ^ 1);
        index++;
      end

      word_address[index] = 8'd4;
      setting_a[stream][index] = 16'h0200;
      setting_b[stream][index] = 16'h0A00;
      index++;
      word_address[index] = 8'd5;
      setting_a[stream][index] = 16'hFC00;
      setting_b[stream][index] = 16'hF400;
      index++;
      word_address[index] = 8'd6;
      setting_a[stream][index] = 16'h01E4;
      setting_b[stream][index] = 16'h01E1;
      index++;

      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 9; lane++) begin
          word_address[index] = 8'(16 + 9 * bank + lane);
          setting_a[stream][index] = coefficient_value(stream, bank, lane);
          setting_b[stream][index] = coefficient_value(stream, bank, lane) ^ 16'h00A0;
          index++;
        end
      end

      for (int knot = 0; knot < 33; knot++) begin
        word_address[index] = 8'(64 + knot);
        setting_a[stream][index] = knot_value(stream, knot);
        setting_b[stream][index] = knot_value(stream, knot) ^ 16'h0340;
        index++;
      end

      word_address[index] = 8'd128;
      setting_a[stream][index] = 16'(WIDTH);
      setting_b[stream][index] = 16'(WIDTH + 1);
      index++;
      word_address[index] = 8'd129;
      setting_a[stream][index] = 16'(HEIGHT);
      setting_b[stream][index] = 16'(HEIGHT - 1);
      index++;
    end
  endtask

  // FRAME F
  // A ramp with noise on every sample, rising on stream 0 and falling on stream 1.
  function automatic logic [79:0] frame_pixel(int stream, int index);
    logic [79:0] pixel;
    int position;
    int value;
    position = (stream == 0) ? index : PIXELS - 1 - index;
    for (int j = 0; j < 5; j++) begin
      value = position * RAMP_STEP + 8 * ((index * 97 + j * 31 + stream * 57) % 101) - 400;
      if (value < 0)
        value = 0;
      if (value > 65535)
        value = 65535;
      pixel[16*j +: 16] = 16'(value);
    end
    return pixel;
  endfunction

  // BUS
  task automatic bus_command(bit write, bit apply, bit stream, logic [7:0] address, logic [15:0] data);
    @(negedge clk);
    cfg_valid = write;
    cfg_apply = apply;
    cfg_stream = stream;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_apply = 1'b0;
  endtask

  // Both streams run F in their own slots, and the pipeline drains before
  // the next command.
  task automatic run_frame();
    int sent [2];
    int stream;
    sent = '{0, 0};
    repeat (2)
      @(negedge clk);
    output_0.delete();
    output_1.delete();
    capturing = 1'b1;
    while (sent[0] < PIXELS || sent[1] < PIXELS) begin
      @(negedge clk);
      stream = (high_edges - 1) % 2;
      if (sent[stream] < PIXELS) begin
        link_in_valid = 1'b1;
        link_in_data = frame_pixel(stream, sent[stream]);
        sent[stream]++;
      end else begin
        link_in_valid = 1'b0;
      end
    end
    @(negedge clk);
    link_in_valid = 1'b0;
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    capturing = 1'b0;
    checked_frames++;
  endtask

  // Queues are compared element by element, because Verilator's queue
  // equality gave false on equal contents.
  function automatic bit same_output(int stream);
    if (stream == 0) begin
      if (output_0.size() != reference_0.size())
        return 1'b0;
      foreach (output_0[n])
        if (output_0[n] !== reference_0[n])
          return 1'b0;
    end else begin
      if (output_1.size() != reference_1.size())
        return 1'b0;
      foreach (output_1[n])
        if (output_1[n] !== reference_1[n])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int output_count(int stream);
    return (stream == 0) ? output_0.size() : output_1.size();
  endfunction

  task automatic check_frame(int stream, int index, string step, bit expect_same);
    for (int other = 0; other < 2; other++) begin
      if (output_count(other) != PIXELS) begin
        fail($sformatf("stream %0d register %0d %s: %0d outputs on stream %0d, expected %0d",
                       stream, word_address[index], step, output_count(other), other, PIXELS));
      end else if (other != stream || expect_same) begin
        if (!same_output(other))
          fail($sformatf("stream %0d register %0d %s: stream %0d output differs from O_A",
                         stream, word_address[index], step, other));
      end else if (same_output(other)) begin
        fail($sformatf("stream %0d register %0d %s: output equals O_A, so F does not see the word",
                       stream, word_address[index], step));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("test=%s", test_name) && test_name != "apply") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    build_settings();

    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    // Setting A on both streams
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < WORDS; index++)
        bus_command(1'b1, 1'b0, 1'(stream), word_address[index], setting_a[stream][index]);
      bus_command(1'b0, 1'b1, 1'(stream), 8'd0, 16'd0);
    end
    run_frame();
    if (output_0.size() != PIXELS || output_1.size() != PIXELS)
      fail($sformatf("O_A has %0d and %0d outputs, expected %0d", output_0.size(), output_1.size(), PIXELS));
    reference_0 = output_0;
    reference_1 = output_1;

    // Write and apply in one cycle take the old pending word
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < WORDS; index++) begin
        bus_command(1'b1, 1'b1, 1'(stream), word_address[index], setting_b[stream][index]);
        run_frame();
        check_frame(stream, index, "after write with apply", 1'b1);

        bus_command(1'b0, 1'b1, 1'(stream), 8'd0, 16'd0);
        run_frame();
        check_frame(stream, index, "after the next apply", 1'b0);

        bus_command(1'b1, 1'b0, 1'(stream), word_address[index], setting_a[stream][index]);
        bus_command(1'b0, 1'b1, 1'(stream), 8'd0, 16'd0);
        checked_words++;
      end
    end

    run_frame();
    if (!same_output(0) || !same_output(1))
      fail("setting A restored, but the output differs from O_A");

    finish_run();
  end

endmodule

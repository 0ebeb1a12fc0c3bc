  // FRAME BUILDERS

  // Moves the beats queued after mark out of the driver queue
  task automatic take_beats(int s, int mark, output input_beat_t taken[$]);
    taken.delete();
    while (input_queue[s].size() > mark)
      taken.push_front(input_queue[s].pop_back());
  endtask

  // Frame whose pixel beats carry other beats after pixel insert_at
  task automatic send_frame_with(int s, frame_image image, int insert_at, input_beat_t insert[$],
                                 int gap_percent = 0, int gap_max = 0);
    int index;
    int gap;
    index = 0;
    for (int row = 0; row < image.height; row++)
      for (int column = 0; column < image.width; column++) begin
        gap = 0;
        if (gap_percent > 0 && stimulus_random.chance(gap_percent))
          gap = stimulus_random.range(1, gap_max);
        push_beat(s, image.at(row, column), column == image.width - 1,
                  {1'b0, row == 0 && column == 0}, gap);
        if (index == insert_at)
          foreach (insert[i])
            input_queue[s].push_back(insert[i]);
        index++;
      end
  endtask

  // Rows first_row to last_row of a frame; row damaged_row has damaged_length beats
  task automatic send_rows(int s, frame_image image, int first_row, int last_row, int damaged_row = -1,
                           int damaged_length = 0);
    int length;
    for (int row = first_row; row <= last_row; row++) begin
      length = row == damaged_row ? damaged_length : image.width;
      for (int column = 0; column < length; column++)
        push_beat(s, column < image.width ? image.at(row, column) : 16'(column * 257),
                  column == length - 1, {1'b0, row == 0 && column == 0});
    end
  endtask

  task automatic send_setup_without_geometry(int s, stream_chain chain);
    for (int c = 0; c < 2; c++)
      if (chain.uses_channel(c))
        send_bind(s, c, 1'b1);
    send_selects(s, chain);
    foreach (chain.unit[i])
      if (chain.unit[i] < TILE_COUNT)
        send_tile(s, chain.unit[i], chain.setting[chain.unit[i]]);
  endtask

  function automatic stream_chain tile_chain(int tile, tile_setting setting);
    stream_chain chain = new();
    chain.add_tile(tile, setting);
    return chain;
  endfunction

  function automatic tile_setting alu_setting(int operation, int operand_a, int operand_b);
    tile_setting setting = new();
    setting.alu = operation;
    setting.alu_a = 16'(operand_a);
    setting.alu_b = 16'(operand_b);
    return setting;
  endfunction

  function automatic tile_setting random_kernel(int size);
    tile_setting setting = new();
    int value;
    int number;
    setting.window = size == 5 ? WINDOW_5X5 : WINDOW_3X3;
    setting.mac = MAC_KERNEL;
    setting.set_shifts(10);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 9; i++) begin
        value = stimulus_random.range(-200, 500);
        number = stimulus_random.range(0, 3);
        setting.set_lane(b, i, value, number);
      end
    return setting;
  endfunction

  // 5x5 kernel on link rows 0 and 4 alone, one lane for each output
  function automatic tile_setting outer_rows_setting();
    tile_setting setting = new();
    setting.window = WINDOW_5X5;
    setting.mac = MAC_KERNEL;
    setting.clear_lanes();
    setting.set_shifts(10);
    for (int b = 0; b < 4; b++) begin
      setting.set_lane(b, 6, 1024, 0);
      setting.set_lane(b, 7, 512, 1);
      setting.set_lane(b, 8, 256, 2);
    end
    return setting;
  endfunction

  task automatic check_format_flag(int s, bit expected, string when);
    expect_flag($sformatf("err_format[%0d]", s), err_format[s], expected, when);
    if (model.format_error(s) != expected)
      fail($sformatf("model format_error(%0d) is %0b %s, expected %0b", s, model.format_error(s), when, expected));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int width;
    int height;
    stream_chain chain [2];
    if (!$value$plusargs("rows=%d", height))
      height = 4;
    width = 4096;
    watchdog_cycles = 60000 + 2 * (width * height + 2 * width) + 4 * width;
    chain[0] = camera_chain(0, 0, 1, 2, 0);
    chain[1] = camera_chain(1, 11, 10, 9, 3);
    for (int s = 0; s < 2; s++) begin
      send_setup(s, chain[s], width, height);
      send_frame(s, scene(width, height, s));
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      longint span;
      // the frame start waits for the apply, so the count starts at row 1
      span = last_pixel_cycle[s] - second_row_cycle[s];
      $display("NOTE stream %0d input: %0d pixels of rows 1 on in %0d cycles", s, second_row_pixels[s], span + 1);
      if (second_row_pixels[s] != (height - 1) * width || span > 2 * (second_row_pixels[s] - 1))
        fail($sformatf("stream %0d input took %0d cycles for %0d pixels, not the full rate", s, span + 1,
                       second_row_pixels[s]));
    end
    if (measured_lines != 2 * height)
      fail($sformatf("measured %0d output lines, expected %0d", measured_lines, 2 * height));
    $display("FIGURE cycles_per_pixel %0.3f", worst_cycles_per_pixel);
    if (worst_cycles_per_pixel > 2.0)
      fail($sformatf("worst line takes %0.3f cycles a pixel, limit 2.0", worst_cycles_per_pixel));
    for (int s = 0; s < 2; s++)
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
  endtask

  // RESET
  task automatic test_reset();
    stream_chain chain [2];
    tile_setting setting;
    int base [2];

    chain[0] = camera_chain(0, 0, 1, 2, 0);
    chain[1] = camera_chain(1, 3, 4, 5, 1);
    wait_reset_done();
    step(30);

    // reset alone while idle, first beat offered in cycle 22, geometry from reset
    for (int s = 0; s < 2; s++) begin
      transfer_at_cycle22[s] = 1'b0;
      offer_from_cycle22[s] = 1'b1;
    end
    rst_n = 1'b0;
    step(2);
    for (int s = 0; s < 2; s++) begin
      send_setup_without_geometry(s, chain[s]);
      for (int n = 0; n < 11; n++)
        push_beat(s, 16'(1000 + n), n == 7 || n == 10, 2'b00);
      send_frame(s, scene(8, 4, s));
    end
    step(3);
    rst_n = 1'b1;
    wait_reset_done();
    for (int s = 0; s < 2; s++)
      if (!transfer_at_cycle22[s])
        fail($sformatf("stream %0d: no transfer in cycle 22 after the reset", s));
    wait_quiet();
    for (int s = 0; s < 2; s++)
      if (format_seen[s])
        fail($sformatf("stream %0d: err_format set by pixels dropped after reset", s));
    if (output_frames[0] != 1 || output_frames[1] != 1)
      fail("the frame after the idle reset did not come out on both streams");

    // reset in mid-traffic with err_format set, then the rest of the old frame without a frame start
    for (int s = 0; s < 2; s++)
      send_setup(s, chain[s], 24, 8);
    send_rows(0, scene(24, 8, 2), 0, 7, 1, 20);
    send_rows(1, scene(24, 8, 3), 0, 7, 1, 27);
    wait_output_beats(0, observed_beats[0] + 30);
    expect_flag("err_format", err_format, 2'b11, "before the reset in mid-traffic");
    for (int s = 0; s < 2; s++)
      transfer_at_cycle22[s] = 1'b0;
    apply_reset(12);
    wait_reset_done();
    if (!transfer_at_cycle22[0])
      fail("stream 0: old frame beat offered through the reset not taken in cycle 22");
    clear_flags_seen();
    wait_sent(0);
    wait_sent(1);
    step(20);
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      send_setup(s, chain[s], 24, 8);
      send_frame(s, scene(24, 8, s + 4), 0, 0);
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != base[s] + 1)
        fail($sformatf("stream %0d: %0d frames after the reset in mid-traffic, expected 1", s, output_frames[s] - base[s]));
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d: error flag after the reset in mid-traffic", s));
    end

    // one-cycle pulse in mid-traffic with the output FIFO holding beats
    for (int s = 0; s < 2; s++)
      send_frame(s, scene(24, 8, s + 6), 0, 0);
    wait_output_beats(0, observed_beats[0] + 40);
    ready_low_remaining[1] = 130;
    step(80);
    ready_low_remaining[0] = 50;
    step(40);
    expect_flag("err_overflow[1]", err_overflow[1], 1'b1, "before the one-cycle reset");
    for (int s = 0; s < 2; s++)
      transfer_at_cycle22[s] = 1'b0;
    apply_reset(1);
    wait_reset_done();
    clear_flags_seen();
    if (!transfer_at_cycle22[0] && !inputs_sent(0))
      fail("stream 0: beat offered through the pulse not taken in cycle 22");
    wait_sent(0);
    wait_sent(1);
    step(40);
    for (int s = 0; s < 2; s++)
      if (observed[s].size() != 0)
        fail($sformatf("stream %0d: output after the one-cycle reset before a new frame", s));
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      send_setup(s, chain[s], 16, 6);
      send_frame(s, scene(16, 6, s + 8), 10, 3);
      send_frame(s, scene(16, 6, s + 10), 0, 0);
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != base[s] + 2)
        fail($sformatf("stream %0d: %0d frames after the pulse, expected 2", s, output_frames[s] - base[s]));
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d: error flag after the pulse", s));
    end

    // FORMAT from reset, with tile 0's s1 in position 4 before the reset and zero after it
    for (int s = 0; s < 2; s++) begin
      chain[s] = new();
      setting = alu_setting(ALU_ADD, 1000 + 500 * s, 0);
      setting.format = 10'h1E4;
      chain[s].add_tile(0, setting);
      chain[s].add_tile(10 + s, outer_rows_setting());
      send_setup(s, chain[s], 12, 6);
      send_frame(s, noise(12, 6, 12));
    end
    wait_quiet();
    apply_reset(12);
    wait_reset_done();
    clear_flags_seen();
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      setting = chain[s].setting[0];
      send_geometry(s, 12, 6, chain[s].drain_slots(12));
      send_selects(s, chain[s]);
      send_tile(s, 10 + s, chain[s].setting[10 + s]);
      // every control word of tile 0 but FORMAT
      send_packet(s, 0, REG_MODE, '{setting.mode_word(), 16'(setting.shift[0]), 16'(setting.shift[1]),
                                    16'(setting.shift[2]), setting.alu_a, setting.alu_b});
      send_frame(s, noise(12, 6, 12));
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != base[s] + 1)
        fail($sformatf("stream %0d: %0d frames with FORMAT from reset, expected 1", s, output_frames[s] - base[s]));
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d: error flag with FORMAT from reset", s));
    end
    if (reset_count != 4)
      fail($sformatf("%0d resets seen, expected 4", reset_count));
  endtask

  // BACK-TO-BACK FRAMES AND CONFIGURATION ORDER
  task automatic test_frames();
    stream_chain chain [2][6];
    int width [6] = '{16, 24, 8, 12, 10, 14};
    int height [6] = '{6, 4, 6, 4, 8, 4};
    input_beat_t setup [$];
    int mark;
    int drain;

    for (int f = 0; f < 6; f++) begin
      tile_setting kernel;
      stream_chain first = new();
      stream_chain second = new();
      kernel = f % 2 == 0 ? demosaic_setting(5, f % 4) : random_kernel(5);
      kernel.alu = f == 4 ? ALU_MAX : ALU_PASS;
      kernel.alu_a = 16'd300;
      kernel.format = f % 2 == 1 ? 10'h3C6 : 10'h3E4;
      first.add_channel(0);
      first.add_tile(3, kernel);
      chain[0][f] = first;
      second.add_channel(1);
      second.add_tile(4, f % 2 == 0 ? demosaic_setting(3, (f + 1) % 4) : random_kernel(3));
      second.add_tile(5, matrix_setting(16 * f));
      second.setting[5].format = f % 2 == 1 ? 10'h3C6 : 10'h3E4;
      chain[1][f] = second;
    end

    for (int s = 0; s < 2; s++) begin
      drain = chain[s][0].drain_slots(24);
      send_setup(s, chain[s][0], width[0], height[0], drain);
      send_frame(s, scene(width[0], height[0], s));
      // next setup straight after the last pixel, last word visible in the frame
      send_setup(s, chain[s][1], width[1], height[1], drain);
      // setup of the third frame in the middle of the second frame's lines
      mark = input_queue[s].size();
      send_setup(s, chain[s][2], width[2], height[2], drain);
      take_beats(s, mark, setup);
      send_frame_with(s, scene(width[1], height[1], s + 2), width[1] + 5, setup, s == 1 ? 25 : 0, 3);
      send_frame(s, scene(width[2], height[2], s + 4), s == 1 ? 25 : 0, 3);
      // no setup between the third and fourth frames
      send_frame(s, scene(width[2], height[2], s + 6));
    end
    // last frame before a pause must leave whole
    wait_quiet();
    for (int s = 0; s < 2; s++)
      if (output_frames[s] != 4)
        fail($sformatf("stream %0d: %0d frames out before the pause, expected 4", s, output_frames[s]));

    // packet immediately followed by a frame start after a pause
    send_setup(0, chain[0][3], width[3], height[3], chain[0][3].drain_slots(24));
    send_frame(0, noise(width[3], height[3], 12));
    send_setup_without_geometry(1, chain[1][3]);
    send_packet(1, UNIT_GEOMETRY, REG_WIDTH, '{16'(width[3]), 16'(height[3])});
    send_frame(1, noise(width[3], height[3], 12));
    wait_quiet();

    // knot and coefficient packets last
    for (int s = 0; s < 2; s++) begin
      tile_setting setting;
      int tile;
      tile = s == 0 ? 3 : 5;
      setting = chain[s][4].setting[tile];
      setting.lookup = 1'b1;
      setting.set_gamma_knots(0.6);
      setting.knot[32] = 16'd4321;
      send_setup(s, chain[s][4], width[4], height[4], chain[s][4].drain_slots(24));
      // words past register 255 and writes to absent units are ignored
      send_packet(s, tile, 250, '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                  16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF});
      send_packet(s, TILE_COUNT, REG_MODE, '{16'h00FF, 16'h0001});
      send_packet(s, 200, 0, '{16'h1234});
      send_packet(s, UNIT_GEOMETRY, 3, '{16'h0010, 16'h0010});
      send_packet(s, tile, REG_KNOT + 32, '{16'd50000});
      send_frame(s, scene(width[4], height[4], s + 14));
      setting = chain[s][5].setting[tile];
      setting.set_lane(3, 8, -100, 0);
      send_setup(s, chain[s][5], width[5], height[5], chain[s][5].drain_slots(24));
      send_packet(s, tile, REG_COEF + 35, '{16'h0400});
      send_frame(s, noise(width[5], height[5], 16));
    end
    wait_quiet();
    for (int s = 0; s < 2; s++)
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
  endtask

  // FRAMING ERRORS
  localparam int CLEAN_FRAME = 0;
  localparam int MISSING_ROW = 1;
  localparam int CUT_ROW = 2;
  localparam int SHORT_LINE = 3;
  localparam int LONG_LINE = 4;
  localparam int LONG_LAST_LINE = 5;
  localparam int EXTRA_ROWS = 6;
  localparam int WIDTH_ABOVE = 7;
  localparam int SIZES_BELOW = 8;
  localparam int HEIGHT_ABOVE = 9;
  localparam int LONG_CUT_ROW = 10;

  function automatic string error_name(int kind);
    string names [11] = '{"a clean frame", "a missing row", "a frame start in mid-row", "a short line",
                          "a long line", "a long last line", "extra rows", "WIDTH 4097", "WIDTH 7 and HEIGHT 3",
                          "WIDTH 16 and HEIGHT 4097", "a frame start among a long line's dropped beats"};
    return names[kind];
  endfunction

  // One frame of stream s carrying the error kind; a damaged frame is followed by a clean one
  task automatic send_error_frame(int s, int kind, int width, int height, int index);
    frame_image image;
    image = scene(width, height, index);
    case (kind)
      MISSING_ROW: begin
        send_rows(s, image, 0, height - 2);
        send_frame(s, scene(width, height, index + 50));
      end
      CUT_ROW: begin
        send_rows(s, image, 0, 2);
        for (int column = 0; column < 5; column++)
          push_beat(s, image.at(3, column), 1'b0, 2'b00);
        send_frame(s, scene(width, height, index + 50), 15, 2);
      end
      LONG_CUT_ROW: begin
        send_rows(s, image, 0, 2);
        for (int column = 0; column < width + 3; column++)
          push_beat(s, 16'(column * 811), 1'b0, 2'b00);
        send_frame(s, scene(width, height, index + 50));
      end
      SHORT_LINE: send_rows(s, image, 0, height - 1, 1, width - 5);
      LONG_LINE: send_rows(s, image, 0, height - 1, 2, width + 4);
      LONG_LAST_LINE: send_rows(s, image, 0, height - 1, height - 1, width + 3);
      EXTRA_ROWS: begin
        send_frame(s, image);
        send_rows(s, scene(width, 2, index + 50), 1, 1);
        send_rows(s, scene(width, 2, index + 60), 1, 1);
      end
      default: send_frame(s, image, 10, 2);
    endcase
  endtask

  task automatic test_framing();
    int error_order [12] = '{CLEAN_FRAME, SHORT_LINE, LONG_LINE, MISSING_ROW, LONG_LAST_LINE, CUT_ROW, EXTRA_ROWS,
                             LONG_CUT_ROW, WIDTH_ABOVE, SIZES_BELOW, HEIGHT_ABOVE, CLEAN_FRAME};
    stream_chain chain [2];
    int kind [2];
    int width [2];
    int base [2];
    int height;
    height = 6;
    for (int s = 0; s < 2; s++) begin
      chain[s] = new();
      chain[s].add_channel(s);
      chain[s].add_tile(s, demosaic_setting(s == 0 ? 5 : 3, s));
      width[s] = 12;
      send_setup(s, chain[s], width[s], height, chain[s].drain_slots(16));
    end

    // stream 1 runs the same errors one step behind stream 0
    for (int step_index = 0; step_index <= 12; step_index++) begin
      kind[0] = step_index < 12 ? error_order[step_index] : CLEAN_FRAME;
      kind[1] = step_index > 0 ? error_order[step_index - 1] : CLEAN_FRAME;
      clear_flags_seen();

      // refused geometry sets err_format at once
      for (int s = 0; s < 2; s++)
        case (kind[s])
          WIDTH_ABOVE: send_packet(s, UNIT_GEOMETRY, REG_WIDTH, '{16'd4097});
          SIZES_BELOW: send_packet(s, UNIT_GEOMETRY, REG_WIDTH, '{16'd7, 16'd3});
          HEIGHT_ABOVE: begin
            send_packet(s, UNIT_GEOMETRY, REG_WIDTH, '{16'd16, 16'd4097});
            width[s] = 16;
          end
          default: ;
        endcase
      if (kind[0] inside {[WIDTH_ABOVE:HEIGHT_ABOVE]} || kind[1] inside {[WIDTH_ABOVE:HEIGHT_ABOVE]}) begin
        wait_sent(0);
        wait_sent(1);
        step(20);
        for (int s = 0; s < 2; s++)
          if (kind[s] >= WIDTH_ABOVE && kind[s] <= HEIGHT_ABOVE)
            check_format_flag(s, 1, $sformatf("right after %s", error_name(kind[s])));
      end

      for (int s = 0; s < 2; s++)
        send_error_frame(s, kind[s], width[s], height, 10 * step_index + s);
      wait_quiet();

      for (int s = 0; s < 2; s++) begin
        if (kind[s] == MISSING_ROW || kind[s] == CUT_ROW || kind[s] == LONG_CUT_ROW) begin
          if (!format_seen[s])
            fail($sformatf("err_format[%0d] never set for %s", s, error_name(kind[s])));
          check_format_flag(s, 0, $sformatf("after the clean frame that follows %s", error_name(kind[s])));
        end else begin
          check_format_flag(s, kind[s] != CLEAN_FRAME, $sformatf("after %s", error_name(kind[s])));
        end
      end
    end

    // widths whose only bit from bit 3 up is bit 9 are in range
    clear_flags_seen();
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      width[s] = s == 0 ? 518 : 512;
      chain[s] = tile_chain(s, outer_rows_setting());
      send_setup(s, chain[s], width[s], 4);
      send_frame(s, scene(width[s], 4, 200 + s));
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (format_seen[s])
        fail($sformatf("err_format[%0d] set by WIDTH %0d", s, width[s]));
      check_format_flag(s, 0, $sformatf("after a frame of WIDTH %0d", width[s]));
      if (output_frames[s] != base[s] + 1)
        fail($sformatf("stream %0d: %0d frames of WIDTH %0d out, expected 1", s, output_frames[s] - base[s], width[s]));
    end

    for (int s = 0; s < 2; s++)
      if (overflow_seen[s])
        fail($sformatf("err_overflow[%0d] set", s));
  endtask

  // BORDERS OF FLAT BAYER FIELDS
  task automatic test_borders();
    int field [5][3] = '{'{1000, 0, 0}, '{0, 1000, 0}, '{0, 0, 1000}, '{4095, 2048, 100}, '{65535, 0, 65535}};
    stream_chain chain [2];
    frame_image image;
    int width;
    int height;
    int index;

    for (int s = 0; s < 2; s++)
      flat_check[s] = 1'b1;
    index = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int s = 0; s < 2; s++) begin
        chain[s] = new();
        chain[s].add_channel(s);
        chain[s].add_tile(s == 0 ? 0 : 6, demosaic_setting(s == 0 ? 5 : 3, phase));
      end
      for (int f = 0; f < 5; f++) begin
        width = index % 2 == 0 ? 10 : 12;
        height = index % 3 == 0 ? 8 : 6;
        index++;
        for (int s = 0; s < 2; s++) begin
          send_setup(s, chain[s], width, height, chain[s].drain_slots(12));
          image = new(width, height);
          image.fill_flat_bayer(phase, field[f][0], field[f][1], field[f][2]);
          flat_color[s].push_back({16'(field[f][2]), 16'(field[f][1]), 16'(field[f][0])});
          send_frame(s, image, s == 1 ? 10 : 0, 2);
        end
      end
    end
    wait_quiet();
    for (int s = 0; s < 2; s++)
      if (output_frames[s] != 20)
        fail($sformatf("stream %0d: %0d flat frames out, expected 20", s, output_frames[s]));
  endtask

  // OUTPUT BACK-PRESSURE
  task automatic test_backpressure();
    stream_chain chain [2];
    int width;
    int height;
    longint stall_end [2];
    width = 64;
    height = 10;
    chain[0] = camera_chain(0, 0, 1, 2, 0);
    chain[1] = camera_chain(1, 6, 7, 8, 2);
    for (int s = 0; s < 2; s++)
      send_setup(s, chain[s], width, height);

    // tready low for 64 cycles at the full rate, twice at either parity, on both streams
    for (int s = 0; s < 2; s++)
      send_frame(s, scene(width, height, s));
    wait_output_beats(0, 60);
    for (int window = 0; window < 2; window++) begin
      step(window);
      ready_low_remaining[0] = 64;
      step(window == 0 ? 5 : 30);
      ready_low_remaining[1] = 64;
      step(window == 0 ? 60 : 35);
      // a FIFO that held the whole stall drains at one beat a cycle
      stall_end[0] = observed_beats[0];
      step(window == 0 ? 5 : 30);
      stall_end[1] = observed_beats[1];
      step(window == 0 ? 59 : 34);
      if (observed_beats[0] - stall_end[0] < 56)
        fail($sformatf("stream 0: %0d beats in the 64 cycles after the stall, so the stall was not at the full rate",
                       observed_beats[0] - stall_end[0]));
      step(window == 0 ? 5 : 30);
      if (observed_beats[1] - stall_end[1] < 56)
        fail($sformatf("stream 1: %0d beats in the 64 cycles after the stall, so the stall was not at the full rate",
                       observed_beats[1] - stall_end[1]));
      step(100);
    end
    wait_quiet();
    if (overflow_seen[0] || overflow_seen[1])
      fail("err_overflow set by tready low for 64 cycles");

    // tready low for 2000 cycles cuts the frame, the next one is whole
    ready_percent[1] = 80;
    ready_burst[1] = 3;
    allow_cut[0] = 1'b1;
    for (int s = 0; s < 2; s++)
      send_frame(s, scene(width, height, s + 2));
    wait_output_beats(0, observed_beats[0] + 100);
    ready_low_remaining[0] = 2000;
    step(2000);
    expect_flag("err_overflow[0]", err_overflow[0], 1'b1, "after tready low for 2000 cycles");
    step(200);
    for (int s = 0; s < 2; s++)
      send_frame(s, scene(width, height, s + 4));
    wait_quiet();
    if (cut_frames[0] != 1)
      fail($sformatf("stream 0: %0d frames cut short, expected 1", cut_frames[0]));
    expect_flag("err_overflow[0]", err_overflow[0], 1'b0, "after a whole frame that follows a cut one");
    if (overflow_seen[1])
      fail("err_overflow[1] set by the stall of stream 0");

    // stream 1 cut short while stream 0 runs on
    ready_percent[1] = 100;
    ready_burst[1] = 0;
    clear_flags_seen();
    allow_cut[1] = 1'b1;
    for (int s = 0; s < 2; s++)
      send_frame(s, scene(width, height, s + 6));
    wait_output_beats(1, observed_beats[1] + 200);
    ready_low_remaining[1] = 300;
    step(300);
    expect_flag("err_overflow[1]", err_overflow[1], 1'b1, "after tready low for 300 cycles");
    wait_sent(1);
    step(150);
    send_frame(1, scene(width, height, 8));
    wait_quiet();
    if (cut_frames[1] != 1)
      fail($sformatf("stream 1: %0d frames cut short, expected 1", cut_frames[1]));
    if (overflow_seen[0])
      fail("err_overflow[0] set by the stall of stream 1");
    expect_flag("err_overflow[1]", err_overflow[1], 1'b0, "after a whole frame that follows a cut one");
    if (output_frames[0] != 4 || output_frames[1] != 5)
      fail($sformatf("%0d and %0d frames out, expected 4 and 5", output_frames[0], output_frames[1]));
    if (format_seen[0] || format_seen[1])
      fail("err_format set");
  endtask

  // CHAINS MIXING TILES AND CHANNELS
  task automatic test_chain();
    stream_chain chain [2];
    tile_setting setting;

    // both streams through shared tiles and their own channels
    chain[0] = new();
    chain[0].add_tile(2, alu_setting(ALU_ADD, 100, 0));
    chain[0].add_channel(0);
    chain[0].add_tile(7, random_kernel(5));
    chain[0].add_tile(8, matrix_setting(64));
    chain[0].add_tile(9, tone_setting());
    chain[1] = new();
    chain[1].add_channel(1);
    chain[1].add_tile(8, random_kernel(3));
    chain[1].add_tile(2, matrix_setting(0));
    chain[1].add_tile(3, alu_setting(ALU_ABSDIFF, 2000, 0));
    for (int s = 0; s < 2; s++)
      send_setup(s, chain[s], 20, 6);
    // tile 10 also listens to tile 7 for stream 0 and goes nowhere
    send_packet(0, UNIT_CROSSBAR, 10, '{16'h17});
    send_tile(0, 10, demosaic_setting(5, 1));
    for (int f = 0; f < 2; f++) begin
      send_frame(0, scene(20, 6, f), f == 1 ? 20 : 0, 2);
      send_frame(1, noise(20, 6, 12), f == 0 ? 20 : 0, 2);
    end
    wait_quiet();

    // stream 1 gives up its channel, then stream 0 makes two passes
    chain[1] = new();
    chain[1].add_tile(4, alu_setting(ALU_SHIFT, 2, 0));
    chain[1].add_tile(5, matrix_setting(10));
    send_bind(1, 1, 1'b0);
    send_setup(1, chain[1], 16, 6);
    send_frame(1, noise(16, 6, 14));
    wait_frame_starts(1, 3);
    step(100);
    chain[0] = new();
    chain[0].add_channel(0);
    chain[0].add_tile(0, random_kernel(5));
    chain[0].add_channel(1);
    setting = demosaic_setting(3, 2);
    setting.alu = ALU_CLAMP;
    setting.alu_a = 16'd100;
    setting.alu_b = 16'd30000;
    chain[0].add_tile(1, setting);
    send_setup(0, chain[0], 18, 8, chain[0].drain_slots(20));
    for (int f = 0; f < 2; f++) begin
      send_frame(0, scene(18, 8, f + 2), f == 1 ? 20 : 0, 3);
      send_frame(1, noise(16, 6, 14), 30, 2);
    end
    wait_quiet();
    for (int s = 0; s < 2; s++)
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
    if (output_frames[0] != 4 || output_frames[1] != 5)
      fail($sformatf("frames out %0d and %0d, expected 4 and 5", output_frames[0], output_frames[1]));
  endtask

  // CHANNEL OWNERSHIP
  task automatic test_binding();
    stream_chain chain [2];

    // both streams ask for free channel 0, stream 0 applies first
    chain[0] = new();
    chain[0].add_channel(0);
    chain[0].add_tile(0, demosaic_setting(5, 0));
    chain[1] = tile_chain(1, matrix_setting(0));
    send_setup(0, chain[0], 16, 6);
    send_frame(0, scene(16, 6, 0));
    wait_frame_starts(0, 1);
    step(60);
    send_setup(1, chain[1], 16, 4);
    send_bind(1, 0, 1'b1);
    send_frame(1, noise(16, 4));
    wait_quiet();
    if (format_seen[0])
      fail("err_format[0] set although stream 0 applied first");
    check_format_flag(1, 1, "after a refused binding");
    send_frame(0, scene(16, 6, 1));
    send_frame(1, noise(16, 4));
    wait_quiet();
    check_format_flag(1, 1, "after a second apply with the refused binding pending");
    check_format_flag(0, 0, "for the owner of channel 0");

    // stream 0 releases, stream 1 binds, stream 0 applies first: granted
    chain[0] = tile_chain(2, alu_setting(ALU_MIN, 3000, 0));
    send_bind(0, 0, 1'b0);
    send_setup(0, chain[0], 16, 6);
    wait_sent(0);
    chain[1] = new();
    chain[1].add_channel(0);
    chain[1].add_tile(1, demosaic_setting(5, 3));
    send_setup(1, chain[1], 16, 6);
    wait_sent(1);
    step(20);
    send_frame(0, scene(16, 6, 2));
    wait_frame_starts(0, 3);
    step(60);
    send_frame(1, scene(16, 6, 3));
    wait_quiet();
    check_format_flag(1, 0, "after the hand-over of channel 0");
    check_format_flag(0, 0, "after releasing channel 0");

    // stream 0 asks for channel 0, which stream 1 now owns
    send_bind(0, 0, 1'b1);
    send_frame(0, scene(16, 6, 8));
    wait_quiet();
    check_format_flag(0, 1, "after asking for channel 0 that stream 1 owns");
    send_bind(0, 0, 1'b0);
    send_frame(0, scene(16, 6, 9));
    wait_quiet();
    check_format_flag(0, 0, "after withdrawing the binding of channel 0");
    check_format_flag(1, 0, "while stream 1 owns channel 0");
    clear_flags_seen();

    // stream 0 asks for channel 1 while stream 1 uses it in mid-frame
    chain[1] = new();
    chain[1].add_channel(1);
    chain[1].add_tile(5, random_kernel(5));
    chain[1].add_tile(6, matrix_setting(32));
    send_bind(1, 0, 1'b0);
    send_setup(1, chain[1], 32, 14);
    send_frame(1, scene(32, 14, 4));
    send_frame(1, scene(32, 14, 5), 10, 2);
    wait_frame_starts(1, 4);
    wait_output_beats(1, observed_beats[1] + 64);
    send_bind(0, 1, 1'b1);
    send_frame(0, scene(16, 6, 6));
    wait_sent(0);
    step(100);
    if (!format_seen[0])
      fail("err_format[0] not set by a binding of the channel that stream 1 owns");
    wait_quiet();
    check_format_flag(0, 1, "after the refused binding of channel 1");
    send_bind(0, 1, 1'b0);
    send_frame(0, scene(16, 6, 7));
    wait_quiet();
    check_format_flag(0, 0, "after withdrawing the binding of channel 1");
    if (format_seen[1])
      fail("err_format[1] set while stream 1 owned its channel");
    if (output_frames[1] != 5)
      fail($sformatf("stream 1: %0d frames out, expected 5", output_frames[1]));

    // stream 1 hands channel 1 to stream 0, then asks for it again
    chain[1] = tile_chain(7, alu_setting(ALU_ABSDIFF, 1000, 0));
    send_bind(1, 1, 1'b0);
    send_setup(1, chain[1], 12, 4);
    send_frame(1, noise(12, 4, 14));
    wait_frame_starts(1, 6);
    step(60);
    chain[0] = new();
    chain[0].add_channel(1);
    chain[0].add_tile(8, random_kernel(3));
    send_setup(0, chain[0], 12, 6);
    send_frame(0, scene(12, 6, 10));
    wait_frame_starts(0, frame_starts_accepted[0] + 1);
    step(60);
    clear_flags_seen();
    send_bind(1, 1, 1'b1);
    send_frame(1, noise(12, 4, 14));
    wait_frame_starts(1, frame_starts_accepted[1] + 1);
    step(60);
    // the refusal sets the flag of the stream that asks, never the owner's
    check_format_flag(1, 1, "right after asking for channel 1 that stream 0 owns");
    check_format_flag(0, 0, "right after stream 1 was refused channel 1");
    send_frame(0, scene(12, 6, 11));
    wait_quiet();
    check_format_flag(1, 1, "after asking for channel 1 that stream 0 owns");
    check_format_flag(0, 0, "while stream 0 owns channel 1");
    if (format_seen[0])
      fail("err_format[0] set by the refused binding of stream 1");
  endtask

  // ALU OPERAND EDGES

  // Matrix that copies sample 0 to all three MAC outputs, so that every ALU lane sees the frame
  function automatic tile_setting copy_setting();
    tile_setting setting = new();
    setting.mac = MAC_MATRIX;
    setting.clear_lanes();
    setting.set_shifts(10);
    for (int b = 0; b < 4; b++)
      for (int o = 0; o < 3; o++)
        setting.set_lane(b, 3 * o, 1024, o);
    return setting;
  endfunction

  // Frame of 8 x 4 samples that starts with each threshold of the operation, one below it
  // and one above, then the sample range's ends; the rest is random
  function automatic frame_image alu_edge_frame(int operation, logic [15:0] operand_a, logic [15:0] operand_b);
    frame_image image;
    int threshold [$];
    int index;
    image = noise(8, 4, 16);
    case (operation)
      ALU_CLAMP: threshold = '{int'(operand_a), int'(operand_b)};
      // the sum leaves the range at this sample, above for a positive A and below for a negative one
      ALU_ADD: threshold = '{65536 - int'(operand_a)};
      ALU_SHIFT: threshold = '{1 << (16 - int'(operand_a[3:0]))};
      default: threshold = '{int'(operand_a)};
    endcase
    index = 0;
    foreach (threshold[i])
      for (int offset = -1; offset <= 1; offset++) begin
        image.sample[index] = 16'(threshold[i] + offset);
        index++;
      end
    image.sample[index] = 16'h0000;
    image.sample[index + 1] = 16'hFFFF;
    return image;
  endfunction

  task automatic test_alu();
    int operation [2][4] = '{'{ALU_CLAMP, ALU_ABSDIFF, ALU_ADD, ALU_SHIFT},
                             '{ALU_CLAMP, ALU_CLAMP, ALU_MIN, ALU_ADD}};
    logic [15:0] operand_a [2][4] = '{'{16'h5555, 16'hAAAA, 16'h2AAB, 16'd4},
                                      '{16'h2AAA, 16'hAAAA, 16'hD555, 16'hAAAB}};
    logic [15:0] operand_b [2][4] = '{'{16'hAAAA, 16'h0000, 16'h0000, 16'h0000},
                                      '{16'hD555, 16'h5555, 16'h0000, 16'h0000}};
    logic [15:0] lanes [$];
    int tile;
    tile_setting setting;
    stream_chain chain;

    // every tile in both contexts, with complementary operand bits in the two streams
    for (int round = 0; round < TILE_COUNT; round++)
      for (int s = 0; s < 2; s++) begin
        tile = s == 0 ? round : (round + TILE_COUNT / 2) % TILE_COUNT;
        setting = copy_setting();
        chain = tile_chain(tile, setting);
        if (round == 0)
          send_geometry(s, 8, 4, chain.drain_slots(8));
        send_selects(s, chain);
        // the lookup stays off, so its knots are left as they are
        lanes.delete();
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 9; i++)
            lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
        send_packet(s, tile, REG_COEF, lanes);
        for (int f = 0; f < 4; f++) begin
          setting.alu = operation[s][f];
          setting.alu_a = operand_a[s][f];
          setting.alu_b = operand_b[s][f];
          send_tile_control(s, tile, setting);
          send_frame(s, alu_edge_frame(operation[s][f], operand_a[s][f], operand_b[s][f]));
        end
      end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != 4 * TILE_COUNT)
        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s], 4 * TILE_COUNT));
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
    end
  endtask

  // STEP

  // Matrix that gives each ALU lane its own link sample, lane o taking sample o
  function automatic tile_setting lane_setting();
    tile_setting setting = new();
    setting.mac = MAC_MATRIX;
    setting.clear_lanes();
    setting.set_shifts(10);
    for (int b = 0; b < 4; b++)
      for (int o = 0; o < 3; o++)
        setting.set_lane(b, 4 * o, 1024, o);
    return setting;
  endfunction

  function automatic tile_setting step_setting(tile_setting setting, logic [15:0] operand_a, logic [15:0] operand_b);
    setting.alu = ALU_STEP;
    setting.alu_a = operand_a;
    setting.alu_b = operand_b;
    return setting;
  endfunction

  // Every sample is the threshold, one below or above it, a range end or random
  function automatic frame_image step_frame(int width, int height, logic [15:0] threshold);
    frame_image image;
    image = noise(width, height, 16);
    foreach (image.sample[i])
      case (stimulus_random.range(0, 5))
        0: image.sample[i] = threshold - 16'd1;
        1: image.sample[i] = threshold;
        2: image.sample[i] = threshold + 16'd1;
        3: image.sample[i] = 16'h0000;
        4: image.sample[i] = 16'hFFFF;
        default: ;
      endcase
    return image;
  endfunction

  task automatic test_step();
    logic [15:0] operand_a [2][4] = '{'{16'h5555, 16'h0000, 16'hFFFF, 16'h8000},
                                      '{16'hAAAA, 16'hFFFF, 16'h0000, 16'h7FFF}};
    logic [15:0] operand_b [2][4] = '{'{16'hAAAA, 16'hFFFF, 16'h5A5A, 16'h0000},
                                      '{16'h5555, 16'hFFFF, 16'hA5A5, 16'h0000}};
    logic [15:0] lanes [$];
    int tile;
    int frames;
    int base [2];
    tile_setting setting;
    stream_chain chain [2];

    for (int s = 0; s < 2; s++)
      base[s] = output_frames[s];

    // operand edges in every tile and both contexts, all lanes on the same sample
    for (int round = 0; round < TILE_COUNT; round++)
      for (int s = 0; s < 2; s++) begin
        tile = s == 0 ? round : (round + TILE_COUNT / 2) % TILE_COUNT;
        setting = copy_setting();
        chain[s] = tile_chain(tile, setting);
        if (round == 0)
          send_geometry(s, 8, 4, chain[s].drain_slots(8));
        send_selects(s, chain[s]);
        lanes.delete();
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 9; i++)
            lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
        send_packet(s, tile, REG_COEF, lanes);
        for (int f = 0; f < 4; f++) begin
          setting = step_setting(setting, operand_a[s][f], operand_b[s][f]);
          send_tile_control(s, tile, setting);
          send_frame(s, alu_edge_frame(ALU_STEP, operand_a[s][f], operand_b[s][f]));
        end
      end
    wait_quiet();
    frames = 4 * TILE_COUNT;

    // tile 0 steps in both contexts behind a channel, each lane on its own row,
    // with other operations in the tiles before and after
    chain[0] = new();
    chain[0].add_tile(5, alu_setting(ALU_MIN, 60000, 0));
    chain[0].add_channel(0);
    chain[0].add_tile(0, step_setting(lane_setting(), 16'h3000, 16'hC0DE));
    chain[0].add_tile(6, alu_setting(ALU_ABSDIFF, 16'h1000, 0));
    chain[1] = new();
    chain[1].add_tile(8, alu_setting(ALU_MAX, 16'h0100, 0));
    chain[1].add_channel(1);
    chain[1].add_tile(0, step_setting(lane_setting(), 16'h9000, 16'h7FFF));
    chain[1].add_tile(9, alu_setting(ALU_SHIFT, 16'h0011, 0));
    chain[1].setting[0].lookup = 1'b1;
    chain[1].setting[0].set_gamma_knots(1.0 / 2.2);
    for (int s = 0; s < 2; s++)
      send_setup(s, chain[s], 12, 6);
    for (int f = 0; f < 2; f++) begin
      send_frame(0, step_frame(12, 6, 16'h3000), f == 1 ? 20 : 0, 2);
      send_frame(1, step_frame(12, 6, 16'h9000), f == 0 ? 20 : 0, 2);
    end
    wait_quiet();
    frames += 2;

    // the channels given up; tile 0 steps for stream 0 and clamps for stream 1 ahead
    // of a step in tile 1, with pass, add and lookup after the steps
    for (int s = 0; s < 2; s++)
      send_bind(s, s, 1'b0);
    chain[0] = new();
    chain[0].add_tile(0, step_setting(copy_setting(), 16'h00FF, 16'hFFFF));
    chain[0].add_tile(3, alu_setting(ALU_ADD, -1, 0));
    chain[1] = new();
    setting = copy_setting();
    setting.alu = ALU_CLAMP;
    setting.alu_a = 16'h0100;
    setting.alu_b = 16'hFF00;
    chain[1].add_tile(0, setting);
    chain[1].add_tile(1, alu_setting(ALU_STEP, 16'h8000, 16'h5555));
    setting = new();
    setting.lookup = 1'b1;
    setting.set_gamma_knots(1.0 / 2.2);
    chain[1].add_tile(2, setting);
    for (int s = 0; s < 2; s++)
      send_setup(s, chain[s], 10, 6);
    for (int f = 0; f < 2; f++) begin
      send_frame(0, step_frame(10, 6, 16'h00FF));
      send_frame(1, step_frame(10, 6, 16'h8000));
    end
    wait_quiet();
    frames += 2;

    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] - base[s] != frames)
        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s] - base[s], frames));
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
    end
  endtask

  // RESERVED MODE

  // Frame f writes these MODE words to each stream's context of one tile, each in a
  // packet of its own (0 is an empty slot). A refused word must show if the tile takes
  // it, whatever its reserved window or MAC setting does. With ALU_A at 0 the step
  // gives ALU_B for every sample and min gives 0, so each refused word carries the
  // operation whose result differs from that of the pending MODE. Frames 6 and 7 write
  // to one stream alone.
  localparam int RESERVED_FRAMES = 12;
  localparam int RESERVED_ALU_FRAME = 10;

  task automatic test_reserved();
    logic [7:0] mode_words [2][RESERVED_FRAMES][2] = '{
      '{'{8'h73, 0}, '{8'h7C, 0}, '{8'h7F, 0}, '{8'h77, 8'h78}, '{8'h08, 8'h7B}, '{8'h7D, 8'h7E},
        '{0, 0}, '{8'h78, 8'h23}, '{8'h24, 0}, '{8'h7F, 0}, '{8'h74, 0}, '{8'h08, 0}},
      '{'{8'h2C, 0}, '{8'h23, 0}, '{8'h2F, 0}, '{8'h2B, 8'h08}, '{8'h78, 8'h2E}, '{8'h2D, 8'h27},
        '{8'h28, 8'h7F}, '{0, 0}, '{8'h74, 0}, '{8'h2F, 0}, '{8'h28, 0}, '{8'h08, 0}}
    };
    logic [15:0] lanes [$];
    int base [2];
    tile_setting setting;
    stream_chain chain;

    clear_flags_seen();
    for (int s = 0; s < 2; s++)
      base[s] = output_frames[s];

    // every tile, both contexts at once
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      // stream 0 starts on the matrix copy with pass, stream 1 on the copy with the step
      for (int s = 0; s < 2; s++) begin
        setting = copy_setting();
        setting.alu = s == 0 ? ALU_PASS : ALU_STEP;
        setting.alu_a = 16'd0;
        setting.alu_b = s == 0 ? 16'hC000 + 16'(tile) : 16'h3000 + 16'(tile);
        chain = tile_chain(tile, setting);
        if (tile == 0)
          send_geometry(s, 8, 4, chain.drain_slots(8));
        send_selects(s, chain);
        lanes.delete();
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 9; i++)
            lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
        send_packet(s, tile, REG_COEF, lanes);
        send_tile_control(s, tile, setting);
        send_frame(s, noise(8, 4, 16));
      end

      for (int f = 0; f < RESERVED_FRAMES; f++)
        for (int s = 0; s < 2; s++) begin
          for (int w = 0; w < 2; w++)
            if (mode_words[s][f][w] != 0)
              send_packet(s, tile, REG_MODE, '{16'(mode_words[s][f][w])});
          // a refused MODE heads the packet, and the words after it are taken
          if (f == RESERVED_ALU_FRAME)
            send_packet(s, tile, REG_MODE, s == 0 ? '{16'h0023, 16'd10, 16'd10, 16'd10, 16'd0, 16'h1357 + 16'(tile)}
                                                  : '{16'h0073, 16'd10, 16'd10, 16'd10, 16'h4000, 16'hFFFF});
          send_frame(s, noise(8, 4, 16));
        end
      wait_quiet();
    end

    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] - base[s] != TILE_COUNT * (RESERVED_FRAMES + 1))
        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s] - base[s],
                       TILE_COUNT * (RESERVED_FRAMES + 1)));
      // a refused MODE sets no flag
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
    end
  endtask

  // ODD GEOMETRY

  typedef struct {
    int first;         // REG_WIDTH or REG_HEIGHT
    int count;         // words in the packet, 1 or 2
    int word [2];
    int width;         // geometry of the frame that follows
    int height;
    bit refused;
  } geometry_step_t;

  function automatic string geometry_step_name(geometry_step_t current);
    string name;
    name = $sformatf("%s %0d", current.first == REG_WIDTH ? "WIDTH" : "HEIGHT", current.word[0]);
    if (current.count == 2)
      name = $sformatf("%s and %0d", name, current.word[1]);
    return name;
  endfunction

  task automatic check_output_size(int s, int width, int height, string when);
    if (output_line_beats[s] != width || output_row[s] != height)
      fail($sformatf("stream %0d: last frame out %0d x %0d %s, expected %0d x %0d", s, output_line_beats[s],
                     output_row[s], when, width, height));
  endtask

  // Stream 0 takes WIDTH 4096 and stream 1 HEIGHT 4096. Each step writes one packet and
  // sends one frame. A refused step on a small frame is followed by a frame with no
  // write, which clears err_format. The large frames run back to back, so WIDTH 4097
  // and HEIGHT 4097 find err_format already set and only their apply shows the flag.
  localparam int GEOMETRY_STEPS = 13;

  task automatic test_geometry();
    geometry_step_t steps [2][GEOMETRY_STEPS] = '{
      '{'{REG_WIDTH, 1, '{9, 0}, 12, 6, 1}, '{REG_WIDTH, 1, '{8, 0}, 8, 6, 0},
        '{REG_WIDTH, 1, '{7, 0}, 8, 6, 1}, '{REG_HEIGHT, 1, '{5, 0}, 8, 6, 1},
        '{REG_HEIGHT, 1, '{4, 0}, 8, 4, 0}, '{REG_HEIGHT, 1, '{3, 0}, 8, 4, 1},
        '{REG_WIDTH, 2, '{11, 6}, 8, 6, 1}, '{REG_WIDTH, 2, '{14, 7}, 14, 6, 1},
        '{REG_WIDTH, 1, '{13, 0}, 14, 6, 1}, '{REG_WIDTH, 2, '{4096, 4}, 4096, 4, 0},
        '{REG_WIDTH, 1, '{4095, 0}, 4096, 4, 1}, '{REG_WIDTH, 1, '{4097, 0}, 4096, 4, 1},
        '{REG_WIDTH, 2, '{12, 6}, 12, 6, 0}},
      '{'{REG_HEIGHT, 1, '{5, 0}, 16, 4, 1}, '{REG_HEIGHT, 1, '{7, 0}, 16, 4, 1},
        '{REG_WIDTH, 2, '{8, 4}, 8, 4, 0}, '{REG_WIDTH, 1, '{9, 0}, 8, 4, 1},
        '{REG_WIDTH, 1, '{15, 0}, 8, 4, 1}, '{REG_HEIGHT, 1, '{6, 0}, 8, 6, 0},
        '{REG_WIDTH, 2, '{10, 5}, 10, 6, 1}, '{REG_WIDTH, 2, '{17, 4}, 10, 4, 1},
        '{REG_WIDTH, 2, '{8, 4096}, 8, 4096, 0}, '{REG_HEIGHT, 1, '{4095, 0}, 8, 4096, 1},
        '{REG_HEIGHT, 1, '{4097, 0}, 8, 4096, 1}, '{REG_HEIGHT, 1, '{4, 0}, 8, 4, 0},
        '{REG_HEIGHT, 1, '{3, 0}, 8, 4, 1}}
    };
    int start_width [2] = '{12, 16};
    int start_height [2] = '{6, 4};
    stream_chain chain [2];
    logic [15:0] words [$];
    bit flag_set [2];
    bit settle [2];
    int frames [2];
    geometry_step_t current;
    string name;
    int drain_even [2];
    int drain_odd [2];
    longint gap_even [2];
    stream_chain other_chain [2];
    logic [15:0] select [PORT_COUNT];
    int other_width [2] = '{12, 10};
    int other_height [2] = '{6, 4};

    watchdog_cycles = cycle + 800000;
    clear_flags_seen();
    chain[0] = new();
    chain[0].add_channel(0);
    chain[0].add_tile(2, random_kernel(5));
    chain[1] = new();
    chain[1].add_channel(1);
    chain[1].add_tile(9, random_kernel(3));
    for (int s = 0; s < 2; s++) begin
      send_setup(s, chain[s], start_width[s], start_height[s]);
      send_frame(s, scene(start_width[s], start_height[s], s));
      frames[s] = output_frames[s] + 1;
      flag_set[s] = 1'b0;
    end
    wait_quiet();

    for (int k = 0; k < GEOMETRY_STEPS; k++) begin
      // DRAIN in force during a frame covers the channel at that frame's width
      for (int s = 0; s < 2; s++) begin
        current = steps[s][k];
        words.delete();
        for (int w = 0; w < current.count; w++)
          words.push_back(16'(current.word[w]));
        send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(chain[s].drain_slots(current.width))});
        send_packet(s, UNIT_GEOMETRY, current.first, words);
      end
      wait_sent(0);
      wait_sent(1);
      step(20);
      for (int s = 0; s < 2; s++) begin
        current = steps[s][k];
        name = geometry_step_name(current);
        check_format_flag(s, flag_set[s] | current.refused, $sformatf("right after %s", name));
        send_frame(s, scene(current.width, current.height, 10 * k + s));
        frames[s]++;
      end
      wait_quiet();

      for (int s = 0; s < 2; s++) begin
        current = steps[s][k];
        name = geometry_step_name(current);
        check_format_flag(s, current.refused, $sformatf("after the apply that follows %s", name));
        check_output_size(s, current.width, current.height, $sformatf("after %s", name));
        flag_set[s] = current.refused;
        settle[s] = current.refused && current.width < 4096 && current.height < 4096;
        if (settle[s]) begin
          send_frame(s, scene(current.width, current.height, 10 * k + s + 5));
          frames[s]++;
        end
      end
      if (settle[0] || settle[1]) begin
        wait_quiet();
        for (int s = 0; s < 2; s++)
          if (settle[s]) begin
            check_format_flag(s, 0, $sformatf("after the next apply that follows step %0d", k));
            check_output_size(s, steps[s][k].width, steps[s][k].height, $sformatf("after step %0d", k));
            flag_set[s] = 1'b0;
          end
      end
    end

    // ODD DRAIN
    // DRAIN has no parity rule. Each stream sends two frame pairs back to back, the
    // first under an even DRAIN and the second under an odd one 37 slots longer. The
    // odd write must leave err_format clear, and the gap at the output before the
    // second frame of a pair must grow by two cycles a slot. The receivers are held
    // ready, since a stall would change the gap.
    for (int s = 0; s < 2; s++) begin
      ready_percent[s] = 100;
      ready_burst[s] = 0;
      format_seen[s] = 1'b0;
      current = steps[s][GEOMETRY_STEPS - 1];
      drain_even[s] = 2 * (chain[s].drain_slots(current.width) / 2) + 20;
      drain_odd[s] = drain_even[s] + 37;
      send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(drain_even[s])});
      for (int f = 0; f < 2; f++)
        send_frame(s, scene(current.width, current.height, 300 + 10 * f + s));
      frames[s] += 2;
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      gap_even[s] = output_frame_gap[s];
      send_packet(s, UNIT_GEOMETRY, REG_DRAIN, '{16'(drain_odd[s])});
    end
    wait_sent(0);
    wait_sent(1);
    step(20);
    for (int s = 0; s < 2; s++) begin
      current = steps[s][GEOMETRY_STEPS - 1];
      check_format_flag(s, 0, $sformatf("right after DRAIN %0d", drain_odd[s]));
      for (int f = 0; f < 2; f++)
        send_frame(s, scene(current.width, current.height, 320 + 10 * f + s));
      frames[s] += 2;
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      current = steps[s][GEOMETRY_STEPS - 1];
      check_format_flag(s, 0, $sformatf("after the applies that follow DRAIN %0d", drain_odd[s]));
      check_output_size(s, current.width, current.height, $sformatf("after DRAIN %0d", drain_odd[s]));
      if (format_seen[s])
        fail($sformatf("err_format[%0d] set while DRAIN %0d was pending or in force", s, drain_odd[s]));
      if (gap_even[s] < 0 || output_frame_gap[s] - gap_even[s] != 2 * (drain_odd[s] - drain_even[s]))
        fail($sformatf("stream %0d: frame gap %0d cycles under DRAIN %0d and %0d under DRAIN %0d, expected %0d more",
                       s, gap_even[s], drain_even[s], output_frame_gap[s], drain_odd[s],
                       2 * (drain_odd[s] - drain_even[s])));
    end

    // ODD WORDS IN OTHER UNITS
    // Registers 0 and 1 of the crossbar and the channels take odd words. Stream 0 runs
    // channel 0, tile 1 and tile 0, so crossbar register 0 selects tile 1 (0x11).
    // Stream 1 runs tile 1, channel 1 and tile 9, so register 1 selects stream input 1
    // (0x1F). Each BIND packet carries an odd word on to register 1, which names no
    // register and is ignored.
    other_chain[0] = new();
    other_chain[0].add_channel(0);
    other_chain[0].add_tile(1, random_kernel(5));
    other_chain[0].add_tile(0, matrix_setting(64));
    other_chain[1] = new();
    other_chain[1].add_tile(1, alu_setting(ALU_ADD, 100, 0));
    other_chain[1].add_channel(1);
    other_chain[1].add_tile(9, random_kernel(3));
    for (int s = 0; s < 2; s++) begin
      format_seen[s] = 1'b0;
      other_chain[s].selects(s, select);
      if (select[s][0] !== 1'b1)
        fail($sformatf("stream %0d: crossbar register %0d select 0x%0h is even", s, s, select[s]));
      send_geometry(s, other_width[s], other_height[s], other_chain[s].drain_slots(other_width[s]));
      send_packet(s, UNIT_CHANNEL + s, 0, '{16'd1, 16'h0A5B});
      send_selects(s, other_chain[s]);
      foreach (other_chain[s].unit[i])
        if (other_chain[s].unit[i] < TILE_COUNT)
          send_tile(s, other_chain[s].unit[i], other_chain[s].setting[other_chain[s].unit[i]]);
    end
    wait_sent(0);
    wait_sent(1);
    step(20);
    for (int s = 0; s < 2; s++) begin
      check_format_flag(s, 0, "right after odd crossbar and channel words");
      for (int f = 0; f < 2; f++)
        send_frame(s, scene(other_width[s], other_height[s], 340 + 10 * f + s));
      frames[s] += 2;
    end
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      check_format_flag(s, 0, "after the applies that follow odd crossbar and channel words");
      check_output_size(s, other_width[s], other_height[s], "after odd crossbar and channel words");
      if (format_seen[s])
        fail($sformatf("err_format[%0d] set by odd crossbar and channel words", s));
    end

    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != frames[s])
        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s], frames[s]));
      if (overflow_seen[s])
        fail($sformatf("err_overflow[%0d] set", s));
    end
  endtask

  // RANDOM

  // Every tile in both contexts behind a line buffer, with two further tiles in bypass
  task automatic tile_sweep(int channel [2]);
    int order [2][TILE_COUNT];
    int swap;
    int other;
    int tile;
    int pass_first;
    int pass_second;
    int width;
    int size;
    int operation;
    tile_setting setting;
    tile_setting bypass;
    stream_chain chain;
    frame_image image;

    for (int s = 0; s < 2; s++) begin
      for (int t = 0; t < TILE_COUNT; t++)
        order[s][t] = t;
      for (int t = TILE_COUNT - 1; t > 0; t--) begin
        other = stimulus_random.range(0, t);
        swap = order[s][t];
        order[s][t] = order[s][other];
        order[s][other] = swap;
      end
      send_bind(s, channel[s], 1'b1);
    end

    for (int k = 0; k < TILE_COUNT; k++)
      for (int s = 0; s < 2; s++) begin
        tile = order[s][k];
        do
          pass_first = stimulus_random.range(0, TILE_COUNT - 1);
        while (pass_first == tile);
        do
          pass_second = stimulus_random.range(0, TILE_COUNT - 1);
        while (pass_second == tile || pass_second == pass_first);
        bypass = new();
        setting = new();
        size = stimulus_random.chance(50) ? 5 : 3;
        setting.randomize_kernel(stimulus_random, size);
        // ALU operations rotate over the frames, contexts and seeds
        operation = 1 + (tile + s + 3 * seed) % 6;
        setting.randomize_alu(stimulus_random, operation, 13);
        setting.randomize_knots(stimulus_random);
        chain = new();
        chain.add_channel(channel[s]);
        chain.add_tile(tile, setting);
        chain.add_tile(pass_first, bypass);
        chain.add_tile(pass_second, bypass);
        width = 2 * stimulus_random.range(4, 6);

        // kernel
        send_geometry(s, width, 4, chain.drain_slots(12));
        send_selects(s, chain);
        send_tile(s, tile, setting);
        send_tile_control(s, pass_first, bypass);
        send_tile_control(s, pass_second, bypass);
        image = noise(width, 4, 12);
        send_frame(s, image);

        // matrix on the centre column
        setting.window = stimulus_random.range(0, 2);
        setting.mac = MAC_MATRIX;
        setting.format = 10'h3E4;
        setting.randomize_alu(stimulus_random, 1 + (operation + 1) % 6, 16);
        send_tile_control(s, tile, setting);
        image = noise(width, 4, 16);
        send_frame(s, image);

        // ALU alone over the whole sample range
        setting.window = WINDOW_OFF;
        setting.mac = MAC_BYPASS;
        setting.randomize_alu(stimulus_random, 1 + (operation + 2) % 6, 16);
        send_tile_control(s, tile, setting);
        image = noise(width, 4, 16);
        send_frame(s, image);

        // lookup over the whole sample range
        setting.lookup = 1'b1;
        operation = stimulus_random.chance(50) ? ALU_PASS : 1 + (operation + 3) % 6;
        setting.randomize_alu(stimulus_random, operation, 16);
        send_tile_control(s, tile, setting);
        image = noise(width, 4, 16);
        send_frame(s, image);
      end
  endtask

  // Twelve bypassed tiles and the channel in one chain; over the twelve orders every tile
  // feeds every other tile once, and each run takes the orders of its seed
  task automatic crossbar_pass(int channel [2]);
    int multiplier;
    tile_setting bypass;
    stream_chain chain;
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < TILE_COUNT; t++) begin
        bypass = new();
        send_tile_control(s, t, bypass);
      end
    for (int order = seed % 3 + 1; order <= TILE_COUNT; order += 3)
      for (int s = 0; s < 2; s++) begin
        multiplier = s == 0 ? order : TILE_COUNT + 1 - order;
        chain = new();
        for (int j = 1; j <= TILE_COUNT; j++) begin
          if (j == order)
            chain.add_channel(channel[s]);
          bypass = new();
          chain.add_tile((j * multiplier) % (TILE_COUNT + 1) - 1, bypass);
        end
        send_geometry(s, 8, 4, chain.drain_slots(8));
        send_selects(s, chain);
        send_frame(s, noise(8, 4, 16));
      end

    // input stage straight to the output stage, then through the channel alone
    for (int s = 0; s < 2; s++) begin
      chain = new();
      send_selects(s, chain);
      send_frame(s, noise(8, 4, 16));
      chain.add_channel(channel[s]);
      send_selects(s, chain);
      send_frame(s, noise(8, 4, 16));
    end
  endtask

  function automatic stream_chain random_chain(int s, int channel);
    stream_chain chain = new();
    int count;
    int channel_position;
    int tile;
    bit used [TILE_COUNT];
    tile_setting setting;
    foreach (used[t])
      used[t] = 1'b0;
    count = stimulus_random.range(0, 4);
    channel_position = stimulus_random.chance(65) ? stimulus_random.range(0, count) : -1;
    for (int i = 0; i <= count; i++) begin
      if (i == channel_position)
        chain.add_channel(channel);
      if (i < count) begin
        do
          tile = stimulus_random.range(0, TILE_COUNT - 1);
        while (used[tile]);
        used[tile] = 1'b1;
        setting = new();
        setting.randomize_setting(stimulus_random, 1'b1);
        chain.add_tile(tile, setting);
      end
    end
    return chain;
  endfunction

  task automatic vary_receivers();
    int choice;
    int percent [5] = '{100, 95, 85, 80, 70};
    int burst [5] = '{0, 8, 4, 3, 0};
    while (!finished) begin
      for (int s = 0; s < 2; s++) begin
        choice = pattern_random.range(0, 4);
        ready_percent[s] = percent[choice];
        ready_burst[s] = burst[choice];
      end
      step(pattern_random.range(100, 600));
    end
  endtask

  task automatic test_random();
    int frames;
    stream_chain chain [2][$];
    int width [2][$];
    int height [2][$];
    input_beat_t setup [$];
    int mark;
    int drain;
    int gap_percent;
    int gap_max;
    int bits;
    frame_image image;
    int channel [2];
    int base [2];

    if (!$value$plusargs("frames=%d", frames))
      frames = 3;
    // even seeds give each stream the other's channel
    channel[0] = seed % 2;
    channel[1] = 1 - channel[0];
    for (int s = 0; s < 2; s++)
      allow_cut[s] = 1'b1;
    fork
      vary_receivers();
    join_none
    tile_sweep(channel);
    crossbar_pass(channel);
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      if (base[s] != 4 * TILE_COUNT + 6)
        fail($sformatf("stream %0d: %0d frames out of the tile sweep and crossbar orders, expected %0d", s, base[s],
                       4 * TILE_COUNT + 6));
    end

    // random mappings
    for (int s = 0; s < 2; s++) begin
      for (int f = 0; f < frames; f++) begin
        if (f > 0 && stimulus_random.chance(25))
          chain[s].push_back(chain[s][f - 1]);
        else
          chain[s].push_back(random_chain(s, channel[s]));
        width[s].push_back(2 * stimulus_random.range(4, 20));
        height[s].push_back(2 * stimulus_random.range(2, 4));
      end
    end

    for (int s = 0; s < 2; s++)
      for (int f = 0; f < frames; f++) begin
        drain = chain[s][f].drain_slots(width[s][f]);
        if (f > 0 && chain[s][f - 1].drain_slots(width[s][f - 1]) > drain)
          drain = chain[s][f - 1].drain_slots(width[s][f - 1]);
        if (f == 0 || stimulus_random.chance(50)) begin
          if (!chain[s][f].uses_channel(channel[s]))
            send_bind(s, channel[s], 1'b0);
          send_setup(s, chain[s][f], width[s][f], height[s][f], drain);
          setup.delete();
        end else begin
          mark = input_queue[s].size();
          if (!chain[s][f].uses_channel(channel[s]))
            send_bind(s, channel[s], 1'b0);
          send_setup(s, chain[s][f], width[s][f], height[s][f], drain);
          take_beats(s, mark, setup);
          // the setup goes into the previous frame, which was queued last
          mark = input_queue[s].size() - stimulus_random.range(1, width[s][f - 1] * 2);
          for (int i = setup.size() - 1; i >= 0; i--)
            input_queue[s].insert(mark, setup[i]);
        end
        // one random draw a statement, since argument order is free
        gap_percent = stimulus_random.chance(40) ? 0 : stimulus_random.range(5, 50);
        gap_max = stimulus_random.range(1, 5);
        bits = stimulus_random.chance(50) ? 16 : 12;
        image = noise(width[s][f], height[s][f], bits);
        send_frame(s, image, gap_percent, gap_max);
      end
    wait_quiet(400000);
    for (int s = 0; s < 2; s++) begin
      if (cut_frames[s] > 0 && !overflow_seen[s])
        fail($sformatf("stream %0d: frame cut short without err_overflow", s));
      if (output_frames[s] != base[s] + frames)
        fail($sformatf("stream %0d: %0d frames out, expected %0d", s, output_frames[s], base[s] + frames));
      if (format_seen[s])
        fail($sformatf("stream %0d: err_format set without a format error", s));
    end
  endtask

  // TILE REGISTERS ABOVE THE KNOTS

  // Drops the beats that a failed section leaves, so that the next one compares from its own first beat
  task automatic drop_unmatched(int s);
    logic [47:0] data;
    logic last;
    logic user;
    observed[s].delete();
    skipping[s] = 1'b0;
    while (model.expected_count(s) > 0)
      model.pop_expected(s, data, last, user);
  endtask

  // Geometry reaches a tile only from unit 48, as register 128 + n, so a tile packet
  // at register 128 or above names no register. Each section writes one such packet
  // between the first and second of three frames; stream 0 runs tile 1 and stream 1
  // tile 10, each a 5x5 window in bypass.
  task automatic test_tile_high_registers();
    int tile [2] = '{1, 10};
    int first [4] = '{128, 129, 130, REG_KNOT};
    logic [15:0] word [3] = '{16'h000E, 16'h0008, 16'h000E};
    string name [4] = '{"register 128", "register 129", "register 130", "a knot packet run on to register 129"};
    logic [15:0] words [$];
    tile_setting setting [2];
    stream_chain chain [2];
    int base [2];

    apply_reset(12);
    wait_reset_done();
    clear_flags_seen();
    for (int s = 0; s < 2; s++) begin
      setting[s] = new();
      setting[s].window = WINDOW_5X5;
      chain[s] = tile_chain(tile[s], setting[s]);
      send_tile(s, tile[s], setting[s]);
      send_selects(s, chain[s]);
    end

    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 2; s++) begin
        base[s] = output_frames[s];
        words.delete();
        if (first[k] == REG_KNOT) begin
          // the knots, 0xFFFF in registers 97 to 127, then 10 and 6 at registers 128 and 129
          for (int n = 0; n < 33; n++)
            words.push_back(setting[s].knot[n]);
          for (int n = 97; n < 128; n++)
            words.push_back(16'hFFFF);
          words.push_back(16'd10);
          words.push_back(16'd6);
        end else begin
          words.push_back(word[k]);
        end
        send_geometry(s, 12, 4, 12);
        send_frame(s, noise(12, 4, 16));
        send_packet(s, tile[s], first[k], words);
        send_frame(s, noise(12, 4, 16));
        send_frame(s, noise(12, 4, 16));
      end
      wait_quiet(20000);

      for (int s = 0; s < 2; s++) begin
        if (output_frames[s] != base[s] + 3)
          fail($sformatf("stream %0d: %0d frames out around a write to tile %0d %s, expected 3", s,
                         output_frames[s] - base[s], tile[s], name[k]));
        check_output_size(s, 12, 4, $sformatf("after a write to tile %0d %s", tile[s], name[k]));
        if (!outputs_matched(s))
          drop_unmatched(s);
      end
    end

    for (int s = 0; s < 2; s++)
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag", s));
  endtask

  // REFUSED BINDING FLAG

  bit watch_format [2] = '{default: 1'b0};
  longint format_low_from [2] = '{default: -1};

  // Fails once for each run of cycles in which err_format is low on a watched stream
  task automatic watch_format_flags();
    while (!finished) begin
      step();
      for (int s = 0; s < 2; s++) begin
        if (watch_format[s] && err_format[s] !== 1'b1 && format_low_from[s] < 0)
          format_low_from[s] = cycle;
        if (format_low_from[s] >= 0 && (err_format[s] === 1'b1 || !watch_format[s])) begin
          fail($sformatf("err_format[%0d] low in cycles %0d to %0d, after stream %0d's frame start in cycle %0d",
                         s, format_low_from[s], cycle - 1, s, last_frame_start_cycle[s]));
          format_low_from[s] = -1;
        end
      end
    end
  endtask

  task automatic wait_format_set(int s, int limit, string when);
    longint start;
    start = cycle;
    while (err_format[s] !== 1'b1 && cycle - start < limit)
      step();
    if (err_format[s] !== 1'b1)
      fail($sformatf("err_format[%0d] not set within %0d cycles %s", s, limit, when));
  endtask

  // Stream 0 owns channel 0 and stream 1 asks for it at every apply. From the first
  // refusal on, err_format[1] must be high in every cycle, since each later apply
  // refuses the binding again and a set in the cycle of the clear wins.
  task automatic test_refusal_flag();
    stream_chain chain [2];
    input_beat_t refused [$];
    int mark;
    int starts;
    int base [2];

    apply_reset(12);
    wait_reset_done();
    clear_flags_seen();
    for (int s = 0; s < 2; s++)
      base[s] = output_frames[s];
    fork
      watch_format_flags();
    join_none

    // stream 0 takes free channel 0
    chain[0] = new();
    chain[0].add_channel(0);
    send_setup(0, chain[0], 8, 4, 22);
    send_frame(0, noise(8, 4, 16));
    wait_quiet(20000);
    check_format_flag(0, 0, "after binding free channel 0");

    // stream 1 asks for channel 0 at three applies
    chain[1] = new();
    send_bind(1, 0, 1'b1);
    send_selects(1, chain[1]);
    send_geometry(1, 8, 4, 1);
    starts = frame_starts_accepted[1];
    for (int f = 0; f < 3; f++)
      send_frame(1, noise(8, 4, 16));
    wait_frame_starts(1, starts + 1);
    wait_format_set(1, 100, "of the first apply with a refused binding");
    watch_format[1] = 1'b1;
    wait_quiet(20000);
    check_format_flag(1, 1, "after three applies with a refused binding");
    if (frame_starts_accepted[1] != starts + 3)
      fail($sformatf("stream 1: %0d frame starts taken, expected 3", frame_starts_accepted[1] - starts));

    // WIDTH 7 refused just after stream 0's frame start, while stream 1 is refused on
    mark = input_queue[0].size();
    send_packet(0, UNIT_GEOMETRY, REG_WIDTH, '{16'd7});
    take_beats(0, mark, refused);
    starts = frame_starts_accepted[0];
    send_frame_with(0, noise(8, 4, 16), 0, refused);
    send_frame(0, noise(8, 4, 16));
    for (int f = 0; f < 2; f++)
      send_frame(1, noise(8, 4, 16));
    wait_frame_starts(0, starts + 1);
    wait_format_set(0, 100, "of a refused WIDTH just after the frame start");
    watch_format[0] = 1'b1;
    wait_quiet(20000);
    watch_format[0] = 1'b0;
    step();
    check_format_flag(0, 1, "after the apply that follows a refused WIDTH");
    send_frame(0, noise(8, 4, 16));
    wait_quiet(20000);
    check_format_flag(0, 0, "after the second apply that follows a refused WIDTH");
    check_format_flag(1, 1, "after five applies with a refused binding");
    watch_format[1] = 1'b0;

    if (output_frames[0] - base[0] != 4 || output_frames[1] - base[1] != 5)
      fail($sformatf("frames out %0d and %0d, expected 4 and 5", output_frames[0] - base[0],
                     output_frames[1] - base[1]));
    if (overflow_seen[0] || overflow_seen[1])
      fail("err_overflow set");
  endtask

  // SCAN SHIFT IN RESET
  // The shift mode holds rst_n low, the stream inputs idle and the receivers ready,
  // with scan_en high from ten cycles after the fall of rst_n to ten cycles before
  // its rise. The function after it must be whole.
  task automatic test_scan_reset();
    stream_chain chain [2];
    int base [2];

    apply_reset(12);
    wait_reset_done();
    step(20);
    for (int s = 0; s < 2; s++)
      if (!inputs_sent(s) || out_ready[s] !== 1'b1)
        fail($sformatf("stream %0d not idle before the scan shift", s));
    rst_n = 1'b0;
    step(10);
    scan_en = 1'b1;
    step(40);
    scan_en = 1'b0;
    step(10);
    rst_n = 1'b1;
    wait_reset_done();
    clear_flags_seen();

    chain[0] = camera_chain(0, 0, 1, 2, 0);
    chain[1] = camera_chain(1, 11, 10, 9, 3);
    for (int s = 0; s < 2; s++) begin
      base[s] = output_frames[s];
      send_setup(s, chain[s], 24, 8);
      send_frame(s, scene(24, 8, s));
    end
    wait_quiet(20000);
    for (int s = 0; s < 2; s++) begin
      if (output_frames[s] != base[s] + 1)
        fail($sformatf("stream %0d: %0d frames out after the scan shift, expected 1", s, output_frames[s] - base[s]));
      check_output_size(s, 24, 8, "after the scan shift");
      if (format_seen[s] || overflow_seen[s])
        fail($sformatf("stream %0d raised an error flag after the scan shift", s));
    end
  endtask

module isp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import isp_tb_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns;

  // STREAM PORTS
  logic [15:0] in_data [2] = '{default: '0};
  logic        in_valid [2] = '{default: 1'b0};
  logic        in_last [2] = '{default: 1'b0};
  logic [1:0]  in_user [2] = '{default: '0};
  logic        in_ready [2];
  logic [47:0] out_data [2];
  logic        out_valid [2];
  logic        out_last [2];
  logic        out_user [2];
  logic        out_ready [2] = '{default: 1'b1};
  logic [1:0]  err_format;
  logic [1:0]  err_overflow;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  isp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis0_tdata  (in_data[0]),
    .s_axis0_tvalid (in_valid[0]),
    .s_axis0_tlast  (in_last[0]),
    .s_axis0_tuser  (in_user[0]),
    .s_axis0_tready (in_ready[0]),
    .s_axis1_tdata  (in_data[1]),
    .s_axis1_tvalid (in_valid[1]),
    .s_axis1_tlast  (in_last[1]),
    .s_axis1_tuser  (in_user[1]),
    .s_axis1_tready (in_ready[1]),
    .m_axis0_tdata  (out_data[0]),
    .m_axis0_tvalid (out_valid[0]),
    .m_axis0_tlast  (out_last[0]),
    .m_axis0_tuser  (out_user[0]),
    .m_axis0_tready (out_ready[0]),
    .m_axis1_tdata  (out_data[1]),
    .m_axis1_tvalid (out_valid[1]),
    .m_axis1_tlast  (out_last[1]),
    .m_axis1_tuser  (out_user[1]),
    .m_axis1_tready (out_ready[1]),
    .err_format     (err_format),
    .err_overflow   (err_overflow),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  isp_model_pkg::isp_model model;
  bench_random stimulus_random;
  bench_random ready_random;
  bench_random pattern_random;
  string test_name;
  int seed;
  longint cycle = 0;
  longint watchdog_cycles;
  int error_count = 0;
  bit finished = 1'b0;

  // RESET TRACKING
  bit in_reset = 1'b1;
  longint fall_cycle = 1;            // first edge that samples rst_n low with scan_en low
  int since_release = -1000;         // cycle number after the release, -1 at the release edge
  bit reset_guard = 1'b1;            // from the fall until the model is reset
  bit await_frame_start [2] = '{default: 1'b1};
  bit offer_from_cycle22 [2] = '{default: 1'b0};
  bit transfer_at_cycle22 [2] = '{default: 1'b0};
  int reset_count = 0;

  // DRIVERS
  input_beat_t input_queue [2][$];
  input_beat_t current_beat [2];
  bit presenting [2] = '{default: 1'b0};
  int gap_left [2] = '{default: -1};
  bit driver_enable [2] = '{default: 1'b1};
  longint accepted_beats [2] = '{default: 0};
  longint accepted_pixels [2] = '{default: 0};
  longint last_frame_start_cycle [2] = '{default: -1};
  longint second_row_cycle [2] = '{default: -1};
  longint second_row_pixels [2] = '{default: 0};
  longint last_pixel_cycle [2] = '{default: -1};
  int input_lines [2] = '{default: 0};
  int frame_starts_accepted [2] = '{default: 0};

  // RECEIVERS
  int ready_percent [2] = '{default: 100};
  int ready_burst [2] = '{default: 0};
  int ready_low_remaining [2] = '{default: 0};
  bit previous_stall [2] = '{default: 1'b0};
  logic [49:0] previous_beat [2];

  // SCOREBOARD
  output_beat_t observed [2][$];
  bit allow_cut [2] = '{default: 1'b0};
  bit skipping [2] = '{default: 1'b0};
  int cut_frames [2] = '{default: 0};
  longint compared_beats [2] = '{default: 0};
  longint observed_beats [2] = '{default: 0};
  int output_frames [2] = '{default: 0};
  int output_row [2] = '{default: 0};
  int output_column [2] = '{default: 0};
  int output_line_beats [2] = '{default: 0};  // beats of the last line that ended
  longint last_output_cycle [2] = '{default: -1};
  longint output_frame_gap [2] = '{default: -1};  // cycles from a frame's last beat to the next frame start
  bit flat_check [2] = '{default: 1'b0};
  logic [47:0] flat_color [2][$];
  logic [47:0] current_flat [2];

  // THROUGHPUT
  longint line_first_cycle [2] = '{default: -1};
  int line_beats [2] = '{default: 0};
  real worst_cycles_per_pixel = 0.0;
  int measured_lines = 0;

  // FLAGS
  bit format_seen [2] = '{default: 1'b0};
  bit overflow_seen [2] = '{default: 1'b0};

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
    if (error_count == 25)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s seed %0d cycles %0d", test_name, seed, cycle);
    for (int s = 0; s < 2; s++)
      $display("SUMMARY stream %0d: %0d beats in, %0d pixels in, %0d frames out, %0d beats out, %0d compared, %0d cut frames",
               s, accepted_beats[s], accepted_pixels[s], output_frames[s], observed_beats[s],
               compared_beats[s], cut_frames[s]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("test %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic string beat_text(logic [47:0] data, logic last, logic user);
    return $sformatf("R %0d G %0d B %0d last %0b user %0b", data[15:0], data[31:16], data[47:32], last, user);
  endfunction

  // SCOREBOARD COMPARE
  function automatic void compare_stream(int s);
    logic [47:0] expected_data;
    logic expected_last;
    logic expected_user;
    output_beat_t seen;
    while (observed[s].size() > 0 && model.expected_count(s) > 0) begin
      model.pop_expected(s, expected_data, expected_last, expected_user);
      seen = observed[s][0];
      if (skipping[s]) begin
        if (expected_user !== 1'b1)
          continue;
        skipping[s] = 1'b0;
      end
      if (seen.user === 1'b1 && expected_user !== 1'b1 && allow_cut[s]) begin
        skipping[s] = 1'b1;
        cut_frames[s]++;
        $display("NOTE cycle %0d: stream %0d frame cut short before frame %0d", cycle, s, output_frames[s]);
        continue;
      end
      void'(observed[s].pop_front());
      compared_beats[s]++;
      if (seen.data !== expected_data || seen.last !== expected_last || seen.user !== expected_user)
        fail($sformatf("stream %0d beat %0d (output cycle %0d): expected %s, seen %s",
                       s, compared_beats[s] - 1, seen.cycle,
                       beat_text(expected_data, expected_last, expected_user),
                       beat_text(seen.data, seen.last, seen.user)));
    end
  endfunction

  function automatic void observe_output(int s);
    output_beat_t beat;
    beat.data = out_data[s];
    beat.last = out_last[s];
    beat.user = out_user[s];
    beat.cycle = cycle;
    observed_beats[s]++;
    if ($isunknown({out_data[s], out_last[s], out_user[s]}))
      fail($sformatf("stream %0d output beat has unknown bits", s));
    if (reset_guard && cycle - fall_cycle >= 8)
      fail($sformatf("stream %0d output beat while in reset: %s", s, beat_text(beat.data, beat.last, beat.user)));

    // A beat between a reset's fall and its end belongs to no frame, and at
    // power-up it comes from the registers' random start
    if (reset_guard)
      return;
    if (await_frame_start[s] && !reset_guard) begin
      if (beat.user !== 1'b1)
        fail($sformatf("stream %0d output before a frame start after reset: %s", s,
                       beat_text(beat.data, beat.last, beat.user)));
      await_frame_start[s] = 1'b0;
    end

    // position and flat fields
    if (beat.user === 1'b1) begin
      output_frames[s]++;
      output_frame_gap[s] = last_output_cycle[s] < 0 ? -1 : cycle - last_output_cycle[s];
      output_row[s] = 0;
      output_column[s] = 0;
      if (flat_check[s]) begin
        if (flat_color[s].size() == 0)
          fail($sformatf("stream %0d frame %0d has no flat color queued", s, output_frames[s]));
        else
          current_flat[s] = flat_color[s].pop_front();
      end
    end
    if (flat_check[s] && beat.data !== current_flat[s])
      fail($sformatf("stream %0d flat field row %0d column %0d: expected %s, seen %s", s,
                     output_row[s], output_column[s], beat_text(current_flat[s], beat.last, beat.user),
                     beat_text(beat.data, beat.last, beat.user)));
    output_column[s]++;
    if (beat.last === 1'b1) begin
      output_line_beats[s] = output_column[s];
      output_row[s]++;
      output_column[s] = 0;
    end
    last_output_cycle[s] = cycle;

    // cycles a pixel over each line
    if (line_first_cycle[s] < 0 || beat.user === 1'b1) begin
      line_first_cycle[s] = cycle;
      line_beats[s] = 0;
    end
    line_beats[s]++;
    if (beat.last === 1'b1) begin
      if (line_beats[s] > 1) begin
        real value;
        value = real'(cycle - line_first_cycle[s]) / real'(line_beats[s] - 1);
        if (value > worst_cycles_per_pixel)
          worst_cycles_per_pixel = value;
        measured_lines++;
      end
      line_first_cycle[s] = -1;
    end

    observed[s].push_back(beat);
  endfunction

  // CYCLE PROCESS
  always @(posedge clk) begin
    logic [1:0] next_user [2];
    cycle++;

    // reset tracking on the sampled rst_n
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        fall_cycle = cycle;
        reset_guard = 1'b1;
        reset_count++;
      end
      // Every scan flop shifts while scan_en is high, so the reset pipeline holds
      // shifted data and the reset counts from the next edge with scan_en low
      if (scan_en === 1'b1)
        fall_cycle = cycle + 1;
      since_release = -1000;
    end else if (in_reset) begin
      in_reset = 1'b0;
      since_release = -1;
    end else if (since_release > -1000 && since_release < 1000000) begin
      since_release++;
    end

    // reset checks
    if (in_reset && cycle - fall_cycle >= 8) begin
      for (int s = 0; s < 2; s++)
        if (in_ready[s] !== 1'b0 || out_valid[s] !== 1'b0)
          fail($sformatf("stream %0d: tready %b or m_tvalid %b not low in reset", s, in_ready[s], out_valid[s]));
      if (err_format !== 2'b00 || err_overflow !== 2'b00)
        fail($sformatf("error flags %b %b not low in reset", err_format, err_overflow));
    end
    // The block runs on for seven cycles after the first low sample of rst_n, so a
    // short reset leaves tready high in the first cycles after its release
    if (!in_reset && since_release >= 0 && since_release <= 21) begin
      if (cycle - fall_cycle >= 8)
        for (int s = 0; s < 2; s++)
          if (in_ready[s] !== 1'b0)
            fail($sformatf("stream %0d: tready %b in cycle %0d after reset", s, in_ready[s], since_release));
      if (cycle - fall_cycle >= 8) begin
        for (int s = 0; s < 2; s++)
          if (out_valid[s] !== 1'b0)
            fail($sformatf("stream %0d: m_tvalid %b in cycle %0d after reset", s, out_valid[s], since_release));
        if (err_format !== 2'b00 || err_overflow !== 2'b00)
          fail($sformatf("error flags %b %b in cycle %0d after reset", err_format, err_overflow, since_release));
      end
    end
    if (!in_reset && since_release == 22)
      for (int s = 0; s < 2; s++)
        if (in_ready[s] !== 1'b1)
          fail($sformatf("stream %0d: tready %b in cycle 22 after reset", s, in_ready[s]));
    if (!in_reset && since_release == 10) begin
      model.reset();
      for (int s = 0; s < 2; s++) begin
        if (observed[s].size() > 0)
          $display("NOTE cycle %0d: stream %0d has %0d output beats before the reset left unchecked",
                   cycle, s, observed[s].size());
        observed[s].delete();
        skipping[s] = 1'b0;
        await_frame_start[s] = 1'b1;
        line_first_cycle[s] = -1;
        last_output_cycle[s] = -1;
        previous_stall[s] = 1'b0;
      end
      reset_guard = 1'b0;
    end
    if (!in_reset && since_release >= 22) begin
      if ($isunknown({in_ready[0], in_ready[1], out_valid[0], out_valid[1], err_format, err_overflow}))
        fail($sformatf("unknown control output: tready %b%b m_tvalid %b%b err %b %b", in_ready[1], in_ready[0],
                       out_valid[1], out_valid[0], err_format, err_overflow));
      for (int s = 0; s < 2; s++) begin
        if (err_format[s] === 1'b1)
          format_seen[s] = 1'b1;
        if (err_overflow[s] === 1'b1)
          overflow_seen[s] = 1'b1;
      end
    end

    // input handshakes, stream 0 first
    for (int s = 0; s < 2; s++) begin
      if (presenting[s] && in_ready[s] === 1'b1) begin
        model.accept_beat(s, current_beat[s].data, current_beat[s].last, current_beat[s].user);
        accepted_beats[s]++;
        if (current_beat[s].user[1] == 1'b0) begin
          accepted_pixels[s]++;
          if (input_lines[s] == 1 && second_row_cycle[s] < 0)
            second_row_cycle[s] = cycle;
          if (second_row_cycle[s] >= 0)
            second_row_pixels[s]++;
          if (current_beat[s].last)
            input_lines[s]++;
          last_pixel_cycle[s] = cycle;
        end
        if (current_beat[s].user == 2'b01) begin
          last_frame_start_cycle[s] = cycle;
          frame_starts_accepted[s]++;
        end
        if (!in_reset && since_release == 22)
          transfer_at_cycle22[s] = 1'b1;
        presenting[s] = 1'b0;
      end
      if (!presenting[s] && driver_enable[s] && input_queue[s].size() > 0
          && !(offer_from_cycle22[s] && (in_reset || since_release < 21))) begin
        if (gap_left[s] < 0)
          gap_left[s] = input_queue[s][0].gap;
        if (gap_left[s] > 0) begin
          gap_left[s]--;
        end else begin
          current_beat[s] = input_queue[s].pop_front();
          presenting[s] = 1'b1;
          gap_left[s] = -1;
          offer_from_cycle22[s] = 1'b0;
        end
      end
      if (presenting[s]) begin
        in_valid[s] <= 1'b1;
        in_data[s] <= current_beat[s].data;
        in_last[s] <= current_beat[s].last;
        in_user[s] <= current_beat[s].user;
      end else begin
        next_user[s] = 2'(ready_random.next());
        in_valid[s] <= 1'b0;
        in_data[s] <= 16'(ready_random.next());
        in_last[s] <= ready_random.chance(50);
        in_user[s] <= next_user[s];
      end
    end

    // output handshakes and protocol
    for (int s = 0; s < 2; s++) begin
      if (!in_reset && since_release > 21 && previous_stall[s]) begin
        if (out_valid[s] !== 1'b1 || {out_data[s], out_last[s], out_user[s]} !== previous_beat[s])
          fail($sformatf("stream %0d: output beat changed or withdrawn while stalled", s));
      end
      previous_stall[s] = out_valid[s] === 1'b1 && out_ready[s] !== 1'b1;
      previous_beat[s] = {out_data[s], out_last[s], out_user[s]};
      if (out_valid[s] === 1'b1 && out_ready[s] === 1'b1)
        observe_output(s);
      compare_stream(s);
    end

    // receiver patterns
    for (int s = 0; s < 2; s++) begin
      if (ready_low_remaining[s] > 0) begin
        ready_low_remaining[s]--;
        out_ready[s] <= 1'b0;
      end else if (ready_percent[s] < 100 && !ready_random.chance(ready_percent[s])) begin
        ready_low_remaining[s] = ready_burst[s] > 0 ? ready_random.range(0, ready_burst[s] - 1) : 0;
        out_ready[s] <= 1'b0;
      end else begin
        out_ready[s] <= 1'b1;
      end
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
    if (error_count >= 200)
      finish_run();
  end

  // WAITING
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit inputs_sent(int s);
    return input_queue[s].size() == 0 && !presenting[s];
  endfunction

  function automatic bit outputs_matched(int s);
    return observed[s].size() == 0 && model.expected_count(s) == 0;
  endfunction

  task automatic wait_sent(int s);
    while (!inputs_sent(s))
      step();
  endtask

  // Waits until both streams have sent everything and every expected beat has been seen
  task automatic wait_quiet(int limit = 200000);
    longint start;
    start = cycle;
    while (!(inputs_sent(0) && inputs_sent(1) && outputs_matched(0) && outputs_matched(1))) begin
      if (cycle - start > limit) begin
        for (int s = 0; s < 2; s++)
          fail($sformatf("stream %0d did not finish: %0d beats to send, %0d expected beats not seen, %0d output beats not expected",
                         s, input_queue[s].size() + presenting[s], model.expected_count(s), observed[s].size()));
        return;
      end
      step();
    end
    step(64);
    for (int s = 0; s < 2; s++)
      if (!outputs_matched(s))
        fail($sformatf("stream %0d: %0d output beats after the expected end", s, observed[s].size()));
  endtask

  task automatic wait_output_beats(int s, longint count, int limit = 100000);
    longint start;
    start = cycle;
    while (observed_beats[s] < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("stream %0d: output stopped at %0d beats, waiting for %0d", s, observed_beats[s], count));
        return;
      end
      step();
    end
  endtask

  task automatic wait_frame_starts(int s, int count, int limit = 100000);
    longint start;
    start = cycle;
    while (frame_starts_accepted[s] < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("stream %0d: frame start %0d not taken", s, count));
        return;
      end
      step();
    end
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      step();
  endtask

  // RESET
  task automatic apply_reset(int low_cycles);
    rst_n = 1'b0;
    step(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_reset_done();
    while (in_reset || since_release < 23)
      step();
  endtask

  // STIMULUS
  task automatic push_beat(int s, logic [15:0] data, logic last, logic [1:0] user, int gap = 0);
    input_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.user = user;
    beat.gap = gap;
    input_queue[s].push_back(beat);
  endtask

  task automatic send_packet(int s, int unit, int first, logic [15:0] word[$], int gap = 0);
    push_beat(s, {unit[7:0], first[7:0]}, word.size() == 0, 2'b10, gap);
    foreach (word[i])
      push_beat(s, word[i], i == word.size() - 1, 2'b10);
  endtask

  task automatic send_geometry(int s, int width, int height, int drain);
    send_packet(s, UNIT_GEOMETRY, REG_WIDTH, '{16'(width), 16'(height), 16'(drain)});
  endtask

  task automatic send_bind(int s, int channel, bit value);
    send_packet(s, UNIT_CHANNEL + channel, 0, '{16'(value)});
  endtask

  task automatic send_selects(int s, stream_chain chain);
    logic [15:0] word [PORT_COUNT];
    logic [15:0] packet [$];
    chain.selects(s, word);
    foreach (word[d])
      packet.push_back(word[d]);
    send_packet(s, UNIT_CROSSBAR, 0, packet);
  endtask

  task automatic send_tile(int s, int tile, tile_setting setting);
    logic [15:0] control [$];
    logic [15:0] lanes [$];
    logic [15:0] knots [$];
    control = '{setting.mode_word(), 16'(setting.shift[0]), 16'(setting.shift[1]), 16'(setting.shift[2]),
                setting.alu_a, setting.alu_b, 16'(setting.format)};
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 9; i++)
        lanes.push_back({2'b00, setting.output_number[b][i], setting.coef[b][i]});
    for (int k = 0; k < 33; k++)
      knots.push_back(setting.knot[k]);
    send_packet(s, tile, REG_COEF, lanes);
    send_packet(s, tile, REG_KNOT, knots);
    send_packet(s, tile, REG_MODE, control);
  endtask

  task automatic send_tile_control(int s, int tile, tile_setting setting);
    send_packet(s, tile, REG_MODE, '{setting.mode_word(), 16'(setting.shift[0]), 16'(setting.shift[1]),
                                     16'(setting.shift[2]), setting.alu_a, setting.alu_b, 16'(setting.format)});
  endtask

  // Geometry, channel bindings, selects and tile settings of one stream
  task automatic send_setup(int s, stream_chain chain, int width, int height, int drain = -1);
    if (drain < 0)
      drain = chain.drain_slots(width);
    send_geometry(s, width, height, drain);
    for (int c = 0; c < 2; c++)
      if (chain.uses_channel(c))
        send_bind(s, c, 1'b1);
    send_selects(s, chain);
    foreach (chain.unit[i])
      if (chain.unit[i] < TILE_COUNT)
        send_tile(s, chain.unit[i], chain.setting[chain.unit[i]]);
  endtask

  task automatic send_frame(int s, frame_image image, int gap_percent = 0, int gap_max = 0);
    int gap;
    for (int row = 0; row < image.height; row++)
      for (int column = 0; column < image.width; column++) begin
        gap = 0;
        if (gap_percent > 0 && stimulus_random.chance(gap_percent))
          gap = stimulus_random.range(1, gap_max);
        push_beat(s, image.at(row, column), column == image.width - 1,
                  {1'b0, row == 0 && column == 0}, gap);
      end
  endtask

  // CHAINS
  function automatic tile_setting demosaic_setting(int size, int red_bank);
    tile_setting setting = new();
    setting.set_demosaic(size, red_bank);
    return setting;
  endfunction

  function automatic tile_setting matrix_setting(int black_level);
    tile_setting setting = new();
    int matrix [3][3];
    matrix = '{'{1536, -307, -205}, '{-205, 1434, -205}, '{-102, -410, 1536}};
    setting.set_matrix(matrix);
    setting.alu = ALU_ADD;
    setting.alu_a = 16'(-black_level);
    return setting;
  endfunction

  function automatic tile_setting tone_setting();
    tile_setting setting = new();
    setting.alu = ALU_CLAMP;
    setting.alu_a = 16'd64;
    setting.alu_b = 16'd64000;
    setting.lookup = 1'b1;
    setting.set_gamma_knots(1.0 / 2.2);
    return setting;
  endfunction

  // Line buffer, demosaic, color matrix with black level, tone curve
  function automatic stream_chain camera_chain(int channel, int demosaic_tile, int matrix_tile, int tone_tile,
                                               int red_bank = 0);
    stream_chain chain = new();
    chain.add_channel(channel);
    chain.add_tile(demosaic_tile, demosaic_setting(5, red_bank));
    chain.add_tile(matrix_tile, matrix_setting(256));
    chain.add_tile(tone_tile, tone_setting());
    return chain;
  endfunction

  function automatic frame_image scene(int width, int height, int index);
    frame_image image = new(width, height);
    image.fill_scene(stimulus_random, index);
    return image;
  endfunction

  function automatic frame_image noise(int width, int height, int bits = 16);
    frame_image image = new(width, height);
    image.fill_random(stimulus_random, bits);
    return image;
  endfunction

  // FLAG CHECKS
  task automatic clear_flags_seen();
    for (int s = 0; s < 2; s++) begin
      format_seen[s] = 1'b0;
      overflow_seen[s] = 1'b0;
    end
  endtask

  task automatic expect_flag(string name, logic [1:0] value, logic [1:0] expected, string when);
    if (value !== expected)
      fail($sformatf("%s is %b %s, expected %b", name, value, when, expected));
  endtask

  `include "isp_tb_tests.svh"

  // RUN
  // A comma-separated list in +test runs its tests in turn, each from the state
  // that the one before leaves, so that one run can hold more than one test.
  initial begin
    string tests [$];
    int first;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 400000;
    stimulus_random = new(seed);
    ready_random = new(seed + 7919);
    pattern_random = new(seed + 104729);
    model = new(TILE_COUNT);
    $display("TEST %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    apply_reset(10);
    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "reset": test_reset();
        "frames": test_frames();
        "framing": test_framing();
        "borders": test_borders();
        "backpressure": test_backpressure();
        "chain": test_chain();
        "binding": test_binding();
        "alu": test_alu();
        "step": test_step();
        "reserved": test_reserved();
        "geometry": test_geometry();
        "random": test_random();
        "tile_high_registers": test_tile_high_registers();
        "refusal_flag": test_refusal_flag();
        "scan_reset": test_scan_reset();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    finish_run();
  end

endmodule

module isp_model_test;
  import isp_model_pkg::*;

  localparam int TILES = 12;
  localparam int CHANNEL0 = TILES;
  localparam int CHANNEL1 = TILES + 1;
  localparam int INPUT0 = TILES + 2;
  localparam int INPUT1 = TILES + 3;
  localparam int OUTPUT0 = TILES + 2;
  localparam int NO_OUTPUT = 3;

  isp_model model;
  int passed;
  int failed;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s", what);
    end
  endfunction

  function automatic void check_value(int seen, int wanted, string what);
    check(seen == wanted, $sformatf("%s: %0d, expected %0d", what, seen, wanted));
  endfunction

  // STIMULUS

  function automatic void packet(int stream, int unit, int address, int words[$]);
    bit [15:0] header = {unit[7:0], address[7:0]};
    model.accept_beat(stream, header, words.size() == 0, 2'b10);
    foreach (words[i])
      model.accept_beat(stream, words[i][15:0], i == words.size() - 1, 2'b10);
  endfunction

  function automatic void geometry(int stream, int width, int height);
    packet(stream, 48, 0, '{width, height});
  endfunction

  function automatic void connect(int stream, int destination, int source);
    packet(stream, 32, destination, '{16 + source});
  endfunction

  // Sources from the input stage onwards, the last one feeding the output stage
  function automatic void chain(int stream, int sources[$]);
    for (int i = 1; i < sources.size(); i++)
      connect(stream, sources[i], sources[i - 1]);
    connect(stream, TILES + 2 + stream, sources[sources.size() - 1]);
  endfunction

  function automatic void send_line(int stream, int values[$], bit frame_start, bit last);
    foreach (values[i])
      model.accept_beat(stream, values[i][15:0], last && i == values.size() - 1, {1'b0, frame_start && i == 0});
  endfunction

  function automatic void send_image(int stream, int width, int height, int image[$]);
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        model.accept_beat(stream, image[y * width + x][15:0], x == width - 1, {1'b0, y == 0 && x == 0});
  endfunction

  // Pops one whole frame and checks its framing
  function automatic void pop_frame(int stream, int width, int height, string name, output bit [47:0] pixels[$]);
    logic [47:0] data;
    logic last;
    logic user;
    pixels.delete();
    check_value(model.expected_count(stream), width * height, {name, " beats"});
    if (model.expected_count(stream) < width * height)
      return;
    for (int n = 0; n < width * height; n++) begin
      model.pop_expected(stream, data, last, user);
      check(last === (n % width == width - 1), $sformatf("%s tlast at beat %0d", name, n));
      check(user === (n == 0), $sformatf("%s tuser at beat %0d", name, n));
      pixels.push_back(data);
    end
  endfunction

  function automatic void check_pixel(bit [47:0] pixels[$], int width, int y, int x, int red, int green, int blue, string name);
    bit [47:0] data = pixels[y * width + x];
    check(data == {blue[15:0], green[15:0], red[15:0]},
          $sformatf("%s (%0d, %0d): %0d %0d %0d, expected %0d %0d %0d", name, y, x,
                    data[15:0], data[31:16], data[47:32], red, green, blue));
  endfunction

  function automatic void set_coefficients(int stream, int tile, int lanes[9]);
    int words[$];
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 9; i++)
        words.push_back(lanes[i]);
    packet(stream, tile, 16, words);
  endfunction

  function automatic int coefficient(int output_number, int value);
    return (output_number << 12) | (value & 'hFFF);
  endfunction

  function automatic void ramp(int width, int height, output int image[$]);
    image.delete();
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        image.push_back(16 * y + x);
  endfunction

  // BAYER DEMOSAIC AT THE BORDERS

  // Colour of a site: 0 red, 1 green, 2 blue; phase gives the red site's row and column parity
  function automatic int bayer_colour(int phase, int y, int x);
    bit red_row = (y % 2) == (phase / 2);
    bit red_column = (x % 2) == (phase % 2);
    if (red_row && red_column)
      return 0;
    if (!red_row && !red_column)
      return 2;
    return 1;
  endfunction

  // Bilinear demosaic with one bank a Bayer phase; lanes 1 and 7 vertical, 3 and 5 horizontal
  function automatic void demosaic_coefficients(int stream, int tile, int phase);
    int words[$];
    for (int bank = 0; bank < 4; bank++) begin
      int y = bank / 2;
      int x = bank % 2;
      int colour = bayer_colour(phase, y, x);
      int row_colour = bayer_colour(phase, y, x + 1);
      int column_colour = bayer_colour(phase, y + 1, x);
      for (int i = 0; i < 9; i++) begin
        bit diagonal = (i == 0 || i == 2 || i == 6 || i == 8);
        bit horizontal = (i == 3 || i == 5);
        if (i == 4)
          words.push_back(coefficient(colour, 1024));
        else if (colour != 1 && diagonal)
          words.push_back(coefficient(2 - colour, 256));
        else if (colour != 1)
          words.push_back(coefficient(1, 256));
        else if (diagonal)
          words.push_back(coefficient(NO_OUTPUT, 0));
        else if (horizontal)
          words.push_back(coefficient(row_colour, 512));
        else
          words.push_back(coefficient(column_colour, 512));
      end
    end
    packet(stream, tile, 16, words);
  endfunction

  function automatic void case_demosaic();
    int sizes[2][2] = '{'{10, 6}, '{14, 4}};
    bit [47:0] pixels[$];
    int image[$];
    int wanted[3];

    foreach (sizes[size]) begin
      int width = sizes[size][0];
      int height = sizes[size][1];
      for (int phase = 0; phase < 4; phase++) begin
        for (int colour = 0; colour < 3; colour++) begin
          string name = $sformatf("demosaic %0dx%0d phase %0d colour %0d", width, height, phase, colour);
          model.reset();
          geometry(0, width, height);
          packet(0, 16, 0, '{1});
          chain(0, '{INPUT0, CHANNEL0, 0});
          packet(0, 0, 0, '{'h05, 10, 10, 10});
          demosaic_coefficients(0, 0, phase);

          image.delete();
          for (int y = 0; y < height; y++)
            for (int x = 0; x < width; x++)
              image.push_back(bayer_colour(phase, y, x) == colour ? 1000 : 0);
          send_image(0, width, height, image);

          pop_frame(0, width, height, name, pixels);
          foreach (wanted[c])
            wanted[c] = (c == colour) ? 1000 : 0;
          if (pixels.size() == width * height)
            for (int y = 0; y < height; y++)
              for (int x = 0; x < width; x++)
                check_pixel(pixels, width, y, x, wanted[0], wanted[1], wanted[2], name);
        end
      end
    end
  endfunction

  // KERNELS

  // Lane i weighs by i + 1 on a ramp 16y + x
  function automatic void case_kernel_3x3();
    bit [47:0] pixels[$];
    int image[$];
    int lanes[9];
    string name = "kernel 3x3";

    model.reset();
    geometry(0, 8, 6);
    packet(0, 16, 0, '{1});
    chain(0, '{INPUT0, CHANNEL0, 0});
    packet(0, 0, 0, '{'h05, 0, 0, 0});
    for (int i = 0; i < 9; i++)
      lanes[i] = coefficient(0, i + 1);
    set_coefficients(0, 0, lanes);
    ramp(8, 6, image);
    send_image(0, 8, 6, image);

    pop_frame(0, 8, 6, name, pixels);
    if (pixels.size() != 48)
      return;
    check_pixel(pixels, 8, 0, 0, 510, 0, 0, name);
    check_pixel(pixels, 8, 1, 1, 1059, 0, 0, name);
    check_pixel(pixels, 8, 2, 3, 1869, 0, 0, name);
    check_pixel(pixels, 8, 0, 7, 765, 0, 0, name);
    check_pixel(pixels, 8, 5, 0, 3150, 0, 0, name);
    check_pixel(pixels, 8, 5, 7, 3405, 0, 0, name);
  endfunction

  // Weights by distance: row 0 4 2 1, row 1 2 1 0, row 2 1 0 0
  function automatic void case_kernel_5x5();
    bit [47:0] pixels[$];
    int image[$];
    int lanes[9];
    int weight[9] = '{4, 2, 1, 2, 1, 0, 1, 0, 0};
    string name = "kernel 5x5";

    model.reset();
    geometry(0, 8, 6);
    packet(0, 16, 0, '{1});
    chain(0, '{INPUT0, CHANNEL0, 0});
    packet(0, 0, 0, '{'h06, 0, 0, 0});
    for (int i = 0; i < 9; i++)
      lanes[i] = coefficient(0, weight[i]);
    set_coefficients(0, 0, lanes);
    ramp(8, 6, image);
    send_image(0, 8, 6, image);

    pop_frame(0, 8, 6, name, pixels);
    if (pixels.size() == 48) begin
      check_pixel(pixels, 8, 0, 0, 204, 0, 0, name);
      check_pixel(pixels, 8, 1, 1, 374, 0, 0, name);
      check_pixel(pixels, 8, 2, 3, 700, 0, 0, name);
      check_pixel(pixels, 8, 4, 6, 1366, 0, 0, name);
      check_pixel(pixels, 8, 5, 7, 1536, 0, 0, name);
    end

    // Sum of 25 x 65535 x 2047 needs 33 bits, then SHIFT 16
    name = "kernel 5x5 full scale";
    packet(0, 0, 1, '{16, 0, 0});
    for (int i = 0; i < 9; i++)
      lanes[i] = coefficient(0, 2047);
    set_coefficients(0, 0, lanes);
    image.delete();
    for (int n = 0; n < 48; n++)
      image.push_back(65535);
    send_image(0, 8, 6, image);
    pop_frame(0, 8, 6, name, pixels);
    if (pixels.size() == 48) begin
      check_pixel(pixels, 8, 0, 0, 51174, 0, 0, name);
      check_pixel(pixels, 8, 3, 4, 51174, 0, 0, name);
      check_pixel(pixels, 8, 5, 7, 51174, 0, 0, name);
    end
  endfunction

  // ROUNDING AND SATURATION

  // Matrix lanes 0, 3 and 6 all read link sample 0
  function automatic void case_rounding();
    bit [47:0] pixels[$];
    int lanes[9];
    string name = "rounding";
    int row0[$] = '{512, 511, 1536, 1535, 2560, 32, 33, 65535};
    int row1[$] = '{0, 1, 2, 3, 16, 31, 32, 33};
    int red0[8] = '{1, 0, 2, 1, 3, 0, 0, 64};
    int blue0[8] = '{65535, 65535, 65535, 65535, 65535, 65504, 65535, 65535};
    int blue1[8] = '{0, 2047, 4094, 6141, 32752, 63457, 65504, 65535};

    model.reset();
    chain(0, '{INPUT0, 0});
    packet(0, 0, 0, '{'h08, 10, 0, 0});
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1);
    lanes[3] = coefficient(1, -2048);
    lanes[6] = coefficient(2, 2047);
    set_coefficients(0, 0, lanes);

    send_line(0, row0, 1, 1);
    send_line(0, row1, 0, 1);
    send_line(0, row1, 0, 1);
    send_line(0, row1, 0, 1);
    pop_frame(0, 8, 4, name, pixels);
    if (pixels.size() == 32)
      for (int x = 0; x < 8; x++) begin
        check_pixel(pixels, 8, 0, x, red0[x], 0, blue0[x], name);
        check_pixel(pixels, 8, 1, x, 0, 0, blue1[x], name);
      end

    // Half at SHIFT 17 is 65536
    name = "rounding shift 17";
    packet(0, 0, 1, '{17});
    lanes[0] = coefficient(0, 2);
    set_coefficients(0, 0, lanes);
    send_line(0, '{32768, 32767, 65535, 32768, 0, 1, 16384, 49152}, 1, 1);
    send_line(0, row1, 0, 1);
    send_line(0, row1, 0, 1);
    send_line(0, row1, 0, 1);
    pop_frame(0, 8, 4, name, pixels);
    if (pixels.size() == 32) begin
      check_pixel(pixels, 8, 0, 0, 1, 0, 65535, name);
      check_pixel(pixels, 8, 0, 1, 0, 0, 65535, name);
      check_pixel(pixels, 8, 0, 2, 1, 0, 65535, name);
      check_pixel(pixels, 8, 0, 3, 1, 0, 65535, name);
      check_pixel(pixels, 8, 0, 4, 0, 0, 0, name);
      check_pixel(pixels, 8, 0, 5, 0, 0, 2047, name);
      check_pixel(pixels, 8, 0, 6, 0, 0, 65535, name);
      check_pixel(pixels, 8, 0, 7, 1, 0, 65535, name);
    end
  endfunction

  // ALU

  function automatic void case_alu();
    bit [47:0] pixels[$];
    int lanes[9];
    int values[$] = '{0, 5, 100, 999, 1000, 1600, 40000, 65535};
    int operation[18] = '{0, 1, 1, 2, 2, 3, 4, 4, 5, 5, 6, 7, 7, 7, 7, 7, 7, 7};
    int operand_a[18] = '{1234, 'hFF9C, 100, 1000, 'h8000, 1000, 1000, 'hFFFF, 3, 'h13, 100,
                          1000, 999, 0, 'hFFFF, 'hFFFF, 1, 40001};
    int operand_b[18] = '{5, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1000,
                          1234, 'hFFFF, 777, 'hFFFF, 0, 'hFFFF, 5};
    int wanted[18][8] = '{
      '{0, 5, 100, 999, 1000, 1600, 40000, 65535},
      '{0, 0, 0, 899, 900, 1500, 39900, 65435},
      '{100, 105, 200, 1099, 1100, 1700, 40100, 65535},
      '{0, 5, 100, 999, 1000, 1000, 1000, 1000},
      '{0, 5, 100, 999, 1000, 1600, 32768, 32768},
      '{1000, 1000, 1000, 1000, 1000, 1600, 40000, 65535},
      '{1000, 995, 900, 1, 0, 600, 39000, 64535},
      '{65535, 65530, 65435, 64536, 64535, 63935, 25535, 0},
      '{0, 40, 800, 7992, 8000, 12800, 65535, 65535},
      '{0, 0, 12, 124, 125, 200, 5000, 8191},
      '{100, 100, 100, 999, 1000, 1000, 1000, 1000},
      '{0, 0, 0, 0, 1234, 1234, 1234, 1234},
      '{0, 0, 0, 65535, 65535, 65535, 65535, 65535},
      '{777, 777, 777, 777, 777, 777, 777, 777},
      '{0, 0, 0, 0, 0, 0, 0, 65535},
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{0, 65535, 65535, 65535, 65535, 65535, 65535, 65535},
      '{0, 0, 0, 0, 0, 0, 0, 5}
    };

    model.reset();
    chain(0, '{INPUT0, 3});
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1024);
    lanes[3] = coefficient(1, 1024);
    lanes[6] = coefficient(2, 1024);
    set_coefficients(0, 3, lanes);

    foreach (operation[k]) begin
      string name = $sformatf("alu op %0d A %0h B %0h", operation[k], operand_a[k], operand_b[k]);
      packet(0, 3, 0, '{'h08 | (operation[k] << 4), 10, 10, 10, operand_a[k], operand_b[k]});
      for (int y = 0; y < 4; y++)
        send_line(0, values, y == 0, 1);
      pop_frame(0, 8, 4, name, pixels);
      if (pixels.size() == 32)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 8; x++)
            check_pixel(pixels, 8, y, x, wanted[k][x], wanted[k][x], wanted[k][x], name);
    end
  endfunction

  // Step on three different samples, s1 = (s + 1) >> 1 and s2 = (s + 2) >> 2, then
  // an add of -21 in the next tile on stream 0, and the step alone on stream 1
  function automatic void case_step();
    bit [47:0] pixels[$];
    int lanes[9];
    int values[$] = '{0, 999, 1000, 1999, 2000, 2001, 4000, 65535};
    int wanted0[3][8] = '{
      '{0, 0, 4300, 4300, 4300, 4300, 4300, 4300},
      '{0, 0, 0, 4300, 4300, 4300, 4300, 4300},
      '{0, 0, 0, 0, 0, 0, 4300, 4300}
    };
    int wanted1[3][8] = '{
      '{0, 0, 0, 0, 0, 65535, 65535, 65535},
      '{0, 0, 0, 0, 0, 0, 0, 65535},
      '{0, 0, 0, 0, 0, 0, 0, 65535}
    };
    string name;

    model.reset();
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1024);
    lanes[3] = coefficient(1, 512);
    lanes[6] = coefficient(2, 256);
    for (int s = 0; s < 2; s++)
      set_coefficients(s, 3, lanes);

    chain(0, '{INPUT0, 3, 5});
    packet(0, 3, 0, '{'h78, 10, 10, 10, 1000, 4321});
    packet(0, 5, 0, '{'h10, 0, 0, 0, 'hFFEB, 0});
    chain(1, '{INPUT1, 3});
    packet(1, 3, 0, '{'h78, 10, 10, 10, 2001, 'hFFFF});

    for (int s = 0; s < 2; s++) begin
      name = $sformatf("step stream %0d", s);
      for (int y = 0; y < 4; y++)
        send_line(s, values, y == 0, 1);
      pop_frame(s, 8, 4, name, pixels);
      if (pixels.size() == 32)
        for (int y = 0; y < 4; y++)
          for (int x = 0; x < 8; x++)
            if (s == 0)
              check_pixel(pixels, 8, y, x, wanted0[0][x], wanted0[1][x], wanted0[2][x], name);
            else
              check_pixel(pixels, 8, y, x, wanted1[0][x], wanted1[1][x], wanted1[2][x], name);
    end
  endfunction

  // LOOKUP

  function automatic void case_lookup();
    bit [47:0] pixels[$];
    int lanes[9];
    int knots[$];
    int row0[$] = '{1024, 1023, 3072, 3073, 4096, 8191, 10239, 65535};
    int row1[$] = '{20992, 10241, 0, 2048, 63488, 64512, 12288, 12289};
    int wanted0[8] = '{1, 0, 1, 0, 0, 65503, 32, 65533};
    int wanted1[8] = '{20500, 6, 0, 1, 62000, 63768, 12000, 12001};
    string name = "lookup";

    knots = '{0, 1, 0, 100, 65535, 0};
    for (int k = 6; k < 32; k++)
      knots.push_back(2000 * k);
    knots.push_back(65535);

    model.reset();
    chain(0, '{INPUT0, 0});
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1024);
    lanes[3] = coefficient(1, 1024);
    lanes[6] = coefficient(2, 1024);
    set_coefficients(0, 0, lanes);
    packet(0, 0, 0, '{'h88, 10, 10, 10});
    packet(0, 0, 64, knots);

    send_line(0, row0, 1, 1);
    send_line(0, row1, 0, 1);
    send_line(0, row0, 0, 1);
    send_line(0, row1, 0, 1);
    pop_frame(0, 8, 4, name, pixels);
    if (pixels.size() == 32)
      for (int x = 0; x < 8; x++) begin
        check_pixel(pixels, 8, 0, x, wanted0[x], wanted0[x], wanted0[x], name);
        check_pixel(pixels, 8, 1, x, wanted1[x], wanted1[x], wanted1[x], name);
        check_pixel(pixels, 8, 3, x, wanted1[x], wanted1[x], wanted1[x], name);
      end
  endfunction

  // OUTPUT FORMAT AND LINE BUFFER SAMPLES

  function automatic void case_format();
    bit [47:0] pixels[$];
    int lanes[9];
    int image[$];
    string name = "format";

    model.reset();
    chain(0, '{INPUT0, 5});
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1024);
    lanes[3] = coefficient(1, 512);
    lanes[6] = coefficient(2, 256);
    set_coefficients(0, 5, lanes);
    packet(0, 5, 0, '{'h08, 10, 10, 10, 0, 0, 'h3CE});
    send_line(0, '{6, 1000, 2, 65535, 0, 0, 0, 0}, 1, 1);
    for (int y = 1; y < 4; y++)
      send_line(0, '{0, 0, 0, 0, 0, 0, 0, 0}, 0, 1);
    pop_frame(0, 8, 4, name, pixels);
    if (pixels.size() == 32) begin
      check_pixel(pixels, 8, 0, 0, 2, 0, 6, name);
      check_pixel(pixels, 8, 0, 1, 250, 0, 1000, name);
      check_pixel(pixels, 8, 0, 2, 1, 0, 2, name);
      check_pixel(pixels, 8, 0, 3, 16384, 0, 65535, name);
    end

    // Reset FORMAT gives s0, s1, s2
    name = "format reset value";
    packet(0, 5, 6, '{'h3E4});
    send_line(0, '{6, 1000, 2, 65535, 0, 0, 0, 0}, 1, 1);
    for (int y = 1; y < 4; y++)
      send_line(0, '{0, 0, 0, 0, 0, 0, 0, 0}, 0, 1);
    pop_frame(0, 8, 4, name, pixels);
    if (pixels.size() == 32) begin
      check_pixel(pixels, 8, 0, 0, 6, 3, 2, name);
      check_pixel(pixels, 8, 0, 1, 1000, 500, 250, name);
      check_pixel(pixels, 8, 0, 3, 65535, 32768, 16384, name);
    end

    // Channel straight to the output stage: rows y-2, y-1 and y, reflected
    name = "line buffer samples";
    model.reset();
    packet(1, 17, 0, '{1});
    chain(1, '{INPUT1, CHANNEL1});
    ramp(8, 4, image);
    send_image(1, 8, 4, image);
    pop_frame(1, 8, 4, name, pixels);
    if (pixels.size() == 32) begin
      check_pixel(pixels, 8, 0, 0, 32, 16, 0, name);
      check_pixel(pixels, 8, 1, 5, 21, 5, 21, name);
      check_pixel(pixels, 8, 2, 7, 7, 23, 39, name);
      check_pixel(pixels, 8, 3, 2, 18, 34, 50, name);
    end
  endfunction

  // FRAMING

  function automatic void numbered_line(int stream, int y, int count, bit frame_start, bit last);
    int values[$];
    for (int x = 0; x < count; x++)
      values.push_back(100 * y + x + 1);
    send_line(stream, values, frame_start, last);
  endfunction

  function automatic void check_framed(int stream, int frame, int rows[4][8], bit error, string name);
    bit [47:0] pixels[$];
    pop_frame(stream, 8, 4, name, pixels);
    check_value(model.frame_format_error(stream, frame), error, {name, " err_format"});
    if (pixels.size() == 32)
      for (int y = 0; y < 4; y++)
        for (int x = 0; x < 8; x++)
          check_value(int'(pixels[y * 8 + x][15:0]), rows[y][x], $sformatf("%s (%0d, %0d)", name, y, x));
  endfunction

  function automatic void whole_rows(output int rows[4][8]);
    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 8; x++)
        rows[y][x] = 100 * y + x + 1;
  endfunction

  function automatic void case_framing();
    int rows[4][8];

    model.reset();
    chain(0, '{INPUT0});
    chain(1, '{INPUT1});

    // Pixels before any frame start
    numbered_line(0, 0, 5, 0, 1);
    check_value(model.format_error(0), 0, "no frame start err_format");
    check_value(model.expected_count(0), 0, "no frame start beats");

    // 0 whole
    for (int y = 0; y < 4; y++)
      numbered_line(0, y, 8, y == 0, 1);
    whole_rows(rows);
    check_framed(0, 0, rows, 0, "whole frame");

    // 1 short line in row 1
    numbered_line(0, 0, 8, 1, 1);
    numbered_line(0, 1, 5, 0, 1);
    check_value(model.format_error(0), 1, "short line err_format at once");
    numbered_line(0, 2, 8, 0, 1);
    numbered_line(0, 3, 8, 0, 1);
    whole_rows(rows);
    rows[1] = '{101, 102, 103, 104, 105, 105, 105, 105};
    check_framed(0, 1, rows, 1, "short line");

    // Stream 1 whole frame between stream 0 frames
    for (int y = 0; y < 4; y++)
      numbered_line(1, y, 8, y == 0, 1);
    whole_rows(rows);
    check_framed(1, 0, rows, 0, "stream 1 beside errors");

    // 2 long line in row 2
    numbered_line(0, 0, 8, 1, 1);
    check_value(model.frame_format_error(0, 1), 1, "short line err_format kept to the apply");
    check_value(model.format_error(0), 0, "err_format cleared at apply");
    numbered_line(0, 1, 8, 0, 1);
    numbered_line(0, 2, 10, 0, 1);
    numbered_line(0, 3, 8, 0, 1);
    whole_rows(rows);
    check_framed(0, 2, rows, 1, "long line");

    // 3 missing rows: frame start after row 1
    numbered_line(0, 0, 8, 1, 1);
    numbered_line(0, 1, 8, 0, 1);
    check_value(model.expected_count(0), 0, "missing rows frame still open");

    // 4 frame start in the middle of row 1
    numbered_line(0, 0, 8, 1, 1);
    whole_rows(rows);
    rows[2] = '{108, 108, 108, 108, 108, 108, 108, 108};
    rows[3] = rows[2];
    check_framed(0, 3, rows, 1, "missing rows");
    numbered_line(0, 1, 3, 0, 0);

    // 5 extra row
    numbered_line(0, 0, 8, 1, 1);
    whole_rows(rows);
    rows[1] = '{101, 102, 103, 103, 103, 103, 103, 103};
    rows[2] = '{103, 103, 103, 103, 103, 103, 103, 103};
    rows[3] = rows[2];
    check_framed(0, 4, rows, 1, "frame start mid-line");
    for (int y = 1; y < 4; y++)
      numbered_line(0, y, 8, 0, 1);
    check_value(model.format_error(0), 0, "whole frame before extra row");
    numbered_line(0, 4, 8, 0, 1);
    check_value(model.format_error(0), 1, "extra row err_format at once");
    whole_rows(rows);
    check_framed(0, 5, rows, 1, "extra row");

    // 6 long last row, frame start inside its dropped beats
    for (int y = 0; y < 3; y++)
      numbered_line(0, y, 8, y == 0, 1);
    numbered_line(0, 3, 9, 0, 0);
    check_value(model.frames_done(0), 7, "long last row completes its frame");
    whole_rows(rows);
    check_framed(0, 6, rows, 1, "long last row");

    // 7 whole
    for (int y = 0; y < 4; y++)
      numbered_line(0, y, 8, y == 0, 1);
    check_framed(0, 7, rows, 0, "whole frame after errors");
    check_value(model.frame_format_error(0, 6), 1, "long last row err_format kept");
    check_value(model.frames_done(0), 8, "frames done stream 0");
    check_value(model.frames_done(1), 1, "frames done stream 1");
  endfunction

  // CONFIGURATION

  function automatic void case_configuration();
    bit [47:0] pixels[$];
    int image[$];
    isp_model saved;

    model.reset();
    chain(0, '{INPUT0});

    // Reset geometry is 8 x 4
    ramp(8, 4, image);
    send_image(0, 8, 4, image);
    pop_frame(0, 8, 4, "reset geometry", pixels);

    // Refused WIDTH: flag at once, again at the apply, gone at the one after
    packet(0, 48, 0, '{7});
    check_value(model.format_error(0), 1, "WIDTH 7 err_format at once");
    send_image(0, 8, 4, image);
    check_value(model.format_error(0), 1, "WIDTH 7 err_format after the apply");
    check_value(model.frame_width(0, 1), 8, "WIDTH 7 refused");
    pop_frame(0, 8, 4, "after WIDTH 7", pixels);
    send_image(0, 8, 4, image);
    check_value(model.format_error(0), 0, "err_format gone at the next apply");
    pop_frame(0, 8, 4, "after the refusal", pixels);

    packet(0, 48, 0, '{4097, 3});
    check_value(model.format_error(0), 1, "WIDTH 4097 HEIGHT 3 err_format");
    packet(0, 48, 1, '{4097});
    packet(0, 48, 0, '{4096, 4096});
    packet(0, 48, 0, '{10, 6});
    packet(0, 48, 0, '{12});
    check_value(model.active_width(0), 8, "pending geometry waits for the apply");
    ramp(12, 6, image);
    send_image(0, 12, 6, image);
    check_value(model.active_width(0), 12, "last WIDTH write wins");
    check_value(model.active_height(0), 6, "HEIGHT 6");
    check_value(model.format_error(0), 1, "refusals set again at the apply");
    pop_frame(0, 12, 6, "geometry 12 x 6", pixels);

    // Packet between pixels of a line, then a frame start at once
    model.reset();
    chain(0, '{INPUT0});
    ramp(8, 4, image);
    send_image(0, 8, 4, image);
    pop_frame(0, 8, 4, "before a split packet", pixels);
    send_line(0, '{1, 2, 3}, 1, 0);
    model.accept_beat(0, 16'h200E, 0, 2'b10);
    send_line(0, '{4, 5}, 0, 0);
    model.accept_beat(0, 16'h0000, 1, 2'b10);
    send_line(0, '{6, 7, 8}, 0, 1);
    for (int y = 1; y < 4; y++)
      send_line(0, '{9, 9, 9, 9, 9, 9, 9, 9}, 0, 1);
    check_value(model.format_error(0), 0, "split packet leaves no error");
    pop_frame(0, 8, 4, "split packet not applied yet", pixels);
    send_image(0, 8, 4, image);
    check_value(model.frame_pixels(0, 2), 0, "output select disabled by the split packet");
    check_value(model.expected_count(0), 0, "disabled output select sends nothing");

    // Sources that carry nothing for stream 0
    connect(0, OUTPUT0, INPUT1);
    send_image(0, 8, 4, image);
    check_value(model.expected_count(0), 0, "other stream's input stage");
    connect(0, OUTPUT0, 0);
    connect(0, 0, 1);
    connect(0, 1, 0);
    send_image(0, 8, 4, image);
    check_value(model.expected_count(0), 0, "tiles in a loop");
    chain(0, '{INPUT0, CHANNEL0});
    send_image(0, 8, 4, image);
    check_value(model.expected_count(0), 0, "free channel");
    chain(0, '{INPUT0, 2});
    connect(0, 2, 15);
    send_image(0, 8, 4, image);
    check_value(model.expected_count(0), 0, "other stream's input stage into a tile");

    // Six tiles: sources 10 to 15 do not exist
    saved = model;
    model = new(6);
    connect(0, 5, 8);
    connect(0, 8, 5);
    packet(0, 5, 0, '{'h50, 0, 0, 0, 'h14, 0, 'h3FC});
    image.delete();
    for (int n = 0; n < 32; n++)
      image.push_back(1024 + 16 * (n % 8));
    send_image(0, 8, 4, image);
    pop_frame(0, 8, 4, "six tiles", pixels);
    if (pixels.size() == 32)
      check_pixel(pixels, 8, 2, 5, 69, 0, 0, "six tiles");
    connect(0, 8, 10);
    send_image(0, 8, 4, image);
    check_value(model.expected_count(0), 0, "six tiles: source 10");
    model = saved;
  endfunction

  // CHANNEL OWNERSHIP

  function automatic void case_channels();
    bit [47:0] pixels[$];
    int image[$];

    model.reset();
    ramp(8, 4, image);
    check_value(model.channel_owner(1), -1, "channel 1 free after reset");

    packet(1, 17, 0, '{1});
    chain(1, '{INPUT1, CHANNEL1});
    send_image(1, 8, 4, image);
    check_value(model.channel_owner(1), 1, "stream 1 takes channel 1");
    pop_frame(1, 8, 4, "stream 1 through channel 1", pixels);

    // Stream 0 asks for channel 1 in the middle of a stream 1 frame
    send_line(1, '{1, 2, 3, 4, 5, 6, 7, 8}, 1, 1);
    packet(0, 17, 0, '{1});
    chain(0, '{INPUT0, CHANNEL1});
    send_image(0, 8, 4, image);
    check_value(model.channel_owner(1), 1, "refused binding leaves the owner");
    check_value(model.format_error(0), 1, "refused binding err_format survives the clear");
    check_value(model.expected_count(0), 0, "refused channel passes nothing");
    for (int y = 1; y < 4; y++)
      send_line(1, '{1, 2, 3, 4, 5, 6, 7, 8}, 0, 1);
    check_value(model.format_error(1), 0, "owner unharmed err_format");
    pop_frame(1, 8, 4, "owner unharmed", pixels);
    if (pixels.size() == 32)
      check_pixel(pixels, 8, 3, 7, 8, 8, 8, "owner unharmed");

    // Stream 1 gives it up at its apply; stream 0 takes it at its next apply
    packet(1, 17, 0, '{0});
    send_image(1, 8, 4, image);
    check_value(model.channel_owner(1), -1, "owner frees channel 1");
    check_value(model.expected_count(1), 0, "freed channel passes nothing");
    send_image(0, 8, 4, image);
    check_value(model.channel_owner(1), 0, "stream 0 takes the freed channel");
    check_value(model.format_error(0), 0, "err_format clear once granted");
    pop_frame(0, 8, 4, "stream 0 through channel 1", pixels);

    // Both ask for free channel 0: first apply wins
    packet(0, 16, 0, '{1});
    packet(1, 16, 0, '{1});
    send_line(1, '{1, 2, 3, 4, 5, 6, 7, 8}, 1, 1);
    send_line(0, '{1, 2, 3, 4, 5, 6, 7, 8}, 1, 1);
    check_value(model.channel_owner(0), 1, "first apply takes channel 0");
    check_value(model.format_error(0), 1, "second apply refused");
    check_value(model.channel_owner(1), 0, "channel 1 kept by stream 0");

    model.reset();
    check_value(model.channel_owner(0), -1, "reset frees channel 0");
    check_value(model.channel_owner(1), -1, "reset frees channel 1");
    check_value(model.format_error(0), 0, "reset clears err_format");
  endfunction

  // ODD GEOMETRY

  // Each write is refused or taken on its own, and a refusal sets err_format at once
  // and again at the next apply
  function automatic void case_geometry();
    bit [47:0] pixels[$];
    int image[$];
    int odd_width[$] = '{9, 4095, 13, 7, 4097};
    int odd_height[$] = '{5, 4095, 7, 3, 4097};
    string name;

    model.reset();
    chain(0, '{INPUT0});
    chain(1, '{INPUT1});
    geometry(0, 10, 6);
    geometry(1, 12, 4);
    check_value(model.format_error(0), 0, "even geometry err_format");

    foreach (odd_width[k]) begin
      name = $sformatf("WIDTH %0d", odd_width[k]);
      packet(0, 48, 0, '{odd_width[k]});
      check_value(model.format_error(0), 1, {name, " err_format at once"});
      check_value(model.format_error(1), 0, {name, " err_format of stream 1"});
      ramp(10, 6, image);
      send_image(0, 10, 6, image);
      check_value(model.active_width(0), 10, {name, " refused"});
      check_value(model.format_error(0), 1, {name, " err_format after the apply"});
      pop_frame(0, 10, 6, {name, " frame"}, pixels);
      if (pixels.size() == 60)
        check_pixel(pixels, 10, 5, 9, 89, 0, 0, {name, " frame"});
      send_image(0, 10, 6, image);
      check_value(model.format_error(0), 0, {name, " err_format gone at the next apply"});
      pop_frame(0, 10, 6, {name, " next frame"}, pixels);
    end

    foreach (odd_height[k]) begin
      name = $sformatf("HEIGHT %0d", odd_height[k]);
      packet(1, 48, 1, '{odd_height[k]});
      check_value(model.format_error(1), 1, {name, " err_format at once"});
      check_value(model.format_error(0), 0, {name, " err_format of stream 0"});
      ramp(12, 4, image);
      send_image(1, 12, 4, image);
      check_value(model.active_height(1), 4, {name, " refused"});
      check_value(model.format_error(1), 1, {name, " err_format after the apply"});
      pop_frame(1, 12, 4, {name, " frame"}, pixels);
      send_image(1, 12, 4, image);
      check_value(model.format_error(1), 0, {name, " err_format gone at the next apply"});
      pop_frame(1, 12, 4, {name, " next frame"}, pixels);
    end

    // Odd WIDTH beside an even HEIGHT in one packet, then the reverse
    packet(0, 48, 0, '{11, 4});
    ramp(10, 4, image);
    send_image(0, 10, 4, image);
    check_value(model.active_width(0), 10, "WIDTH 11 beside HEIGHT 4 refused");
    check_value(model.active_height(0), 4, "HEIGHT 4 beside WIDTH 11 taken");
    check_value(model.format_error(0), 1, "WIDTH 11 beside HEIGHT 4 err_format");
    pop_frame(0, 10, 4, "WIDTH 11 beside HEIGHT 4", pixels);
    packet(0, 48, 0, '{8, 9});
    ramp(8, 4, image);
    send_image(0, 8, 4, image);
    check_value(model.active_width(0), 8, "WIDTH 8 beside HEIGHT 9 taken");
    check_value(model.active_height(0), 4, "HEIGHT 9 beside WIDTH 8 refused");
    check_value(model.format_error(0), 1, "WIDTH 8 beside HEIGHT 9 err_format");
    pop_frame(0, 8, 4, "WIDTH 8 beside HEIGHT 9", pixels);
    send_image(0, 8, 4, image);
    check_value(model.format_error(0), 0, "err_format gone after WIDTH 8 beside HEIGHT 9");
    pop_frame(0, 8, 4, "after WIDTH 8 beside HEIGHT 9", pixels);

    // Even range ends are taken, and a frame start alone applies them
    packet(0, 48, 0, '{4096, 4096});
    check_value(model.format_error(0), 0, "WIDTH and HEIGHT 4096 err_format");
    model.accept_beat(0, 16'd1, 1'b0, 2'b01);
    check_value(model.active_width(0), 4096, "WIDTH 4096 taken");
    check_value(model.active_height(0), 4096, "HEIGHT 4096 taken");
    check_value(model.format_error(0), 0, "WIDTH and HEIGHT 4096 err_format after the apply");
  endfunction

  // RESERVED MODE

  // Step with ALU_A 0 gives ALU_B for any sample, so a MODE that the tile takes shows
  // whatever its window and MAC do, and min with ALU_A 0 gives 0 the same way.
  function automatic void reserved_frame(int stream, int wanted, string name);
    bit [47:0] pixels[$];
    int values[$] = '{0, 1, 999, 1000, 4095, 32768, 40000, 65535};
    for (int y = 0; y < 4; y++)
      send_line(stream, values, y == 0, 1);
    pop_frame(stream, 8, 4, name, pixels);
    if (pixels.size() == 32)
      for (int x = 0; x < 8; x++)
        if (wanted < 0)
          check_pixel(pixels, 8, 2, x, values[x], values[x], values[x], name);
        else
          check_pixel(pixels, 8, 2, x, wanted, wanted, wanted, name);
    check_value(model.format_error(stream), 0, {name, " err_format"});
  endfunction

  function automatic void case_reserved();
    int lanes[9];
    int copy = -1;
    int refused_step[$] = '{'h73, 'h77, 'h7B, 'h7F, 'h7C, 'h7D, 'h7E};

    model.reset();
    foreach (lanes[i])
      lanes[i] = coefficient(NO_OUTPUT, 0);
    lanes[0] = coefficient(0, 1024);
    lanes[3] = coefficient(1, 1024);
    lanes[6] = coefficient(2, 1024);
    for (int s = 0; s < 2; s++) begin
      chain(s, '{INPUT0 + s, 7});
      set_coefficients(s, 7, lanes);
    end
    packet(0, 7, 0, '{'h08, 10, 10, 10, 0, 1234});
    packet(1, 7, 0, '{'h78, 10, 10, 10, 0, 4321});
    reserved_frame(0, copy, "matrix copy stream 0");
    reserved_frame(1, 4321, "step stream 1");

    // Every reserved window and MAC setting, with the step in bits 6:4
    foreach (refused_step[k]) begin
      packet(0, 7, 0, '{refused_step[k]});
      reserved_frame(0, copy, $sformatf("MODE %0h refused", refused_step[k]));
      reserved_frame(1, 4321, $sformatf("stream 1 beside MODE %0h", refused_step[k]));
    end

    // A good write after a refused one, and a refused one after a good one
    packet(0, 7, 0, '{'h7F});
    packet(0, 7, 0, '{'h78});
    reserved_frame(0, 1234, "MODE 78 after a refused one");
    packet(0, 7, 0, '{'h08});
    packet(0, 7, 0, '{'h2B});
    reserved_frame(0, copy, "MODE 2B refused after a pending MODE 08");
    packet(1, 7, 0, '{'h2C});
    reserved_frame(1, 4321, "MODE 2C refused on stream 1");
    reserved_frame(0, copy, "stream 0 beside MODE 2C on stream 1");

    // The words after a refused MODE in its packet are taken
    packet(1, 7, 0, '{'h23, 10, 10, 10, 0, 555});
    reserved_frame(1, 555, "ALU_B after a refused MODE");

    // The kernel with the window off stays reserved and is taken
    packet(0, 7, 0, '{'h74});
    reserved_frame(0, 1234, "MODE 74 taken");
    packet(0, 7, 0, '{'h2F});
    reserved_frame(0, 1234, "MODE 2F refused after MODE 74");
  endfunction

  // 4096 x 4 THROUGH A CHANNEL AND THREE TILES

  function automatic void case_wide();
    int lanes[9];
    int weight[9] = '{256, 128, 64, 64, 32, 16, 16, 8, 0};
    int knots[$];
    int count;
    int wrong;
    logic [47:0] data;
    logic last;
    logic user;

    model.reset();
    geometry(0, 4096, 4);
    packet(0, 16, 0, '{1});
    chain(0, '{INPUT0, CHANNEL0, 0, 1, 2});

    // Tile 0: normalised 5x5 kernel; tile 1: identity matrix; tile 2: identity curve
    packet(0, 0, 0, '{'h06, 10, 10, 10});
    foreach (weight[i])
      lanes[i] = coefficient(0, weight[i]);
    set_coefficients(0, 0, lanes);
    packet(0, 1, 0, '{'h08, 10, 10, 10});
    foreach (lanes[i])
      lanes[i] = coefficient(i % 3, (i % 4 == 0) ? 1024 : 0);
    set_coefficients(0, 1, lanes);
    for (int k = 0; k < 32; k++)
      knots.push_back(2048 * k);
    knots.push_back(65535);
    packet(0, 2, 0, '{'h80});
    packet(0, 2, 64, knots);

    for (int y = 0; y < 4; y++)
      for (int x = 0; x < 4096; x++)
        model.accept_beat(0, 16'd1000, x == 4095, {1'b0, x == 0 && y == 0});

    count = model.expected_count(0);
    check_value(count, 4096 * 4, "4096 x 4 beats");
    wrong = 0;
    for (int n = 0; n < count; n++) begin
      model.pop_expected(0, data, last, user);
      if (data != {16'd0, 16'd0, 16'd1000}) begin
        if (wrong == 0)
          $display("MISS 4096 x 4 beat %0d: %h", n, data);
        wrong++;
      end
    end
    check_value(wrong, 0, "4096 x 4 flat field pixels off");
  endfunction

  initial begin
    string selected;
    model = new(TILES);
    if (!$value$plusargs("case=%s", selected))
      selected = "all";

    if (selected == "all" || selected == "demosaic")
      case_demosaic();
    if (selected == "all" || selected == "kernel")
      case_kernel_3x3();
    if (selected == "all" || selected == "kernel")
      case_kernel_5x5();
    if (selected == "all" || selected == "rounding")
      case_rounding();
    if (selected == "all" || selected == "alu")
      case_alu();
    if (selected == "all" || selected == "step")
      case_step();
    if (selected == "all" || selected == "lookup")
      case_lookup();
    if (selected == "all" || selected == "format")
      case_format();
    if (selected == "all" || selected == "framing")
      case_framing();
    if (selected == "all" || selected == "configuration")
      case_configuration();
    if (selected == "all" || selected == "channels")
      case_channels();
    if (selected == "all" || selected == "geometry")
      case_geometry();
    if (selected == "all" || selected == "reserved")
      case_reserved();
    if (selected == "all" || selected == "wide")
      case_wide();

    $display("isp_model_test: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "isp_model_test failed");
    $finish;
  end
endmodule

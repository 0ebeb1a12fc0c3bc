package isp_tb_pkg;

  // UNITS AND CROSSBAR PORTS
  localparam int TILE_COUNT = 12;
  localparam int UNIT_CHANNEL = 16;
  localparam int UNIT_CROSSBAR = 32;
  localparam int UNIT_GEOMETRY = 48;
  localparam int CHANNEL_PORT = TILE_COUNT;
  localparam int STREAM_PORT = TILE_COUNT + 2;
  localparam int PORT_COUNT = TILE_COUNT + 4;

  // TILE REGISTERS
  localparam int REG_MODE = 0;
  localparam int REG_SHIFT = 1;
  localparam int REG_ALU_A = 4;
  localparam int REG_ALU_B = 5;
  localparam int REG_FORMAT = 6;
  localparam int REG_COEF = 16;
  localparam int REG_KNOT = 64;

  // GEOMETRY REGISTERS
  localparam int REG_WIDTH = 0;
  localparam int REG_HEIGHT = 1;
  localparam int REG_DRAIN = 2;

  // MODE FIELDS
  localparam int WINDOW_OFF = 0;
  localparam int WINDOW_3X3 = 1;
  localparam int WINDOW_5X5 = 2;
  localparam int MAC_BYPASS = 0;
  localparam int MAC_KERNEL = 1;
  localparam int MAC_MATRIX = 2;
  localparam int ALU_PASS = 0;
  localparam int ALU_ADD = 1;
  localparam int ALU_MIN = 2;
  localparam int ALU_MAX = 3;
  localparam int ALU_ABSDIFF = 4;
  localparam int ALU_SHIFT = 5;
  localparam int ALU_CLAMP = 6;
  localparam int ALU_STEP = 7;
  localparam int LANE_UNUSED = 3;

  // LATENCIES IN CYCLES
  localparam int HOP_CYCLES = 2;
  localparam int TILE_CYCLES = 16;
  localparam int CHANNEL_CYCLES = 8;
  localparam int DRAIN_MARGIN = 8;

  // CFA SITES
  localparam int SITE_RED = 0;
  localparam int SITE_GREEN_RED_ROW = 1;
  localparam int SITE_GREEN_BLUE_ROW = 2;
  localparam int SITE_BLUE = 3;

  typedef struct {
    logic [15:0] data;
    logic        last;
    logic [1:0]  user;
    int          gap;
  } input_beat_t;

  typedef struct {
    logic [47:0] data;
    logic        last;
    logic        user;
    longint      cycle;
  } output_beat_t;

  // Xorshift generator, so that both simulators see the same stimulus
  class bench_random;
    logic [31:0] state;

    function new(int seed = 1);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class tile_setting;
    int window;
    int mac;
    int alu;
    bit lookup;
    int shift[3];
    logic [15:0] alu_a;
    logic [15:0] alu_b;
    logic [9:0] format;
    logic [11:0] coef[4][9];
    logic [1:0] output_number[4][9];
    logic [15:0] knot[33];

    function new();
      window = WINDOW_OFF;
      mac = MAC_BYPASS;
      alu = ALU_PASS;
      lookup = 0;
      alu_a = 0;
      alu_b = 0;
      format = 10'h3E4;
      for (int o = 0; o < 3; o++)
        shift[o] = 0;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++) begin
          coef[b][i] = 0;
          output_number[b][i] = 0;
        end
      for (int k = 0; k < 33; k++)
        knot[k] = 0;
    endfunction

    function logic [15:0] mode_word();
      logic [15:0] word;
      word = 0;
      word[1:0] = window[1:0];
      word[3:2] = mac[1:0];
      word[6:4] = alu[2:0];
      word[7] = lookup;
      return word;
    endfunction

    function bit windowed();
      return window != WINDOW_OFF;
    endfunction

    function void clear_lanes();
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++) begin
          coef[b][i] = 0;
          output_number[b][i] = LANE_UNUSED;
        end
    endfunction

    function void set_lane(int bank, int lane, int value, int number);
      coef[bank][lane] = value[11:0];
      output_number[bank][lane] = number[1:0];
    endfunction

    function void set_shifts(int value);
      for (int o = 0; o < 3; o++)
        shift[o] = value;
    endfunction

    // Bilinear demosaic; red_bank is the bank of the red site (Bayer phase)
    function void set_demosaic(int size, int red_bank);
      int site;
      int centre;
      int horizontal[$];
      int vertical[$];
      int diagonal[$];
      window = size == 5 ? WINDOW_5X5 : WINDOW_3X3;
      mac = MAC_KERNEL;
      clear_lanes();
      set_shifts(10);
      if (size == 5) begin
        centre = 0;
        horizontal = '{1};
        vertical = '{3};
        diagonal = '{4};
      end else begin
        centre = 4;
        horizontal = '{3, 5};
        vertical = '{1, 7};
        diagonal = '{0, 2, 6, 8};
      end
      for (int bank = 0; bank < 4; bank++) begin
        site = bank ^ red_bank;
        case (site)
          SITE_RED: begin
            set_lane(bank, centre, 1024, 0);
            foreach (horizontal[j])
              set_lane(bank, horizontal[j], 256, 1);
            foreach (vertical[j])
              set_lane(bank, vertical[j], 256, 1);
            foreach (diagonal[j])
              set_lane(bank, diagonal[j], 256, 2);
          end
          SITE_GREEN_RED_ROW: begin
            set_lane(bank, centre, 1024, 1);
            foreach (horizontal[j])
              set_lane(bank, horizontal[j], 512, 0);
            foreach (vertical[j])
              set_lane(bank, vertical[j], 512, 2);
          end
          SITE_GREEN_BLUE_ROW: begin
            set_lane(bank, centre, 1024, 1);
            foreach (vertical[j])
              set_lane(bank, vertical[j], 512, 0);
            foreach (horizontal[j])
              set_lane(bank, horizontal[j], 512, 2);
          end
          default: begin
            set_lane(bank, centre, 1024, 2);
            foreach (horizontal[j])
              set_lane(bank, horizontal[j], 256, 1);
            foreach (vertical[j])
              set_lane(bank, vertical[j], 256, 1);
            foreach (diagonal[j])
              set_lane(bank, diagonal[j], 256, 0);
          end
        endcase
      end
    endfunction

    // Color matrix in fixed point, rows give R, G and B
    function void set_matrix(int matrix[3][3]);
      window = WINDOW_OFF;
      mac = MAC_MATRIX;
      clear_lanes();
      set_shifts(10);
      for (int bank = 0; bank < 4; bank++)
        for (int o = 0; o < 3; o++)
          for (int c = 0; c < 3; c++)
            set_lane(bank, 3 * o + c, matrix[o][c], o);
    endfunction

    function void set_gamma_knots(real exponent);
      real value;
      for (int k = 0; k < 33; k++) begin
        value = 65535.0 * ((k / 32.0) ** exponent);
        knot[k] = value >= 65535.0 ? 16'hFFFF : 16'(int'(value));
      end
    endfunction

    // Operands of ALU operation that fall inside the data, so that compares go both ways
    function void randomize_alu(bench_random random, int operation, int data_bits);
      int low;
      int high;
      alu = operation;
      low = random.range(0, (1 << data_bits) - 1);
      high = random.range(low, data_bits < 16 ? 1 << (data_bits + 1) : 65535);
      alu_a = 16'(low);
      alu_b = 16'(high);
      if (alu == ALU_ADD)
        alu_a = 16'(random.range(-(1 << data_bits), 1 << data_bits));
      if (alu == ALU_SHIFT)
        alu_a = 16'(random.range(0, 31));
    endfunction

    // Kernel of the given window in every bank and lane; coefficients scale with the
    // output's shift, so that 12-bit data seldom saturates and low sum bits still show
    function void randomize_kernel(bench_random random, int size);
      int limit;
      int number;
      window = size == 5 ? WINDOW_5X5 : WINDOW_3X3;
      mac = MAC_KERNEL;
      lookup = 0;
      for (int o = 0; o < 3; o++)
        shift[o] = random.range(0, 12);
      format = 10'(random.next());
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++) begin
          number = random.range(0, 3);
          limit = number < 3 ? (1 << shift[number]) / 4 : 512;
          if (limit < 2)
            limit = 2;
          coef[b][i] = 12'(random.range(-limit / 2, limit));
          output_number[b][i] = 2'(number);
        end
    endfunction

    function void randomize_knots(bench_random random);
      knot[0] = 16'(random.range(0, 65535));
      for (int k = 1; k < 33; k++)
        if (random.chance(50))
          knot[k] = 16'(random.range(0, 65535));
        else
          knot[k] = int'(knot[k - 1]) + 4000 > 65535 ? 16'(random.range(0, 4000)) : knot[k - 1] + 16'(random.range(0, 4000));
    endfunction

    function void randomize_setting(bench_random random, bit allow_window);
      int choice;
      window = allow_window ? random.range(0, 2) : WINDOW_OFF;
      choice = random.range(0, 2);
      if (window == WINDOW_OFF && choice == MAC_KERNEL)
        choice = MAC_MATRIX;
      mac = choice;
      alu = random.range(0, 7);
      lookup = random.chance(50);
      for (int o = 0; o < 3; o++)
        shift[o] = random.chance(70) ? random.range(8, 13) : random.range(0, 31);
      alu_a = random.chance(50) ? 16'(random.range(0, 65535)) : 16'(random.range(-300, 300));
      if (alu == ALU_SHIFT && random.chance(80))
        alu_a = 16'(random.range(0, 31));
      alu_b = 16'(random.range(0, 65535));
      format = 10'(random.next());
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 9; i++) begin
          coef[b][i] = random.chance(30) ? 12'(random.next()) : 12'(random.range(-300, 600));
          output_number[b][i] = 2'(random.range(0, 3));
        end
      knot[0] = 16'(random.range(0, 4000));
      for (int k = 1; k < 33; k++) begin
        if (random.chance(15))
          knot[k] = 16'(random.next());
        else if (int'(knot[k - 1]) + 2100 > 65535)
          knot[k] = 16'hFFFF - 16'(random.range(0, 100));
        else
          knot[k] = knot[k - 1] + 16'(random.range(0, 4000));
      end
    endfunction
  endclass

  // Raw frame of samples, row major
  class frame_image;
    int width;
    int height;
    logic [15:0] sample[];

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
      sample = new[frame_width * frame_height];
      foreach (sample[i])
        sample[i] = 0;
    endfunction

    function logic [15:0] at(int row, int column);
      return sample[row * width + column];
    endfunction

    function void fill_random(bench_random random, int bits);
      foreach (sample[i])
        sample[i] = 16'(random.next() & ((1 << bits) - 1));
    endfunction

    function void fill_scene(bench_random random, int seed);
      int value;
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          value = 256 + (column * 5 + row * 37 + seed * 101) % 3000 + random.range(0, 255);
          if ((row + column) % 2 == 0)
            value = value * 3 / 4;
          sample[row * width + column] = 16'(value);
        end
    endfunction

    // Flat color field on a Bayer pattern whose red site is at bank red_bank
    function void fill_flat_bayer(int red_bank, int red, int green, int blue);
      int site;
      for (int row = 0; row < height; row++)
        for (int column = 0; column < width; column++) begin
          site = (2 * (row % 2) + column % 2) ^ red_bank;
          case (site)
            SITE_RED: sample[row * width + column] = 16'(red);
            SITE_BLUE: sample[row * width + column] = 16'(blue);
            default: sample[row * width + column] = 16'(green);
          endcase
        end
    endfunction
  endclass

  // Units of one stream between its input stage and its output stage
  class stream_chain;
    int unit[$];
    tile_setting setting[int];

    function void add_tile(int tile, tile_setting tile_config);
      unit.push_back(tile);
      setting[tile] = tile_config;
    endfunction

    function void add_channel(int channel);
      unit.push_back(CHANNEL_PORT + channel);
    endfunction

    function bit uses_channel(int channel);
      foreach (unit[i])
        if (unit[i] == CHANNEL_PORT + channel)
          return 1;
      return 0;
    endfunction

    // Select word of each crossbar destination for stream
    function void selects(int stream, output logic [15:0] word[PORT_COUNT]);
      int source;
      for (int d = 0; d < PORT_COUNT; d++)
        word[d] = 0;
      source = STREAM_PORT + stream;
      foreach (unit[i]) begin
        word[unit[i]] = 16'h10 | 16'(source);
        source = unit[i];
      end
      word[STREAM_PORT + stream] = 16'h10 | 16'(source);
    endfunction

    // Drain in slots, with a margin
    function int drain_slots(int width);
      int cycles;
      int slots;
      cycles = HOP_CYCLES;
      slots = 0;
      foreach (unit[i]) begin
        cycles += HOP_CYCLES;
        if (unit[i] < TILE_COUNT) begin
          cycles += TILE_CYCLES;
          if (setting[unit[i]].windowed())
            slots += 2;
        end else begin
          cycles += CHANNEL_CYCLES;
          slots += 2 * width;
        end
      end
      return slots + cycles / 2 + DRAIN_MARGIN;
    endfunction
  endclass

endpackage

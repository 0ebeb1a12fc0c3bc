class isp_tile_registers;
  bit [7:0] mode;
  bit [4:0] shift[3];
  bit [15:0] alu_a;
  bit [15:0] alu_b;
  bit [9:0] format;
  bit [13:0] coefficient[36];  // bank b, lane i at 9b + i
  bit [15:0] knot[33];

  function new();
    reset();
  endfunction

  function void reset();
    mode = 0;
    foreach (shift[o])
      shift[o] = 0;
    alu_a = 0;
    alu_b = 0;
    format = 10'h3E4;
    foreach (coefficient[i])
      coefficient[i] = 0;
    foreach (knot[k])
      knot[k] = 0;
  endfunction

  // Window or MAC setting 3 is reserved, and a MODE write that holds it is refused
  static function bit reserved_mode(bit [15:0] data);
    return data[1:0] == 2'd3 || data[3:2] == 2'd3;
  endfunction

  function void write(int address, bit [15:0] data);
    if (address == 0) begin
      if (!reserved_mode(data))
        mode = data[7:0];
    end else if (address >= 1 && address <= 3)
      shift[address - 1] = data[4:0];
    else if (address == 4)
      alu_a = data;
    else if (address == 5)
      alu_b = data;
    else if (address == 6)
      format = data[9:0];
    else if (address >= 16 && address <= 51)
      coefficient[address - 16] = data[13:0];
    else if (address >= 64 && address <= 96)
      knot[address - 64] = data;
  endfunction

  function isp_tile_registers copy();
    isp_tile_registers result = new();
    result.mode = mode;
    result.shift = shift;
    result.alu_a = alu_a;
    result.alu_b = alu_b;
    result.format = format;
    result.coefficient = coefficient;
    result.knot = knot;
    return result;
  endfunction

  // ARITHMETIC

  static function bit [15:0] saturate(longint value);
    if (value < 0)
      return 16'd0;
    if (value > 65535)
      return 16'hFFFF;
    return value[15:0];
  endfunction

  static function bit [15:0] round_shift(longint sum, int amount);
    longint rounded;
    if (amount == 0)
      rounded = sum;
    else
      rounded = (sum + (longint'(1) << (amount - 1))) >>> amount;
    return saturate(rounded);
  endfunction

  function bit [15:0] alu(bit [15:0] value);
    longint s = longint'(value);
    longint a = longint'(alu_a);
    longint b = longint'(alu_b);
    case (mode[6:4])
      3'd1:
        return saturate(s + longint'($signed(alu_a)));
      3'd2:
        return (s < a) ? value : alu_a;
      3'd3:
        return (s > a) ? value : alu_a;
      3'd4:
        return (s > a) ? saturate(s - a) : saturate(a - s);
      3'd5:
        if (alu_a[4])
          return value >> alu_a[3:0];
        else
          return saturate(s << alu_a[3:0]);
      3'd6: begin
        if (s < a)
          s = a;
        if (s > b)
          s = b;
        return saturate(s);
      end
      3'd7:
        return (s >= a) ? alu_b : 16'd0;
      default:
        return value;
    endcase
  endfunction

  function bit [15:0] lookup(bit [15:0] value);
    int segment = int'(value[15:11]);
    longint fraction = longint'(value[10:0]);
    longint low = longint'(knot[segment]);
    longint difference = longint'(knot[segment + 1]) - low;
    return saturate(low + ((difference * fraction + 1024) >>> 11));
  endfunction

  // FRAME

  // Writes never set window or MAC setting 3. The kernel with the window off,
  // which stays reserved, sees the centre column in all three columns.
  function isp_frame process(isp_frame in);
    int width = in.width;
    int height = in.height;
    int window = int'(mode[1:0]);
    int mac = int'(mode[3:2]);
    isp_frame out = new(width, height);
    bit [15:0] centre[5];
    bit [15:0] result[3];
    longint operand[9];
    longint sum[3];

    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        int bank = 2 * (row % 2) + (column % 2);

        for (int j = 0; j < 5; j++)
          centre[j] = in.get(row, column, j);

        // MAC
        if (mac == 1 || mac == 2) begin
          for (int i = 0; i < 9; i++) begin
            int a = i / 3;
            int b = i % 3;
            if (mac == 2) begin
              operand[i] = longint'(centre[b]);
            end else if (window == 2) begin
              operand[i] = 0;
              for (int j = 2 - a; j <= 2 + a; j += (a == 0) ? 1 : 2 * a)
                for (int k = -b; k <= b; k += (b == 0) ? 1 : 2 * b)
                  operand[i] += longint'(in.get(row, isp_reflect(column + k, width), j));
            end else if (window == 1) begin
              operand[i] = longint'(in.get(row, isp_reflect(column - 1 + b, width), 1 + a));
            end else begin
              operand[i] = longint'(centre[1 + a]);
            end
          end

          for (int o = 0; o < 3; o++)
            sum[o] = 0;
          for (int i = 0; i < 9; i++) begin
            bit [13:0] entry = coefficient[9 * bank + i];
            int output_number = int'(entry[13:12]);
            if (output_number < 3)
              sum[output_number] += operand[i] * longint'($signed(entry[11:0]));
          end
          for (int o = 0; o < 3; o++)
            result[o] = round_shift(sum[o], int'(shift[o]));
        end else begin
          for (int o = 0; o < 3; o++)
            result[o] = centre[o];
        end

        // ALU AND LOOKUP
        for (int o = 0; o < 3; o++) begin
          result[o] = alu(result[o]);
          if (mode[7])
            result[o] = lookup(result[o]);
        end

        // OUTPUT FORMAT
        for (int j = 0; j < 5; j++) begin
          int select = int'(format[2 * j +: 2]);
          out.set(row, column, j, (select == 3) ? 16'd0 : result[select]);
        end
      end
    end
    return out;
  endfunction
endclass

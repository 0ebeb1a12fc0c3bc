typedef enum int {
  WAIT_START,  // after reset, until a frame start
  ACTIVE,      // inside a frame
  LONG_DROP,   // line has WIDTH pixels, dropping up to tlast
  DONE         // frame complete, waiting for a frame start
} isp_input_state_t;

typedef struct {
  logic [47:0] data;
  logic last;
  logic user;
} isp_output_beat_t;

typedef struct {
  int width;
  int height;
  int pixels;       // beats the output stage sends, WIDTH x HEIGHT or 0
  bit err_format;   // err_format just before the apply that follows the frame
  bit closed;       // that apply has happened
} isp_frame_record_t;

class isp_model;
  int num_tiles;

  // REGISTERS
  int width_pending[2];
  int height_pending[2];
  int drain_pending[2];
  int width_active[2];
  int height_active[2];
  int drain_active[2];
  bit geometry_refused[2];
  bit [4:0] select_pending[2][16];
  bit [4:0] select_active[2][16];
  bit bind_pending[2][2];
  bit bind_active[2][2];
  int owner[2];  // -1 free
  isp_tile_registers tile_pending[2][16];
  isp_tile_registers tile_active[2][16];

  // DECODER
  bit in_packet[2];
  int packet_unit[2];
  int packet_address[2];

  // INPUT STAGE
  isp_input_state_t state[2];
  int row[2];
  int column[2];
  bit [15:0] last_sample[2];
  int extra_pixels[2];
  isp_frame current[2];

  // ERRORS AND RESULTS
  bit err_format[2];
  int frame_count[2];
  isp_frame_record_t record[2][$];
  isp_output_beat_t expected[2][$];
  string message[2][$];

  function new(int num_tiles = 12);
    if (num_tiles < 1 || num_tiles > 12)
      $fatal(1, "isp_model: num_tiles %0d outside 1 to 12", num_tiles);
    this.num_tiles = num_tiles;
    for (int s = 0; s < 2; s++)
      for (int t = 0; t < 16; t++) begin
        tile_pending[s][t] = new();
        tile_active[s][t] = new();
      end
    reset();
  endfunction

  function void reset();
    for (int s = 0; s < 2; s++) begin
      width_pending[s] = 8;
      height_pending[s] = 4;
      drain_pending[s] = 0;
      width_active[s] = 8;
      height_active[s] = 4;
      drain_active[s] = 0;
      geometry_refused[s] = 0;
      for (int d = 0; d < 16; d++) begin
        select_pending[s][d] = 0;
        select_active[s][d] = 0;
      end
      for (int c = 0; c < 2; c++) begin
        bind_pending[s][c] = 0;
        bind_active[s][c] = 0;
      end
      for (int t = 0; t < 16; t++) begin
        tile_pending[s][t].reset();
        tile_active[s][t].reset();
      end
      in_packet[s] = 0;
      packet_unit[s] = 0;
      packet_address[s] = 0;
      state[s] = WAIT_START;
      row[s] = 0;
      column[s] = 0;
      last_sample[s] = 0;
      extra_pixels[s] = 0;
      current[s] = null;
      err_format[s] = 0;
      frame_count[s] = 0;
      record[s].delete();
      expected[s].delete();
      message[s].delete();
    end
    owner[0] = -1;
    owner[1] = -1;
  endfunction

  // BEATS

  function void accept_beat(int stream, logic [15:0] data, logic last, logic [1:0] user);
    if (stream < 0 || stream > 1) begin
      $error("isp_model: stream %0d does not exist", stream);
      return;
    end
    if (user[1] === 1'b1)
      configuration_beat(stream, data, last === 1'b1);
    else
      pixel_beat(stream, data, last === 1'b1, user[0] === 1'b1);
  endfunction

  function void configuration_beat(int stream, bit [15:0] data, bit last);
    if (!in_packet[stream]) begin
      packet_unit[stream] = int'(data[15:8]);
      packet_address[stream] = int'(data[7:0]);
      in_packet[stream] = !last;
      return;
    end
    write_register(stream, packet_unit[stream], packet_address[stream], data);
    packet_address[stream]++;
    if (last)
      in_packet[stream] = 0;
  endfunction

  // Addresses past 255 in a long packet name no register and are ignored.
  function void write_register(int stream, int unit, int address, bit [15:0] data);
    if (address > 255)
      return;
    if (unit < num_tiles) begin
      tile_pending[stream][unit].write(address, data);
    end else if (unit == 16 || unit == 17) begin
      if (address == 0)
        bind_pending[stream][unit - 16] = data[0];
    end else if (unit == 32) begin
      if (address < num_tiles + 4)
        select_pending[stream][address] = data[4:0];
    end else if (unit == 48) begin
      if (address == 0)
        write_geometry(stream, "WIDTH", 8, data, width_pending[stream]);
      else if (address == 1)
        write_geometry(stream, "HEIGHT", 4, data, height_pending[stream]);
      else if (address == 2)
        drain_pending[stream] = int'(data);
    end
  endfunction

  // WIDTH and HEIGHT must be even, because the output compressor codes 2 x 2 blocks
  function void write_geometry(int stream, string name, int minimum, bit [15:0] data, ref int pending);
    if (int'(data) < minimum || int'(data) > 4096 || data[0]) begin
      geometry_refused[stream] = 1;
      set_format_error(stream, $sformatf("%s %0d refused", name, data));
    end else begin
      pending = int'(data);
    end
  endfunction

  function void pixel_beat(int stream, bit [15:0] data, bit last, bit frame_start);
    if (frame_start) begin
      if (state[stream] == ACTIVE || state[stream] == LONG_DROP)
        complete_missing_rows(stream);
      apply(stream);
      current[stream] = new(width_active[stream], height_active[stream]);
      extra_pixels[stream] = 0;
      row[stream] = 0;
      column[stream] = 0;
      state[stream] = ACTIVE;
      send_pixel(stream, data, last);
      return;
    end

    if (state[stream] == ACTIVE) begin
      send_pixel(stream, data, last);
    end else if (state[stream] == LONG_DROP) begin
      if (last)
        end_line(stream);
    end else if (state[stream] == DONE) begin
      if (extra_pixels[stream] == 0)
        set_format_error(stream, "pixels after the last row dropped");
      extra_pixels[stream]++;
    end
  endfunction

  // INPUT STAGE

  function void put_sample(int stream, bit [15:0] data);
    current[stream].set(row[stream], column[stream], 0, data);
    last_sample[stream] = data;
    if (column[stream] == width_active[stream] - 1 && row[stream] == height_active[stream] - 1)
      finish_frame(stream);
  endfunction

  function void send_pixel(int stream, bit [15:0] data, bit last);
    int width = width_active[stream];
    put_sample(stream, data);
    if (column[stream] == width - 1) begin
      if (last) begin
        end_line(stream);
      end else begin
        state[stream] = LONG_DROP;
        set_format_error(stream, $sformatf("long line %0d", row[stream]));
      end
    end else if (last) begin
      set_format_error(stream, $sformatf("short line %0d, %0d samples", row[stream], column[stream] + 1));
      while (column[stream] < width - 1) begin
        column[stream]++;
        put_sample(stream, data);
      end
      end_line(stream);
    end else begin
      column[stream]++;
    end
  endfunction

  function void end_line(int stream);
    column[stream] = 0;
    row[stream]++;
    if (row[stream] == height_active[stream])
      state[stream] = DONE;
    else
      state[stream] = ACTIVE;
  endfunction

  // A long last row has already finished its frame, so only its flag stands.
  function void complete_missing_rows(int stream);
    int width = width_active[stream];
    int height = height_active[stream];
    if (state[stream] == LONG_DROP) begin
      if (row[stream] == height - 1)
        return;
      column[stream] = 0;
      row[stream]++;
    end
    set_format_error(stream, $sformatf("frame start in row %0d column %0d", row[stream], column[stream]));
    while (row[stream] < height) begin
      while (column[stream] < width) begin
        put_sample(stream, last_sample[stream]);
        column[stream]++;
      end
      column[stream] = 0;
      row[stream]++;
    end
    state[stream] = DONE;
  endfunction

  function void set_format_error(int stream, string reason);
    err_format[stream] = 1;
    message[stream].push_back($sformatf("stream %0d frame %0d: err_format, %s", stream, frame_count[stream], reason));
  endfunction

  // APPLY

  function void clear_errors_at_apply(int stream);
    err_format[stream] = 0;
  endfunction

  function void apply(int stream);
    int other = 1 - stream;
    int last_record = record[stream].size() - 1;

    if (last_record >= 0 && !record[stream][last_record].closed) begin
      record[stream][last_record].err_format = err_format[stream];
      record[stream][last_record].closed = 1;
    end
    clear_errors_at_apply(stream);

    width_active[stream] = width_pending[stream];
    height_active[stream] = height_pending[stream];
    drain_active[stream] = drain_pending[stream];
    select_active[stream] = select_pending[stream];
    for (int t = 0; t < num_tiles; t++)
      tile_active[stream][t] = tile_pending[stream][t].copy();

    for (int c = 0; c < 2; c++) begin
      bind_active[stream][c] = bind_pending[stream][c];
      if (bind_active[stream][c]) begin
        if (owner[c] == -1) begin
          owner[c] = stream;
          message[stream].push_back($sformatf("stream %0d takes channel %0d", stream, c));
        end else if (owner[c] == other) begin
          set_format_error(stream, $sformatf("channel %0d owned by stream %0d", c, other));
        end
      end else if (owner[c] == stream) begin
        owner[c] = -1;
        message[stream].push_back($sformatf("stream %0d frees channel %0d", stream, c));
      end
    end

    if (geometry_refused[stream]) begin
      geometry_refused[stream] = 0;
      set_format_error(stream, "geometry refused before this apply");
    end
  endfunction

  // CHAIN

  function void finish_frame(int stream);
    isp_frame result = null;
    bit [4:0] select = select_active[stream][num_tiles + 2 + stream];
    isp_frame_record_t entry;

    if (select[4])
      result = source_frame(stream, int'(select[3:0]), 0);

    entry.width = width_active[stream];
    entry.height = height_active[stream];
    entry.pixels = (result == null) ? 0 : result.pixels();
    entry.err_format = 0;
    entry.closed = 0;
    record[stream].push_back(entry);
    frame_count[stream]++;

    if (result != null)
      for (int n = 0; n < result.pixels(); n++) begin
        isp_output_beat_t beat;
        int y = n / result.width;
        int x = n % result.width;
        beat.data = {result.get(y, x, 2), result.get(y, x, 1), result.get(y, x, 0)};
        beat.last = (x == result.width - 1);
        beat.user = (n == 0);
        expected[stream].push_back(beat);
      end
  endfunction

  // A chain that loops back on itself never reaches an input stage and carries nothing.
  function isp_frame source_frame(int stream, int source, int depth);
    bit [4:0] select;
    isp_frame input_frame;

    if (depth > num_tiles + 4)
      return null;
    if (source == num_tiles + 2 + stream)
      return current[stream];
    if (source < num_tiles) begin
      select = select_active[stream][source];
    end else if (source == num_tiles || source == num_tiles + 1) begin
      if (owner[source - num_tiles] != stream)
        return null;
      select = select_active[stream][source];
    end else begin
      return null;
    end
    if (!select[4])
      return null;
    input_frame = source_frame(stream, int'(select[3:0]), depth + 1);
    if (input_frame == null)
      return null;
    if (source < num_tiles)
      return tile_active[stream][source].process(input_frame);
    return line_buffer(input_frame);
  endfunction

  static function isp_frame line_buffer(isp_frame in);
    isp_frame out = new(in.width, in.height);
    for (int y = 0; y < in.height; y++)
      for (int x = 0; x < in.width; x++)
        for (int j = 0; j < 5; j++)
          out.set(y, x, j, in.get(isp_reflect(y - 2 + j, in.height), x, 0));
    return out;
  endfunction

  // EXPECTED OUTPUT

  function int expected_count(int stream);
    return expected[stream].size();
  endfunction

  function void pop_expected(int stream, output logic [47:0] data, output logic last, output logic user);
    isp_output_beat_t beat;
    if (expected[stream].size() == 0) begin
      $error("isp_model: no expected beat left on stream %0d", stream);
      data = 'x;
      last = 1'bx;
      user = 1'bx;
      return;
    end
    beat = expected[stream].pop_front();
    data = beat.data;
    last = beat.last;
    user = beat.user;
  endfunction

  function bit format_error(int stream);
    return err_format[stream];
  endfunction

  function int frames_done(int stream);
    return frame_count[stream];
  endfunction

  // ADDED QUERIES
  // Frames count from 0 at reset, in the order they complete at the input stage.
  // frame_pixels        beats expected for the frame (0 when its chain carries nothing)
  // frame_width/height  geometry of the frame
  // frame_format_error  err_format at the end of the frame, just before the next apply
  //                     (the value now for the latest frame)
  // channel_owner       -1 free, else the owning stream
  // active_*            geometry in force for the stream
  // message_count       queued event messages, read with pop_message

  function bit known_frame(int stream, int index);
    if (index >= 0 && index < record[stream].size())
      return 1;
    $error("isp_model: stream %0d has no frame %0d", stream, index);
    return 0;
  endfunction

  function int frame_pixels(int stream, int index);
    if (!known_frame(stream, index))
      return 0;
    return record[stream][index].pixels;
  endfunction

  function int frame_width(int stream, int index);
    if (!known_frame(stream, index))
      return 0;
    return record[stream][index].width;
  endfunction

  function int frame_height(int stream, int index);
    if (!known_frame(stream, index))
      return 0;
    return record[stream][index].height;
  endfunction

  function bit frame_format_error(int stream, int index);
    if (!known_frame(stream, index))
      return 0;
    if (record[stream][index].closed)
      return record[stream][index].err_format;
    return err_format[stream];
  endfunction

  function int channel_owner(int channel);
    return owner[channel];
  endfunction

  function int active_width(int stream);
    return width_active[stream];
  endfunction

  function int active_height(int stream);
    return height_active[stream];
  endfunction

  function int active_drain(int stream);
    return drain_active[stream];
  endfunction

  function int message_count(int stream);
    return message[stream].size();
  endfunction

  function string pop_message(int stream);
    return message[stream].pop_front();
  endfunction
endclass

// Reference model of the pyramid store
package refs_model_pkg;

  localparam int TILE = 32;
  localparam int BLOCKS = 64;
  localparam int RESIDUALS = 1280;
  localparam int ESCAPE_QUOTIENT = 12;
  localparam int MAX_K = 10;
  localparam int FIRST_K = 2;
  localparam logic [15:0] HEADER_MAGIC = 16'h5246;

  typedef logic [63:0] word_t;

  // A picture and its three levels. Level 0 is the full level, 1 the quarter
  // and 2 the sixteenth. The decoder fills a second picture tile by tile.
  class picture;
    int width;
    int height;
    int full[];
    int quarter[];
    int sixteenth[];

    function new(int width, int height);
      this.width = width;
      this.height = height;
      full = new[width * height];
      quarter = new[width * height / 4];
      sixteenth = new[width * height / 16];
      foreach (full[i]) full[i] = 0;
      foreach (quarter[i]) quarter[i] = 0;
      foreach (sixteenth[i]) sixteenth[i] = 0;
    endfunction

    function int tiles_wide();
      return width / TILE;
    endfunction

    function int tiles_high();
      return height / TILE;
    endfunction

    function int tile_count();
      return tiles_wide() * tiles_high();
    endfunction

    function int get(int level, int y, int x);
      if (level == 0) return full[y * width + x];
      if (level == 1) return quarter[y * (width / 2) + x];
      return sixteenth[y * (width / 4) + x];
    endfunction

    function void put(int level, int y, int x, int value);
      if (level == 0) full[y * width + x] = value;
      else if (level == 1) quarter[y * (width / 2) + x] = value;
      else sixteenth[y * (width / 4) + x] = value;
    endfunction

    function void build_levels();
      for (int y = 0; y < height / 2; y++)
        for (int x = 0; x < width / 2; x++) begin
          int sum;
          sum = get(0, 2*y, 2*x) + get(0, 2*y, 2*x + 1) + get(0, 2*y + 1, 2*x) + get(0, 2*y + 1, 2*x + 1);
          put(1, y, x, (sum + 8) >> 4 > 255 ? 255 : (sum + 8) >> 4);
        end
      for (int y = 0; y < height / 4; y++)
        for (int x = 0; x < width / 4; x++) begin
          int sum;
          sum = get(1, 2*y, 2*x) + get(1, 2*y, 2*x + 1) + get(1, 2*y + 1, 2*x) + get(1, 2*y + 1, 2*x + 1);
          put(2, y, x, (sum + 2) >> 2);
        end
    endfunction

    // Coarse sample C(a, b) of a tile at a coarse level, indices resolved at the tile edges
    function int coarse(int level, int tile_row, int tile_col, int a, int b);
      int n;
      n = TILE >> level;
      if (a == n) a = n - 1;
      if (b == n) b = n - 1;
      if (a < 0 && tile_row == 0) a = 0;
      if (b < 0 && tile_col == 0) b = 0;
      return get(level, tile_row * n + a, tile_col * n + b);
    endfunction

    // Bilinear prediction of fine sample (y, x) of a tile from coarse level `level`
    function int predict(int level, int tile_row, int tile_col, int y, int x);
      int a;
      int b;
      int a2;
      int b2;
      a = y >> 1;
      b = x >> 1;
      a2 = y[0] ? a + 1 : a - 1;
      b2 = x[0] ? b + 1 : b - 1;
      return (9 * coarse(level, tile_row, tile_col, a, b) + 3 * coarse(level, tile_row, tile_col, a, b2)
              + 3 * coarse(level, tile_row, tile_col, a2, b) + coarse(level, tile_row, tile_col, a2, b2) + 8) >> 4;
    endfunction

    // Residuals of a tile in stream order, and the raw sixteenth sample of each block
    function void tile_residuals(int tile_row, int tile_col, output int residuals[$], output int raw[$]);
      residuals.delete();
      raw.delete();
      for (int block_row = 0; block_row < 8; block_row++)
        for (int block_col = 0; block_col < 8; block_col++) begin
          raw.push_back(get(2, tile_row * 8 + block_row, tile_col * 8 + block_col));
          for (int r = 0; r < 4; r++)
            for (int c = 0; c < 4; c++) begin
              int y;
              int x;
              y = 4 * block_row + r;
              x = 4 * block_col + c;
              residuals.push_back(get(0, tile_row * 32 + y, tile_col * 32 + x) - 4 * predict(1, tile_row, tile_col, y, x));
            end
          for (int r = 0; r < 2; r++)
            for (int c = 0; c < 2; c++) begin
              int y;
              int x;
              y = 2 * block_row + r;
              x = 2 * block_col + c;
              residuals.push_back(get(1, tile_row * 16 + y, tile_col * 16 + x) - predict(2, tile_row, tile_col, y, x));
            end
        end
    endfunction

    // Search bank word of row pair `row_pair` of a tile
    function logic [127:0] search_word(int tile_row, int tile_col, int row_pair);
      logic [127:0] word;
      word = '0;
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 8; c++)
          word[64*r + 8*c +: 8] = 8'(get(2, tile_row * 8 + 2 * row_pair + r, tile_col * 8 + c));
      return word;
    endfunction
  endclass

  function automatic int map_residual(int residual);
    return residual >= 0 ? 2 * residual : -2 * residual - 1;
  endfunction

  function automatic int unmap_residual(int mapped);
    return mapped[0] ? -((mapped + 1) >> 1) : mapped >> 1;
  endfunction

  // Rice parameter for the group after one with `count` codes summing to `sum`
  function automatic int next_k(int k, int sum, int count);
    if (k < MAX_K && sum >= (count << (k + 1))) return k + 1;
    if (k > 0 && 2 * sum < (count << k)) return k - 1;
    return k;
  endfunction

  function automatic int group_size(int index, int lanes);
    int start;
    start = index - index % lanes;
    return RESIDUALS - start < lanes ? RESIDUALS - start : lanes;
  endfunction

  function automatic word_t header_word(int picture_count, int tile_row, int tile_col, bit last_tile, int lanes);
    word_t word;
    word = '0;
    word[15:0] = 16'(picture_count);
    word[31:16] = 16'(tile_row);
    word[38:32] = 7'(tile_col);
    word[39] = last_tile;
    word[42:40] = 3'(lanes);
    word[63:48] = HEADER_MAGIC;
    return word;
  endfunction

  // LSB-first bit packer into 64-bit words
  class bit_writer;
    word_t words[$];
    logic [127:0] pending;
    int count;

    function new();
      pending = '0;
      count = 0;
    endfunction

    function void put(longint unsigned value, int length);
      logic [127:0] field;
      field = 128'(value) & ((128'd1 << length) - 1);
      pending |= field << count;
      count += length;
      if (count >= 64) begin
        words.push_back(pending[63:0]);
        pending >>= 64;
        count -= 64;
      end
    endfunction

    function void flush();
      if (count > 0) words.push_back(pending[63:0]);
      pending = '0;
      count = 0;
    endfunction
  endclass

  // Whole record of one tile: header word, then the coded blocks padded to a word
  function automatic void encode_tile(picture pic, int tile_row, int tile_col, int picture_count, int lanes,
                                      output word_t record[$]);
    int residuals[$];
    int raw[$];
    bit_writer writer;
    int k;
    int sum;
    bit last_tile;
    writer = new();
    pic.tile_residuals(tile_row, tile_col, residuals, raw);
    last_tile = tile_row == pic.tiles_high() - 1 && tile_col == pic.tiles_wide() - 1;
    k = FIRST_K;
    sum = 0;
    for (int i = 0; i < RESIDUALS; i++) begin
      int mapped;
      int quotient;
      if (i % 20 == 0) writer.put(longint'(raw[i / 20]), 8);
      mapped = map_residual(residuals[i]);
      quotient = mapped >> k;
      if (quotient < ESCAPE_QUOTIENT)
        writer.put(((64'd1 << quotient) - 1) | (64'(mapped & ((1 << k) - 1)) << (quotient + 1)), quotient + 1 + k);
      else
        writer.put(64'hFFF | (64'(mapped) << 12), 23);
      sum += mapped;
      if (i % lanes == lanes - 1 || i == RESIDUALS - 1) begin
        k = next_k(k, sum, group_size(i, lanes));
        sum = 0;
      end
    end
    writer.flush();
    record.delete();
    record.push_back(header_word(picture_count, tile_row, tile_col, last_tile, lanes));
    foreach (writer.words[i]) record.push_back(writer.words[i]);
  endfunction

  // Parses the record at the start of `stream` and rebuilds its tile in
  // `rebuilt`, whose tiles above and to the left must already be rebuilt.
  // Returns the record's length in words, or 0 with `message` set.
  function automatic int decode_tile(word_t stream[$], picture rebuilt, int tile_row, int tile_col,
                                     output string message);
    word_t header;
    int lanes;
    int k;
    int sum;
    int position;
    int length;
    int mapped[$];
    int raw[$];
    bit bits[$];
    message = "";
    if (stream.size() == 0) begin
      message = "no header word";
      return 0;
    end
    header = stream[0];
    lanes = int'(header[42:40]);
    if (header[63:48] != HEADER_MAGIC || header[47:43] != 0) begin
      message = $sformatf("bad header %016h", header);
      return 0;
    end
    if (lanes < 2 || lanes > 5) begin
      message = $sformatf("header LANES %0d out of range", lanes);
      return 0;
    end
    if (int'(header[31:16]) != tile_row || int'(header[38:32]) != tile_col) begin
      message = $sformatf("header names tile (%0d, %0d), expected (%0d, %0d)",
                          header[31:16], header[38:32], tile_row, tile_col);
      return 0;
    end

    // parse codes
    // Zeros past the end keep a cut-off code from reading outside the queue, and
    // the length check below still catches it.
    for (int i = 1; i < stream.size(); i++)
      for (int j = 0; j < 64; j++) bits.push_back(stream[i][j]);
    length = bits.size();
    for (int j = 0; j < 64; j++) bits.push_back(1'b0);
    position = 0;
    k = FIRST_K;
    sum = 0;
    for (int i = 0; i < RESIDUALS; i++) begin
      int ones;
      int value;
      if (position > length) begin
        message = $sformatf("record ends before code %0d", i);
        return 0;
      end
      if (i % 20 == 0) begin
        value = 0;
        for (int j = 0; j < 8; j++) value |= int'(bits[position + j]) << j;
        raw.push_back(value);
        position += 8;
      end
      ones = 0;
      while (ones < ESCAPE_QUOTIENT && bits[position] == 1) begin
        ones++;
        position++;
      end
      value = 0;
      if (ones == ESCAPE_QUOTIENT) begin
        for (int j = 0; j < 11; j++) value |= int'(bits[position + j]) << j;
        position += 11;
      end else begin
        position++;
        for (int j = 0; j < k; j++) value |= int'(bits[position + j]) << j;
        position += k;
        value |= ones << k;
      end
      mapped.push_back(value);
      sum += value;
      if (i % lanes == lanes - 1 || i == RESIDUALS - 1) begin
        k = next_k(k, sum, group_size(i, lanes));
        sum = 0;
      end
    end
    if (position > length) begin
      message = "record ends inside its last code";
      return 0;
    end
    for (int j = position; j < (position + 63) / 64 * 64; j++)
      if (bits[j] != 0) begin
        message = "padding after the last code is not zero";
        return 0;
      end

    // rebuild sixteenth, then quarter, then full level
    for (int block = 0; block < BLOCKS; block++)
      rebuilt.put(2, tile_row * 8 + block / 8, tile_col * 8 + block % 8, raw[block]);
    for (int block = 0; block < BLOCKS; block++)
      for (int j = 0; j < 4; j++) begin
        int y;
        int x;
        y = 2 * (block / 8) + j / 2;
        x = 2 * (block % 8) + j % 2;
        rebuilt.put(1, tile_row * 16 + y, tile_col * 16 + x,
                    rebuilt.predict(2, tile_row, tile_col, y, x) + unmap_residual(mapped[20 * block + 16 + j]));
      end
    for (int block = 0; block < BLOCKS; block++)
      for (int j = 0; j < 16; j++) begin
        int y;
        int x;
        y = 4 * (block / 8) + j / 4;
        x = 4 * (block % 8) + j % 4;
        rebuilt.put(0, tile_row * 32 + y, tile_col * 32 + x,
                    4 * rebuilt.predict(1, tile_row, tile_col, y, x) + unmap_residual(mapped[20 * block + j]));
      end
    return 1 + (position + 63) / 64;
  endfunction

  // Compares one rebuilt tile with the source picture, all three levels
  function automatic string compare_tile(picture source, picture rebuilt, int tile_row, int tile_col);
    for (int level = 0; level < 3; level++) begin
      int n;
      n = TILE >> level;
      for (int y = 0; y < n; y++)
        for (int x = 0; x < n; x++)
          if (source.get(level, tile_row * n + y, tile_col * n + x) != rebuilt.get(level, tile_row * n + y, tile_col * n + x))
            return $sformatf("level %0d sample (%0d, %0d) of tile (%0d, %0d) rebuilt as %0d, source %0d",
                             level, y, x, tile_row, tile_col,
                             rebuilt.get(level, tile_row * n + y, tile_col * n + x),
                             source.get(level, tile_row * n + y, tile_col * n + x));
    end
    return "";
  endfunction

  // One 4x4 block of the input port, sample (r, c) at bits [40r + 10c +: 10]
  function automatic logic [159:0] block_data(picture pic, int tile_row, int tile_col, int block);
    logic [159:0] data;
    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++)
        data[40*r + 10*c +: 10] = 10'(pic.get(0, tile_row * 32 + 4 * (block / 8) + r, tile_col * 32 + 4 * (block % 8) + c));
    return data;
  endfunction

  // STATUS register (0x004) as software reads it. The bench reports every
  // APB access in the order of its access phases, and the core resets and
  // error responses that the APB side sees.
  class status_register;
    logic [2:0] value;

    function new();
      value = '0;
    endfunction

    function void apb_reset();
      value = '0;
    endfunction

    function void core_reset();
      value[0] = 1'b1;
    endfunction

    function void response_error();
      value[1] = 1'b1;
    endfunction

    function logic [31:0] read();
      return {29'd0, value};
    endfunction

    // A STATUS write is never refused, so the set and the clear of bit 2
    // cannot come in one access.
    function void access(bit write, logic [11:0] address, logic [31:0] data, bit refused);
      if (refused) begin
        value[2] = 1'b1;
      end else if (write && address == 12'h004) begin
        value = value & ~data[2:0];
      end
    endfunction
  endclass

endpackage

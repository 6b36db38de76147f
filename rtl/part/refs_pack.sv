// Packs the codes of each group, with the raw sixteenth sample ahead of a block's first
// code, into 64-bit words, least significant bit first. A group is first joined into
// one field and then shifted into a buffer of four words behind the tile header, and a
// tile's last group pads the buffer to a word boundary. The coder moves on only while
// the buffer has room for the next group, which makes the advance signal.
module refs_pack
  import refs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   advance,

  input  logic                   rice_valid,
  input  logic [LANES-1:0][22:0] rice_code,
  input  logic [LANES-1:0][5:0]  rice_length,
  input  logic [LANES-1:0]       rice_block_start,
  input  logic [7:0]             rice_raw,
  input  logic                   rice_tile_first,
  input  logic                   rice_tile_last,
  input  logic [39:0]            tile_header,

  output logic                   code_valid,
  input  logic                   code_ready,
  output logic [63:0]            code_data,
  output logic                   code_last
);

  localparam int FIELD_BITS = ESCAPE_QUOTIENT + 11 + 8;
  localparam int GROUP_BITS = FIELD_BITS * LANES;
  localparam int BUFFER_BITS = 256;
  localparam int BUFFER_WORDS = BUFFER_BITS / 64;

  // fields and offsets
  // Each field is shifted by the low three bits of its offset here, so the join in the
  // next stage shifts by whole bytes only.
  logic                              field_valid;
  logic [LANES-1:0][FIELD_BITS+6:0]  field;
  logic [LANES-1:0][4:0]             field_offset;
  logic [7:0]                        field_total;
  logic                              field_tile_first;
  logic                              field_tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      field_valid <= 1'b0;
    else if (advance)
      field_valid <= rice_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      logic [7:0] total;
      total = '0;
      for (int l = 0; l < LANES; l++) begin
        logic [7:0] offset;
        offset = '0;
        for (int j = 0; j < l; j++)
          offset = offset + 8'(rice_length[j]);
        field_offset[l] <= offset[7:3];
        if (rice_block_start[l])
          field[l] <= (FIELD_BITS+7)'({rice_code[l], rice_raw}) << offset[2:0];
        else
          field[l] <= (FIELD_BITS+7)'(rice_code[l]) << offset[2:0];
        total = total + 8'(rice_length[l]);
      end
      field_total <= total;
      field_tile_first <= rice_tile_first;
      field_tile_last <= rice_tile_last;
    end
  end

  // one field a group
  logic                  group_valid;
  logic [GROUP_BITS-1:0] group_bits;
  logic [7:0]            group_total;
  logic                  group_tile_first;
  logic                  group_tile_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      group_valid <= 1'b0;
    else if (advance)
      group_valid <= field_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      logic [GROUP_BITS-1:0] joined;
      joined = '0;
      for (int l = 0; l < LANES; l++)
        joined = joined | (GROUP_BITS'(field[l]) << {field_offset[l], 3'b000});
      group_bits <= joined;
      group_total <= field_total;
      group_tile_first <= field_tile_first;
      group_tile_last <= field_tile_last;
    end
  end

  // word buffer
  // The insert position of the next group (start) is formed a cycle ahead from the
  // fill level, so the wide shifter sees a register.
  logic [BUFFER_BITS-1:0]  buffer;
  logic [8:0]              fill;
  logic [BUFFER_WORDS-1:0] word_last;
  logic                    picture_last;
  logic                    take;
  logic                    emit;
  logic [63:0]             header_word;
  logic [8:0]              start;
  logic [8:0]              finish;
  logic [BUFFER_BITS-1:0]  merged;
  logic [BUFFER_WORDS-1:0] merged_last;
  logic [8:0]              fill_taken;
  logic [8:0]              fill_next;
  logic [8:0]              incoming;
  logic                    incoming_first;
  logic [1:0]              last_word;

  assign code_valid = fill >= 9'd64;
  assign code_data = buffer[63:0];
  assign code_last = word_last[0];
  assign take = advance && group_valid;
  assign emit = code_valid && code_ready;
  assign header_word = {RECORD_MARK, 5'b00000, 3'(LANES), tile_header[0], tile_header[7:1],
                        tile_header[23:8], tile_header[39:24]};

  always_comb begin
    finish = start + 9'(group_total);
    if (group_tile_last)
      finish = (finish + 9'd63) & 9'h1c0;
    merged = buffer;
    last_word = '0;
    merged_last = word_last;
    fill_taken = fill;
    if (take) begin
      merged = merged | (BUFFER_BITS'(group_bits) << start);
      if (group_tile_first)
        merged = merged | (BUFFER_BITS'(header_word) << {fill[8:6], 6'd0});
      last_word = 2'(finish[8:6] - 3'd1);
      if (group_tile_last && picture_last)
        merged_last[last_word] = 1'b1;
      fill_taken = finish;
    end
    fill_next = fill_taken - (emit ? 9'd64 : 9'd0);
    if (advance) begin
      incoming_first = field_valid && field_tile_first;
      incoming = field_valid ? 9'(field_total) : 9'd0;
    end else begin
      incoming_first = group_valid && group_tile_first;
      incoming = group_valid ? 9'(group_total) : 9'd0;
    end
  end

  // The buffer is cleared at reset because groups are ORed into it and every bit
  // above the fill level must be zero.
  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer <= '0;
    else if (emit)
      buffer <= merged >> 64;
    else
      buffer <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      start <= '0;
      word_last <= '0;
      advance <= 1'b1;
      picture_last <= 1'b0;
    end else begin
      fill <= fill_next;
      start <= fill_next + (incoming_first ? 9'd64 : 9'd0);
      word_last <= emit ? merged_last >> 1 : merged_last;
      advance <= 10'(fill_next) + (incoming_first ? 10'd64 : 10'd0) + 10'(incoming)
                 <= 10'(BUFFER_BITS);
      if (take && group_tile_first)
        picture_last <= tile_header[0];
    end
  end

endmodule

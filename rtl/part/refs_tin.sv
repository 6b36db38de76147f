// Tile input. Blocks are taken at up to one a cycle into the tile buffer that
// is filling, and a buffer is claimed at acceptance of its 64th block, so
// tin_ready accounts for every block still in the pipeline. Each block is
// written with its quarter and sixteenth means two cycles after acceptance,
// and the buffer shows full once its last word is in the SRAM.
module refs_tin
  import refs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [159:0] tin_data,
  input  logic         tin_sop,
  input  logic         tin_eop,
  input  logic [7:0]   cfg_width_tiles,

  output logic [1:0]   tbuf_we,
  output logic [5:0]   tbuf_addr,
  output logic [255:0] tbuf_wdata,

  output logic [1:0]   tile_full,
  input  logic [1:0]   tile_release,
  output tile_info_t   tile_info0,
  output tile_info_t   tile_info1,

  output logic         sixteenth_valid,
  output logic [7:0]   sixteenth_data,
  output logic [2:0]   sixteenth_block_row,
  output logic [2:0]   sixteenth_block_column,
  output logic [6:0]   sixteenth_tile_column
);

  // acceptance and buffer claims
  logic       ready_q;
  logic       accept;
  logic [5:0] accept_block;
  logic       accept_buffer;
  logic       accept_buffer_next;
  logic [1:0] claimed;
  logic [1:0] claimed_next;

  assign tin_ready = ready_q & rst_n;
  assign accept = tin_valid & tin_ready;

  always_comb begin
    claimed_next = claimed & ~tile_release;
    accept_buffer_next = accept_buffer;
    if (accept && accept_block == 6'd63) begin
      claimed_next[accept_buffer] = 1'b1;
      accept_buffer_next = ~accept_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      accept_block <= 6'd0;
      accept_buffer <= 1'b0;
      claimed <= 2'b00;
    end else begin
      ready_q <= ~claimed_next[accept_buffer_next];
      claimed <= claimed_next;
      accept_buffer <= accept_buffer_next;
      if (accept) begin
        accept_block <= accept_block + 6'd1;
      end
    end
  end

  // port registers
  logic         in_valid;
  logic [159:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [5:0]   in_block;
  logic         in_buffer;
  logic [7:0]   width_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tin_data;
    in_sop <= tin_sop;
    in_eop <= tin_eop;
    in_block <= accept_block;
    in_buffer <= accept_buffer;
    width_config <= cfg_width_tiles;
  end

  // means
  logic [31:0] quarter;
  logic [7:0]  sixteenth;

  refs_avg u_avg (
    .clk       (clk),
    .block     (in_data),
    .quarter   (quarter),
    .sixteenth (sixteenth)
  );

  // tile position and picture count
  logic [6:0]  tile_column;
  logic [15:0] tile_row;
  logic [7:0]  width_tiles;
  logic [15:0] picture;
  logic [6:0]  column_now;
  logic [15:0] row_now;
  logic [7:0]  width_now;
  logic        row_ends;

  always_comb begin
    column_now = tile_column;
    row_now = tile_row;
    width_now = width_tiles;
    if (in_sop) begin
      column_now = 7'd0;
      row_now = 16'd0;
      width_now = (width_config == 8'd0) ? 8'd1 : width_config;
    end
    row_ends = (8'(column_now) + 8'd1 >= width_now);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_column <= 7'd0;
      tile_row <= 16'd0;
      width_tiles <= 8'd1;
      picture <= 16'd0;
    end else if (in_valid) begin
      tile_column <= column_now;
      tile_row <= row_now;
      width_tiles <= width_now;
      if (in_block == 6'd63) begin
        if (row_ends) begin
          tile_column <= 7'd0;
          tile_row <= row_now + 16'd1;
        end else begin
          tile_column <= column_now + 7'd1;
        end
      end
      if (in_eop) begin
        picture <= picture + 16'd1;
      end
    end
  end

  // block stage behind the means
  logic         block_valid;
  logic [159:0] block_data;
  logic [5:0]   block_index;
  logic         block_buffer;
  logic [6:0]   block_tile_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_data <= in_data;
    block_index <= in_block;
    block_buffer <= in_buffer;
    block_tile_column <= column_now;
  end

  // tile buffer write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbuf_we <= 2'b00;
    end else begin
      tbuf_we <= {block_valid & block_buffer, block_valid & ~block_buffer};
    end
  end

  always_ff @(posedge clk) begin
    tbuf_addr <= block_index;
    tbuf_wdata <= '0;
    tbuf_wdata[FULL_LSB +: 160] <= block_data;
    tbuf_wdata[QUARTER_LSB +: 32] <= quarter;
    tbuf_wdata[SIXTEENTH_LSB +: 8] <= sixteenth;
  end

  // sixteenth samples for the search banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sixteenth_valid <= 1'b0;
    end else begin
      sixteenth_valid <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    sixteenth_data <= sixteenth;
    sixteenth_block_row <= block_index[5:3];
    sixteenth_block_column <= block_index[2:0];
    sixteenth_tile_column <= block_tile_column;
  end

  // tile records
  // The filling buffer has no full tile, so its record is written in place
  // while its blocks go by.
  logic bottom_row;

  assign bottom_row = block_valid && block_index[5:3] == 3'd7;

  always_ff @(posedge clk) begin
    if (in_valid && !in_buffer) begin
      tile_info0.last <= (in_block == 6'd0) ? in_eop : (tile_info0.last | in_eop);
      if (in_block == 6'd63) begin
        tile_info0.picture <= picture;
        tile_info0.row <= row_now;
        tile_info0.column <= column_now;
        tile_info0.width_tiles <= width_now;
      end
    end
    if (in_valid && in_buffer) begin
      tile_info1.last <= (in_block == 6'd0) ? in_eop : (tile_info1.last | in_eop);
      if (in_block == 6'd63) begin
        tile_info1.picture <= picture;
        tile_info1.row <= row_now;
        tile_info1.column <= column_now;
        tile_info1.width_tiles <= width_now;
      end
    end

    // One enable per column, because the mutation front end writes a variable
    // part-select as a select with a negative base, and the simulator then
    // stores zeros in every column but 0.
    for (int column = 0; column < 8; column++) begin
      if (bottom_row && !block_buffer && block_index[2:0] == 3'(column)) begin
        tile_info0.bottom_quarter[16*column +: 16] <= quarter[31:16];
        tile_info0.bottom_sixteenth[8*column +: 8] <= sixteenth;
      end
      if (bottom_row && block_buffer && block_index[2:0] == 3'(column)) begin
        tile_info1.bottom_quarter[16*column +: 16] <= quarter[31:16];
        tile_info1.bottom_sixteenth[8*column +: 8] <= sixteenth;
      end
    end
  end

  // full flags
  // A buffer shows full from the edge at which its last word is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_full <= 2'b00;
    end else begin
      tile_full <= (tile_full & ~tile_release) | (tbuf_addr == 6'd63 ? tbuf_we : 2'b00);
    end
  end

endmodule

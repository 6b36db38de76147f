// Codes the full tile buffer into LANES signed residuals a cycle. The reader fetches
// each block together with the block below it, one column of the block row at a time,
// into a window of three columns, and the 20 residuals of a block are formed in two
// registered stages and queued for the group output. While a tile is coded, its bottom
// rows go to the line buffers and the rows above the next tile come back from them.
module refs_pred
  import refs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             tile_full,
  output logic [1:0]             tile_release,
  input  tile_info_t             tile_info0,
  input  tile_info_t             tile_info1,
  output logic [1:0]             tbuf_re,
  output logic [5:0]             tbuf_raddr,
  input  logic [199:0]           tile0_rdata,
  input  logic [199:0]           tile1_rdata,

  output logic                   lineq_ce,
  output logic                   lineq_we,
  output logic [7:0]             lineq_addr,
  output logic [63:0]            lineq_wdata,
  input  logic [63:0]            lineq_rdata,
  output logic                   lines_ce,
  output logic                   lines_we,
  output logic [7:0]             lines_addr,
  output logic [31:0]            lines_wdata,
  input  logic [31:0]            lines_rdata,

  input  logic                   advance,
  output logic                   group_valid,
  output logic [LANES-1:0][10:0] group_residual,
  output logic [LANES-1:0]       group_used,
  output logic [LANES-1:0]       group_block_start,
  output logic [7:0]             group_raw,
  output logic                   group_tile_first,
  output logic                   group_tile_last,
  output logic [39:0]            tile_header
);

  localparam int RESIDUALS = 20;
  localparam int POSITION_STEP = RESIDUALS % LANES == 0 ? LANES : 1;

  // reader
  logic        read_active;
  logic        read_buffer;
  logic [2:0]  read_row;
  logic [2:0]  read_column;
  logic        read_below;
  logic [1:0]  column_credit;
  logic [15:0] read_picture;
  logic [15:0] read_tile_row;
  logic [6:0]  read_tile_column;
  logic        read_tile_last;
  logic        read_start;
  logic        read_issue;
  logic        read_last;
  logic        column_pull;
  logic [2:0]  line_state;
  tile_info_t  info;

  localparam logic [2:0] LINE_IDLE = 3'd0;
  localparam logic [2:0] LINE_WRITE0 = 3'd1;
  localparam logic [2:0] LINE_WRITE1 = 3'd2;
  localparam logic [2:0] LINE_WAIT = 3'd3;
  localparam logic [2:0] LINE_READ0 = 3'd4;
  localparam logic [2:0] LINE_READ1 = 3'd5;

  assign info = read_buffer ? tile_info1 : tile_info0;
  assign read_start = !read_active && tile_full[read_buffer] && line_state == LINE_IDLE;
  assign read_issue = read_active && (read_below || column_credit != 2'd2);
  assign read_last = read_issue && read_row == 3'd7 && read_column == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_row <= '0;
      read_column <= '0;
      read_below <= 1'b0;
      tile_release <= '0;
    end else begin
      tile_release <= '0;
      if (read_start) begin
        read_active <= 1'b1;
        read_row <= '0;
        read_column <= '0;
        read_below <= 1'b0;
      end else if (read_issue) begin
        if (!read_below && read_row != 3'd7) begin
          read_below <= 1'b1;
        end else begin
          read_below <= 1'b0;
          read_column <= read_column + 3'd1;
          if (read_column == 3'd7)
            read_row <= read_row + 3'd1;
        end
        if (read_last) begin
          read_active <= 1'b0;
          read_buffer <= !read_buffer;
          tile_release <= read_buffer ? 2'b10 : 2'b01;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_picture <= info.picture;
      read_tile_row <= info.row;
      read_tile_column <= info.column;
      read_tile_last <= info.last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_credit <= '0;
    else
      column_credit <= column_credit + 2'(read_issue && !read_below) - 2'(column_pull);
  end

  assign tbuf_re = read_issue ? (read_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign tbuf_raddr = {read_row + 3'(read_below), read_column};

  // block position and the edge cases decided by it
  typedef struct packed {
    logic [2:0] row;
    logic       left;
    logic       right;
    logic       top;
    logic       bottom;
    logic       clamp_left;
    logic       clamp_top;
  } place_t;

  // read data lands in the column queue
  logic         fetch_valid;
  logic         fetch_buffer;
  logic         fetch_below;
  place_t       fetch_place;
  logic [199:0] fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_buffer <= read_buffer;
      fetch_below <= read_below;
      fetch_place.row <= read_row;
      fetch_place.left <= read_column == 3'd0;
      fetch_place.right <= read_column == 3'd7;
      fetch_place.top <= read_row == 3'd0;
      fetch_place.bottom <= read_row == 3'd7;
      fetch_place.clamp_left <= read_column == 3'd0 && read_tile_column == 7'd0;
      fetch_place.clamp_top <= read_row == 3'd0 && read_tile_row == 16'd0;
    end
  end

  assign fetch_data = fetch_buffer ? tile1_rdata : tile0_rdata;

  // column queue, two entries
  typedef struct packed {
    logic [199:0] top;
    place_t       place;
  } queue_t;

  queue_t            queue0;
  queue_t            queue1;
  logic [23:0]       queue0_below;
  logic [23:0]       queue1_below;
  logic              queue_write;
  logic              queue_read;
  logic [1:0]        queue_count;
  logic              queue_done;

  assign queue_done = fetch_valid && (fetch_below || fetch_place.bottom);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_done)
        queue_write <= !queue_write;
      if (column_pull)
        queue_read <= !queue_read;
      queue_count <= queue_count + 2'(queue_done) - 2'(column_pull);
    end
  end

  logic   queue0_clk;
  logic   queue1_clk;
  queue_t fetched;

  assign fetched = {fetch_data, fetch_place};

  refs_clock_gate u_queue0_gate (
    .clk         (clk),
    .enable      (fetch_valid && !fetch_below && !queue_write),
    .test_enable (scan_en),
    .gated_clk   (queue0_clk)
  );

  refs_clock_gate u_queue1_gate (
    .clk         (clk),
    .enable      (fetch_valid && !fetch_below && queue_write),
    .test_enable (scan_en),
    .gated_clk   (queue1_clk)
  );

  always_ff @(posedge queue0_clk) begin
    queue0 <= fetched;
  end

  always_ff @(posedge queue1_clk) begin
    queue1 <= fetched;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid && fetch_below && !queue_write)
      queue0_below <= {fetch_data[199:192], fetch_data[175:168], fetch_data[167:160]};
    if (fetch_valid && fetch_below && queue_write)
      queue1_below <= {fetch_data[199:192], fetch_data[175:168], fetch_data[167:160]};
  end

  // window of three columns
  typedef struct packed {
    logic [199:0] top;
    logic [23:0]  below;
    place_t       place;
  } column_t;

  column_t    middle;
  column_t    right;
  column_t    queue_head;
  logic [7:0] left_q01;
  logic [7:0] left_q11;
  logic [7:0] left_s;
  logic [7:0] left_below_q1;
  logic [7:0] left_below_s;
  logic [2:0] window_block;
  logic [1:0] window_have;
  logic       window_ready;
  logic       fire;
  logic       fire_ok;
  logic       above_full;
  logic [2:0] target_block;
  logic [1:0] target_have;
  logic       window_op;
  logic [1:0] outstanding;

  always_comb begin
    queue_t head;
    head = queue_read ? queue1 : queue0;
    queue_head.top = head.top;
    queue_head.below = queue_read ? queue1_below : queue0_below;
    queue_head.place = head.place;
  end

  function automatic logic [1:0] ops_needed(input logic [2:0] block);
    return block == 3'd0 ? 2'd2 : 2'd1;
  endfunction

  // The last block of a tile also loads the rows above the next tile, so it waits for them.
  // Readiness and room are kept in registers, since fire enables most registers here.
  assign fire = window_ready && fire_ok
             && (!middle.place.bottom || !middle.place.right || above_full);
  assign target_block = fire ? window_block + 3'd1 : window_block;
  assign target_have = fire ? 2'd0 : window_have;
  assign window_op = target_have < ops_needed(target_block)
                  && (target_block == 3'd7 || queue_count != 2'd0);
  assign column_pull = window_op && target_block != 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_block <= '0;
      window_have <= '0;
      window_ready <= 1'b0;
    end else begin
      window_block <= target_block;
      window_have <= target_have + 2'(window_op);
      window_ready <= target_have + 2'(window_op) == ops_needed(target_block);
    end
  end

  logic window_clk;
  logic right_clk;

  refs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_op),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  refs_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (column_pull),
    .test_enable (scan_en),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge window_clk) begin
    left_q01 <= middle.top[175:168];
    left_q11 <= middle.top[191:184];
    left_s <= middle.top[199:192];
    left_below_q1 <= middle.below[15:8];
    left_below_s <= middle.below[23:16];
    middle <= right;
  end

  always_ff @(posedge right_clk) begin
    right <= queue_head;
  end

  // neighbourhood of the block in the middle column
  // The rows above and the left column are kept in rotating frames, so that the samples
  // a block needs always sit in the first entries and no select by position is needed.
  // Entry p of above_q holds the quarter sample above column 2 * bc - 1 + p (mod 16),
  // and entry p of left_q the left sample of row 2 * br - 1 + p (mod 16). The frames
  // turn by one block at each block (above) or each block row (left).
  logic [15:0][7:0] above_q;
  logic [7:0][7:0]  above_s;
  logic [15:0][7:0] line_q;
  logic [7:0][7:0]  line_s;
  logic [15:0][7:0] left_q;
  logic [7:0][7:0]  left_s_column;
  logic [13:0][7:0] next_left_q;
  logic [6:0][7:0]  next_left_s;
  logic [7:0]       corner_q;
  logic [7:0]       corner_s;
  logic [7:0]       line_last_q;
  logic [7:0]       line_last_s;

  logic [2:0] br;
  place_t     at;
  logic [7:0] m_q00;
  logic [7:0] m_q01;
  logic [7:0] m_q10;
  logic [7:0] m_q11;
  logic [7:0] m_s;
  logic [3:0][3:0][7:0] gather_q;
  logic [2:0][2:0][7:0] gather_s;
  logic tile_first;
  logic tile_last;

  assign at = middle.place;
  assign br = at.row;
  assign m_q00 = middle.top[167:160];
  assign m_q01 = middle.top[175:168];
  assign m_q10 = middle.top[183:176];
  assign m_q11 = middle.top[191:184];
  assign m_s = middle.top[199:192];
  assign tile_first = at.top && at.left;
  assign tile_last = at.bottom && at.right;

  always_comb begin
    // row above
    gather_q[0][1] = above_q[1];
    gather_q[0][2] = above_q[2];
    gather_q[0][3] = !at.right ? above_q[3] : above_q[2];
    if (!at.left)
      gather_q[0][0] = above_q[0];
    else if (at.top)
      gather_q[0][0] = corner_q;
    else
      gather_q[0][0] = left_q[0];

    // own rows
    gather_q[1][1] = m_q00;
    gather_q[1][2] = m_q01;
    gather_q[2][1] = m_q10;
    gather_q[2][2] = m_q11;
    gather_q[1][0] = !at.left ? left_q01 : left_q[1];
    gather_q[2][0] = !at.left ? left_q11 : left_q[2];
    gather_q[1][3] = !at.right ? right.top[167:160] : m_q01;
    gather_q[2][3] = !at.right ? right.top[183:176] : m_q11;

    // row below, clamped to the last row of the tile
    if (!at.bottom) begin
      gather_q[3][0] = !at.left ? left_below_q1 : left_q[3];
      gather_q[3][1] = middle.below[7:0];
      gather_q[3][2] = middle.below[15:8];
      gather_q[3][3] = !at.right ? right.below[7:0] : middle.below[15:8];
    end else begin
      gather_q[3] = gather_q[2];
    end

    gather_s[0][1] = above_s[1];
    gather_s[0][2] = !at.right ? above_s[2] : above_s[1];
    if (!at.left)
      gather_s[0][0] = above_s[0];
    else if (at.top)
      gather_s[0][0] = corner_s;
    else
      gather_s[0][0] = left_s_column[0];
    gather_s[1][1] = m_s;
    gather_s[1][0] = !at.left ? left_s : left_s_column[1];
    gather_s[1][2] = !at.right ? right.top[199:192] : m_s;
    if (!at.bottom) begin
      gather_s[2][0] = !at.left ? left_below_s : left_s_column[2];
      gather_s[2][1] = middle.below[23:16];
      gather_s[2][2] = !at.right ? right.below[23:16] : middle.below[23:16];
    end else begin
      gather_s[2] = gather_s[1];
    end

    // picture edges, left column before the top row
    if (at.clamp_left) begin
      for (int i = 0; i < 4; i++)
        gather_q[i][0] = gather_q[i][1];
      for (int i = 0; i < 3; i++)
        gather_s[i][0] = gather_s[i][1];
    end
    if (at.clamp_top) begin
      gather_q[0] = gather_q[1];
      gather_s[0] = gather_s[1];
    end
  end

  // neighbour registers
  always_ff @(posedge clk) begin
    if (fire) begin
      logic [15:0][7:0] above_q_new;
      logic [7:0][7:0]  above_s_new;
      logic [15:0][7:0] left_q_new;
      logic [7:0][7:0]  left_s_new;

      // this block's bottom row goes in, then the frame turns by one block
      above_q_new = above_q;
      above_s_new = above_s;
      if (!at.left) begin
        above_q_new[0] = left_q11;
        above_s_new[0] = left_s;
      end
      above_q_new[1] = m_q10;
      if (at.right) begin
        above_q_new[2] = m_q11;
        above_s_new[1] = m_s;
      end
      above_q <= {above_q_new[1:0], above_q_new[15:2]};
      above_s <= {above_s_new[0], above_s_new[7:1]};

      if (at.left) begin
        left_q <= {left_q[1:0], left_q[15:2]};
        left_s_column <= {left_s_column[0], left_s_column[7:1]};
      end

      if (at.right && !at.bottom) begin
        next_left_q[{br, 1'b0}] <= m_q01;
        next_left_q[{br, 1'b1}] <= m_q11;
        next_left_s[br] <= m_s;
      end

      // The last block of a tile hands over to the next tile its rows above, its
      // corner and its left column, each frame set for block (0, 0).
      if (tile_last) begin
        left_q_new = {m_q11, m_q01, next_left_q};
        left_s_new = {m_s, next_left_s};
        above_q <= {line_q[14:0], line_q[15]};
        above_s <= {line_s[6:0], line_s[7]};
        left_q <= {left_q_new[14:0], left_q_new[15]};
        left_s_column <= {left_s_new[6:0], left_s_new[7]};
        line_last_q <= line_q[15];
        line_last_s <= line_s[7];
        corner_q <= line_last_q;
        corner_s <= line_last_s;
      end
    end
  end

  // One header register is enough because it is held from the first block of a tile
  // to the first block of the next, far longer than the packer needs it.
  always_ff @(posedge clk) begin
    if (fire && tile_first)
      tile_header <= {read_picture, read_tile_row, read_tile_column, read_tile_last};
  end

  // line buffers
  logic [6:0] line_write_column;
  logic [6:0] line_read_column;
  logic [1:0] line_data_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
      line_data_half <= '0;
      above_full <= 1'b0;
    end else begin
      line_data_half <= {line_state == LINE_READ1, line_state == LINE_READ0};
      case (line_state)
        LINE_IDLE:   if (read_start) line_state <= LINE_WRITE0;
        LINE_WRITE0: line_state <= LINE_WRITE1;
        LINE_WRITE1: line_state <= LINE_WAIT;
        LINE_WAIT:   if (!above_full) line_state <= LINE_READ0;
        LINE_READ0:  line_state <= LINE_READ1;
        default:     line_state <= LINE_IDLE;
      endcase
      if (line_data_half[1])
        above_full <= 1'b1;
      else if (fire && tile_last)
        above_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      line_write_column <= info.column;
      if ({1'b0, info.column} + 8'd1 >= info.width_tiles)
        line_read_column <= '0;
      else
        line_read_column <= info.column + 7'd1;
    end
    if (line_data_half[0]) begin
      line_q[7:0] <= lineq_rdata;
      line_s[3:0] <= lines_rdata;
    end
    if (line_data_half[1]) begin
      line_q[15:8] <= lineq_rdata;
      line_s[7:4] <= lines_rdata;
    end
  end

  always_comb begin
    logic write_half;
    write_half = line_state == LINE_WRITE1;
    lineq_we = line_state == LINE_WRITE0 || line_state == LINE_WRITE1;
    lineq_ce = lineq_we || line_state == LINE_READ0 || line_state == LINE_READ1;
    if (lineq_we)
      lineq_addr = {line_write_column, write_half};
    else
      lineq_addr = {line_read_column, line_state == LINE_READ1};
    lineq_wdata = write_half ? info.bottom_quarter[127:64] : info.bottom_quarter[63:0];
    lines_we = lineq_we;
    lines_ce = lineq_ce;
    lines_addr = lineq_addr;
    lines_wdata = write_half ? info.bottom_sixteenth[63:32] : info.bottom_sixteenth[31:0];
  end

  // vertical sums of the gathered block
  // A prediction weighs two vertical 3:1 sums 3:1 across the columns. The vertical sums,
  // and three times the near ones plus the rounding 8, are formed here, so the residual
  // stage only adds two terms and subtracts.
  logic [3:0][3:0][9:0]  row_sum_q;
  logic [1:0][2:0][9:0]  row_sum_s;
  logic [3:0][1:0][11:0] near_q;
  logic [1:0][11:0]      near_s;

  // 9 * near + 3 * far + 8 in one sum, so no adder follows another
  function automatic logic [11:0] nine_three(input logic [7:0] near, input logic [7:0] far);
    return {1'b0, near, 3'b000} + {4'b0000, near} + {3'b000, far, 1'b0} + {4'b0000, far}
         + 12'd8;
  endfunction

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      int a;
      int a2;
      a = 1 + y / 2;
      a2 = (y % 2 == 0) ? a - 1 : a + 1;
      for (int j = 0; j < 4; j++) begin
        row_sum_q[y][j] = {1'b0, gather_q[a][j], 1'b0} + {2'b00, gather_q[a][j]}
                        + {2'b00, gather_q[a2][j]};
      end
      for (int n = 0; n < 2; n++)
        near_q[y][n] = nine_three(gather_q[a][n + 1], gather_q[a2][n + 1]);
    end
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < 3; j++) begin
        row_sum_s[r][j] = {1'b0, gather_s[1][j], 1'b0} + {2'b00, gather_s[1][j]}
                        + {2'b00, gather_s[2*r][j]};
      end
      near_s[r] = nine_three(gather_s[1][1], gather_s[2*r][1]);
    end
  end

  // gathered block
  logic                 gather_valid;
  logic [3:0][3:0][9:0]  block_row_sum_q;
  logic [1:0][1:0][9:0]  block_far_s;
  logic [3:0][1:0][11:0] block_near_q;
  logic [1:0][11:0]      block_near_s;
  logic [3:0][7:0]      block_quarter;
  logic [7:0]           block_raw;
  logic [159:0]         block_samples;
  logic                 block_first;
  logic                 block_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gather_valid <= 1'b0;
    else
      gather_valid <= fire;
  end

  logic block_clk;

  refs_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_row_sum_q <= row_sum_q;
    for (int r = 0; r < 2; r++)
      block_far_s[r] <= {row_sum_s[r][2], row_sum_s[r][0]};
    block_near_q <= near_q;
    block_near_s <= near_s;
    block_quarter <= {m_q11, m_q10, m_q01, m_q00};
    block_raw <= m_s;
    block_samples <= middle.top[159:0];
    block_first <= tile_first;
    block_last <= tile_last;
  end

  // predictions and residuals
  function automatic logic [7:0] across(input logic [11:0] near, input logic [9:0] far);
    logic [11:0] sum;
    sum = near + {2'b00, far};
    return 8'(sum >> 4);
  endfunction

  logic [RESIDUALS-1:0][10:0] residual;

  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        int b2;
        logic [7:0] p;
        b2 = (x % 2 == 0) ? x / 2 : x / 2 + 2;
        p = across(block_near_q[y][x / 2], block_row_sum_q[y][b2]);
        residual[4*y + x] = {1'b0, block_samples[40*y + 10*x +: 10]} - {1'b0, p, 2'b00};
      end
    end
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        logic [7:0] p;
        logic [8:0] difference;
        p = across(block_near_s[r], block_far_s[r][c]);
        difference = {1'b0, block_quarter[2*r + c]} - {1'b0, p};
        residual[16 + 2*r + c] = {{2{difference[8]}}, difference};
      end
    end
  end

  // residual queue of two blocks
  logic [RESIDUALS-1:0][10:0]      head_residual;
  logic [7:0]                      head_raw;
  logic                            head_first;
  logic                            head_last;
  logic [RESIDUALS-1:0][10:0]      next_residual;
  logic [7:0]                      next_raw;
  logic                            next_first;
  logic                            next_last;
  logic [1:0]                      entry_count;
  logic                            pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      outstanding <= '0;
      fire_ok <= 1'b1;
    end else begin
      entry_count <= entry_count + 2'(gather_valid) - 2'(pop);
      outstanding <= outstanding + 2'(fire) - 2'(pop);
      fire_ok <= outstanding + 2'(fire) - 2'(pop) < 2'd2;
    end
  end

  logic to_head;
  logic to_next;
  logic head_clk;
  logic next_clk;

  assign to_head = gather_valid && (entry_count == 2'd0 || (entry_count == 2'd1 && pop));
  assign to_next = gather_valid && !to_head;

  refs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (to_head || pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  refs_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (to_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge head_clk) begin
    if (to_head) begin
      head_residual <= residual;
      head_raw <= block_raw;
      head_first <= block_first;
      head_last <= block_last;
    end else begin
      head_residual <= next_residual;
      head_raw <= next_raw;
      head_first <= next_first;
      head_last <= next_last;
    end
  end

  always_ff @(posedge next_clk) begin
    next_residual <= residual;
    next_raw <= block_raw;
    next_first <= block_first;
    next_last <= block_last;
  end

  // groups of LANES
  logic [4:0]                 position;
  logic [4:0]                 position_end;
  logic [4:0]                 position_next;
  logic                       reaches_end;
  logic                       crosses_end;
  logic                       straddle;
  logic                       group_ok;
  logic [LANES-1:0][10:0]     lanes;
  logic [LANES-1:0]           lane_start;
  logic [LANES-1:0]           lane_used;
  logic [7:0]                 lane_raw;

  assign position_end = position + 5'(LANES);

  // Whether a group reaches or crosses the end of its block is kept in registers, so
  // the pop that steers the residual queue comes straight from registers.
  assign straddle = !head_last && crosses_end;
  assign group_ok = entry_count != 2'd0 && (!straddle || entry_count == 2'd2);
  assign pop = advance && group_ok && reaches_end;

  always_comb begin
    logic [RESIDUALS+LANES-1:0][10:0] span;
    span = {next_residual[LANES-1:0], head_residual};
    lane_start = '0;
    lane_raw = head_raw;
    if (position == 5'd0)
      lane_start[0] = 1'b1;
    for (int l = 1; l < LANES; l++) begin
      if (position + 5'(l) == 5'd20 && !head_last) begin
        lane_start[l] = 1'b1;
        lane_raw = next_raw;
      end
    end
    lanes = '0;
    for (int p = 0; p < RESIDUALS; p += POSITION_STEP) begin
      if (position == 5'(p)) begin
        for (int l = 0; l < LANES; l++)
          lanes[l] = span[p + l];
      end
    end
    for (int l = 0; l < LANES; l++)
      lane_used[l] = !head_last || position + 5'(l) < 5'd20;
  end

  always_comb begin
    if (!reaches_end)
      position_next = position_end;
    else if (head_last)
      position_next = '0;
    else
      position_next = position_end - 5'd20;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      reaches_end <= LANES >= RESIDUALS;
      crosses_end <= LANES > RESIDUALS;
      group_valid <= 1'b0;
    end else if (advance) begin
      group_valid <= group_ok;
      if (group_ok) begin
        position <= position_next;
        reaches_end <= position_next + 5'(LANES) >= 5'd20;
        crosses_end <= position_next + 5'(LANES) > 5'd20;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && group_ok) begin
      group_residual <= lanes;
      group_used <= lane_used;
      group_block_start <= lane_start;
      group_raw <= lane_raw;
      group_tile_first <= head_first && position == 5'd0;
      group_tile_last <= head_last && reaches_end;
    end
  end

endmodule

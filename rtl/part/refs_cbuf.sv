// Coded-word FIFO of 512 words over the two coded-residual SRAMs, even word
// positions in u_code0 and odd ones in u_code1. A write always takes its SRAM
// at once, and a read of the same SRAM in that cycle waits one cycle. Read
// words land in a five-word output queue whose head drives cs_*, and reads are
// only issued against free queue slots, so a stalled cs_ready never drops a word.
module refs_cbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        code_valid,
  output logic        code_ready,
  input  logic [63:0] code_data,
  input  logic        code_last,

  output logic        cs_valid,
  input  logic        cs_ready,
  output logic [63:0] cs_data,
  output logic        cs_last,

  output logic [1:0]  code_ce,
  output logic [1:0]  code_we,
  output logic [7:0]  code0_addr,
  output logic [7:0]  code1_addr,
  output logic [63:0] code_wdata,
  input  logic [63:0] code0_rdata,
  input  logic [63:0] code1_rdata
);

  // FIFO positions
  // Bit 9 tells a full FIFO from an empty one, bit 0 picks the SRAM.
  logic       ready_q;
  logic       accept;
  logic [9:0] write_position;
  logic [9:0] read_position;
  logic [9:0] write_position_next;
  logic [9:0] read_position_next;
  logic [9:0] stored_next;

  assign code_ready = ready_q;
  assign accept = code_valid & ready_q;

  // last-word queue
  // The SRAMs have no room for code_last, so the positions of last words are
  // kept here instead. It holds 4 entries, and code_ready drops while it is
  // full, so at most four picture ends can be in the FIFO at once.
  logic [8:0] last_position [4];
  logic [1:0] last_write;
  logic [1:0] last_read;
  logic [2:0] last_count;
  logic [2:0] last_count_next;
  logic       last_push;
  logic [1:0] last_pop_count;

  // read issue
  // A read needs a free slot in the output queue, counting the reads in flight.
  // Two reads are in flight and a slot is only seen free a cycle after its pop,
  // so four slots are needed to read one word every cycle. In a cycle without a
  // write both SRAMs are read, and the fifth slot lets the queue run one word
  // ahead of cs_ready, which covers the cycle that a later collision costs.
  localparam int DEPTH = 5;

  logic [2:0] reserved;
  logic [9:0] stored;
  logic [8:0] read_position_after;
  logic       available;
  logic       collision;
  logic       single;
  logic       dual;
  logic [1:0] issue_count;
  logic       first_last;
  logic       second_last;

  assign stored = write_position - read_position;
  assign read_position_after = read_position[8:0] + 9'd1;
  assign available = stored != 10'd0;
  assign collision = accept && write_position[0] == read_position[0];
  assign dual = !accept && stored[9:1] != 9'd0 && reserved <= 3'(DEPTH - 2);
  assign single = available && reserved != 3'(DEPTH) && !collision;
  assign issue_count = dual ? 2'd2 : {1'b0, single};

  // last flags of the words read
  always_comb begin
    first_last = last_count != 3'd0 && last_position[last_read] == read_position[8:0];
    if (first_last) begin
      second_last = last_count > 3'd1 && last_position[last_read + 2'd1] == read_position_after;
    end else begin
      second_last = last_count != 3'd0 && last_position[last_read] == read_position_after;
    end
  end

  assign last_push = accept & code_last;
  assign last_pop_count = (single | dual) ? {1'b0, first_last} + {1'b0, dual & second_last} : 2'd0;
  assign last_count_next = last_count + {2'b00, last_push} - {1'b0, last_pop_count};

  assign write_position_next = write_position + {9'd0, accept};
  assign read_position_next = read_position + {8'd0, issue_count};
  assign stored_next = write_position_next - read_position_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_position <= 10'd0;
      read_position <= 10'd0;
      last_write <= 2'd0;
      last_read <= 2'd0;
      last_count <= 3'd0;
    end else begin
      ready_q <= stored_next != 10'd512 && last_count_next != 3'd4;
      write_position <= write_position_next;
      read_position <= read_position_next;
      last_count <= last_count_next;
      last_read <= last_read + last_pop_count;
      if (last_push) begin
        last_write <= last_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_push) begin
      last_position[last_write] <= write_position[8:0];
    end
  end

  // SRAM commands
  // The word at read_position is in SRAM read_position[0], and the one after
  // it in the other SRAM.
  logic [1:0] write_sram;
  logic [1:0] read_sram;
  logic [7:0] read_addr [2];

  assign write_sram = accept ? (write_position[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_sram = dual ? 2'b11 : single ? (read_position[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_addr[0] = read_position[0] ? read_position_after[8:1] : read_position[8:1];
  assign read_addr[1] = read_position[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_ce <= 2'b00;
      code_we <= 2'b00;
    end else begin
      code_ce <= write_sram | read_sram;
      code_we <= write_sram;
    end
  end

  always_ff @(posedge clk) begin
    code0_addr <= write_sram[0] ? write_position[8:1] : read_addr[0];
    code1_addr <= write_sram[1] ? write_position[8:1] : read_addr[1];
    code_wdata <= code_data;
  end

  // read pipeline
  logic [1:0] issued_count;
  logic       issued_sram;
  logic [1:0] issued_last;
  logic [1:0] fetched_count;
  logic       fetched_sram;
  logic [1:0] fetched_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_count <= 2'd0;
      fetched_count <= 2'd0;
    end else begin
      issued_count <= issue_count;
      fetched_count <= issued_count;
    end
  end

  always_ff @(posedge clk) begin
    issued_sram <= read_position[0];
    issued_last <= {second_last, first_last};
    fetched_sram <= issued_sram;
    fetched_last <= issued_last;
  end

  // output queue
  // Entry 0 is the cs_* register. cs_ready acts at the edge where it is
  // sampled, because a pop seen a cycle late would show the taken word twice.
  // It reaches only the queue, its count and the slot count, never the SRAMs.
  logic [63:0] queue_data [DEPTH];
  logic        queue_last [DEPTH];
  logic [63:0] queue_data_next [DEPTH];
  logic        queue_last_next [DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic [2:0]  push_slot;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic        pop;

  assign pop = cs_valid & cs_ready;
  assign queue_count_next = queue_count + {1'b0, fetched_count} - {2'b00, pop};
  assign push_slot = queue_count - {2'b00, pop};
  assign first_word = fetched_sram ? code1_rdata : code0_rdata;
  assign second_word = fetched_sram ? code0_rdata : code1_rdata;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_data_next[i] = queue_data[i];
      queue_last_next[i] = queue_last[i];
      if (pop && i < DEPTH - 1) begin
        queue_data_next[i] = queue_data[i+1];
        queue_last_next[i] = queue_last[i+1];
      end
    end
    if (fetched_count != 2'd0) begin
      queue_data_next[push_slot] = first_word;
      queue_last_next[push_slot] = fetched_last[0];
    end
    if (fetched_count == 2'd2) begin
      queue_data_next[push_slot + 3'd1] = second_word;
      queue_last_next[push_slot + 3'd1] = fetched_last[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      reserved <= 3'd0;
      cs_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      reserved <= reserved + {1'b0, issue_count} - {2'b00, pop};
      cs_valid <= queue_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      queue_data[i] <= queue_data_next[i];
      queue_last[i] <= queue_last_next[i];
    end
  end

  assign cs_data = queue_data[0];
  assign cs_last = queue_last[0];

endmodule

// The BIST controller runs March C- on every SRAM of every partition at once.
// A start from the TAP clears the collar results, then one operation a cycle
// goes out on the broadcast bus: w0 everywhere, ascending r0 w1 and r1 w0,
// descending r0 w1 and r1 w0, and r0 everywhere. After a wait that covers the
// relay and collar round trip the results are collected, the lowest failing
// partition is kept with its SRAM and address, and done is set.
module refs_bist #(
  // The last compare comes back about ten cycles after its read leaves (bus
  // register, two relay stages each way, the partition's input register and
  // the collar). We wait 32 to leave room for a deeper collar.
  parameter int DRAIN_CYCLES = 32
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           start_request,
  output logic           start_acknowledge,

  output logic           bist_mode,
  output logic [1:0]     bist_op,
  output logic [7:0]     bist_addr,
  output logic           bist_data,

  input  logic [7:0]     fail,
  input  logic [7:0][2:0] fail_sram,
  input  logic [7:0][7:0] fail_addr,

  output logic           done,
  output logic           status_fail,
  output logic [2:0]     status_part,
  output logic [2:0]     status_sram,
  output logic [7:0]     status_addr
);

  localparam logic [1:0] OP_IDLE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CLEAR,
    MARCH,
    DRAIN,
    COLLECT,
    FINISH
  } state_t;

  // start from the TAP
  // After a reset the acknowledge first copies the synchronized request, so
  // that a request still held from before the reset does not start a run.
  logic start_seen;
  logic start;
  logic settled;

  refs_sync u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
      settled <= 1'b0;
    end else begin
      start_acknowledge <= start_seen;
      settled <= 1'b1;
    end
  end

  assign start = start_seen & ~start_acknowledge & settled;

  // sequence
  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic [5:0] wait_count;
  logic       descending;
  logic       single;
  logic       element_end;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign single = (element == 3'd0) | (element == 3'd5);
  assign element_end = (address == (descending ? 8'd0 : 8'd255)) & (single | second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state <= MARCH;
          element <= 3'd0;
          second <= 1'b0;
          address <= 8'd0;
        end
        MARCH: begin
          if (element_end) begin
            second <= 1'b0;
            if (element == 3'd5) begin
              state <= DRAIN;
              wait_count <= 6'(DRAIN_CYCLES - 1);
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
        DRAIN: begin
          if (wait_count == '0) begin
            state <= COLLECT;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end
        COLLECT: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation of the current step, registered onto the bus
  logic [1:0] op_next;
  logic       data_next;

  always_comb begin
    op_next = OP_IDLE;
    data_next = 1'b0;
    if (state == CLEAR) begin
      op_next = OP_CLEAR;
    end else if (state == MARCH) begin
      case (element)
        3'd0: begin
          op_next = OP_WRITE;
          data_next = 1'b0;
        end
        3'd1, 3'd3: begin
          op_next = second ? OP_WRITE : OP_READ;
          data_next = second;
        end
        3'd2, 3'd4: begin
          op_next = second ? OP_WRITE : OP_READ;
          data_next = ~second;
        end
        default: begin
          op_next = OP_READ;
          data_next = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_op <= OP_IDLE;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_mode <= (state != IDLE) & (state != FINISH);
      bist_op <= op_next;
      bist_addr <= (state == MARCH) ? address : 8'd0;
      bist_data <= data_next;
    end
  end

  // results
  logic       any_fail;
  logic [2:0] first_part;

  always_comb begin
    any_fail = 1'b0;
    first_part = '0;
    for (int p = 7; p >= 0; p--) begin
      if (fail[p]) begin
        any_fail = 1'b1;
        first_part = 3'(p);
      end
    end
  end

  // The status fields change only at collection, long after done has
  // fallen, so the TAP can take them whenever its synchronized done is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      status_fail <= 1'b0;
      status_part <= '0;
      status_sram <= '0;
      status_addr <= '0;
    end else begin
      if (state == IDLE && start) begin
        done <= 1'b0;
      end else if (state == FINISH) begin
        done <= 1'b1;
      end
      if (state == COLLECT) begin
        status_fail <= any_fail;
        status_part <= first_part;
        status_sram <= any_fail ? fail_sram[first_part] : 3'd0;
        status_addr <= any_fail ? fail_addr[first_part] : 8'd0;
      end
    end
  end

endmodule

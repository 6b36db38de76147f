// Search port. A read accepted at edge n takes its bank in the next cycle
// and its word leaves on srch_rsp_data at edge n+3, for the core to sample at
// n+4. A pending bank word is written in a cycle without a read of its bank,
// and after it has waited 8 cycles srch_req_ready drops for one cycle to make
// room.
module refs_search (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         srch_req_valid,
  output logic         srch_req_ready,
  input  logic [8:0]   srch_req_addr,
  output logic         srch_rsp_valid,
  output logic [127:0] srch_rsp_data,

  input  logic         write_pending,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  output logic         write_done,

  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [7:0]   bank0_addr,
  output logic [7:0]   bank1_addr,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata
);

  // port registers
  logic       ready_q;
  logic       request_seen;
  logic       ready_seen;
  logic [8:0] request_addr;
  logic       read;

  assign srch_req_ready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    request_seen <= srch_req_valid;
    ready_seen <= srch_req_ready;
    request_addr <= srch_req_addr;
  end

  assign read = request_seen & ready_seen;

  // bank arbitration
  logic [3:0] waited;
  logic       write_go;
  logic       write_blocked;
  logic       same_bank;

  assign same_bank = read & (request_addr[0] == write_bank);
  assign write_go = write_pending & ~same_bank;
  assign write_blocked = write_pending & same_bank;
  assign write_done = write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      if (write_blocked) begin
        waited <= (waited == 4'd15) ? waited : waited + 4'd1;
      end else begin
        waited <= 4'd0;
      end
      ready_q <= ~(write_blocked && waited == 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
      if (read) begin
        bank_ce[request_addr[0]] <= 1'b1;
      end
      if (write_go) begin
        bank_ce[write_bank] <= 1'b1;
        bank_we[write_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bank0_addr <= (read && !request_addr[0]) ? request_addr[8:1] : write_addr;
    bank1_addr <= (read && request_addr[0]) ? request_addr[8:1] : write_addr;
    bank_wdata <= write_data;
  end

  // read pipeline
  logic issued_valid;
  logic issued_bank;
  logic data_valid;
  logic data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
      srch_rsp_valid <= 1'b0;
    end else begin
      issued_valid <= read;
      data_valid <= issued_valid;
      srch_rsp_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued_bank <= request_addr[0];
    data_bank <= issued_bank;
    if (data_valid) begin
      srch_rsp_data <= data_bank ? bank1_rdata : bank0_rdata;
    end
  end

endmodule

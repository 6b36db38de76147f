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
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata
);
endmodule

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
endmodule

module refs_sram_256x128 (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [127:0]     wdata,
  output logic [127:0]     rdata
);
endmodule

module refs_sram_256x32 (
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata
);
endmodule

module refs_avg (
  input  logic         clk,
  input  logic [159:0] block,
  output logic [31:0]  quarter,
  output logic [7:0]   sixteenth
);
endmodule

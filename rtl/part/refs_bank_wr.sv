module refs_bank_wr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sixteenth_valid,
  input  logic [7:0]   sixteenth_data,
  input  logic [2:0]   sixteenth_block_row,
  input  logic [2:0]   sixteenth_block_column,
  input  logic [6:0]   sixteenth_tile_column,

  output logic         write_pending,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_done
);
endmodule

module refs_tin
  import refs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [159:0] tin_data,
  input  logic         tin_sop,
  input  logic         tin_eop,
  input  logic [7:0]   cfg_width_tiles,

  output logic [1:0]   tbuf_we,
  output logic [5:0]   tbuf_addr,
  output logic [255:0] tbuf_wdata,

  output logic [1:0]   tile_full,
  input  logic [1:0]   tile_release,
  output tile_info_t   tile_info0,
  output tile_info_t   tile_info1,

  output logic         sixteenth_valid,
  output logic [7:0]   sixteenth_data,
  output logic [2:0]   sixteenth_block_row,
  output logic [2:0]   sixteenth_block_column,
  output logic [6:0]   sixteenth_tile_column
);
endmodule

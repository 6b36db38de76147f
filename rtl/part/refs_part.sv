module refs_part #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [159:0] tin_data,
  input  logic         tin_sop,
  input  logic         tin_eop,

  input  logic         srch_req_valid,
  output logic         srch_req_ready,
  input  logic [8:0]   srch_req_addr,
  output logic         srch_rsp_valid,
  output logic [127:0] srch_rsp_data,

  output logic         cs_valid,
  input  logic         cs_ready,
  output logic [63:0]  cs_data,
  output logic         cs_last,

  input  logic [7:0]   cfg_width_tiles,

  input  logic         bist_mode,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_sram,
  output logic [7:0]   bist_fail_addr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
endmodule

// One partition: tile input, search banks, coder and coded-stream FIFO around eight SRAMs.
// Every SRAM is reached through the BIST collar. The two tile buffers are shared
// between the input, which fills one, and the coder, which reads the other while its
// tile_full bit is set.
module refs_part
  import refs_pkg::*;
#(
  parameter int LANES = 2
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

  logic rst_n;

  // SRAM side of the BIST collar
  logic         ram_tile0_ce;
  logic         ram_tile0_we;
  logic [5:0]   ram_tile0_addr;
  logic [255:0] ram_tile0_wdata;
  logic [255:0] ram_tile0_rdata;
  logic         ram_tile1_ce;
  logic         ram_tile1_we;
  logic [5:0]   ram_tile1_addr;
  logic [255:0] ram_tile1_wdata;
  logic [255:0] ram_tile1_rdata;
  logic         ram_code0_ce;
  logic         ram_code0_we;
  logic [7:0]   ram_code0_addr;
  logic [63:0]  ram_code0_wdata;
  logic [63:0]  ram_code0_rdata;
  logic         ram_code1_ce;
  logic         ram_code1_we;
  logic [7:0]   ram_code1_addr;
  logic [63:0]  ram_code1_wdata;
  logic [63:0]  ram_code1_rdata;
  logic         ram_lineq_ce;
  logic         ram_lineq_we;
  logic [7:0]   ram_lineq_addr;
  logic [63:0]  ram_lineq_wdata;
  logic [63:0]  ram_lineq_rdata;
  logic         ram_lines_ce;
  logic         ram_lines_we;
  logic [7:0]   ram_lines_addr;
  logic [31:0]  ram_lines_wdata;
  logic [31:0]  ram_lines_rdata;
  logic         ram_bank0_ce;
  logic         ram_bank0_we;
  logic [7:0]   ram_bank0_addr;
  logic [127:0] ram_bank0_wdata;
  logic [127:0] ram_bank0_rdata;
  logic         ram_bank1_ce;
  logic         ram_bank1_we;
  logic [7:0]   ram_bank1_addr;
  logic [127:0] ram_bank1_wdata;
  logic [127:0] ram_bank1_rdata;

  // scan chains are stitched after placement
  assign scan_out = '0;

  refs_reset_sync u_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  // tile input
  logic [1:0]   tbuf_we;
  logic [5:0]   tbuf_addr;
  logic [255:0] tbuf_wdata;
  logic [1:0]   tile_full;
  logic [1:0]   tile_release;
  tile_info_t   tile_info0;
  tile_info_t   tile_info1;
  logic         sixteenth_valid;
  logic [7:0]   sixteenth_data;
  logic [2:0]   sixteenth_block_row;
  logic [2:0]   sixteenth_block_column;
  logic [6:0]   sixteenth_tile_column;

  refs_tin u_tin (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .tin_valid              (tin_valid),
    .tin_ready              (tin_ready),
    .tin_data               (tin_data),
    .tin_sop                (tin_sop),
    .tin_eop                (tin_eop),
    .cfg_width_tiles        (cfg_width_tiles),
    .tbuf_we                (tbuf_we),
    .tbuf_addr              (tbuf_addr),
    .tbuf_wdata             (tbuf_wdata),
    .tile_full              (tile_full),
    .tile_release           (tile_release),
    .tile_info0             (tile_info0),
    .tile_info1             (tile_info1),
    .sixteenth_valid        (sixteenth_valid),
    .sixteenth_data         (sixteenth_data),
    .sixteenth_block_row    (sixteenth_block_row),
    .sixteenth_block_column (sixteenth_block_column),
    .sixteenth_tile_column  (sixteenth_tile_column)
  );

  // search banks
  logic         write_pending;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_done;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank0_addr;
  logic [7:0]   bank1_addr;
  logic [127:0] bank_wdata;

  refs_bank_wr u_bank_wr (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .sixteenth_valid        (sixteenth_valid),
    .sixteenth_data         (sixteenth_data),
    .sixteenth_block_row    (sixteenth_block_row),
    .sixteenth_block_column (sixteenth_block_column),
    .sixteenth_tile_column  (sixteenth_tile_column),
    .write_pending          (write_pending),
    .write_bank             (write_bank),
    .write_addr             (write_addr),
    .write_data             (write_data),
    .write_done             (write_done)
  );

  refs_search u_search (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .srch_req_valid (srch_req_valid),
    .srch_req_ready (srch_req_ready),
    .srch_req_addr  (srch_req_addr),
    .srch_rsp_valid (srch_rsp_valid),
    .srch_rsp_data  (srch_rsp_data),
    .write_pending  (write_pending),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_done     (write_done),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank0_addr     (bank0_addr),
    .bank1_addr     (bank1_addr),
    .bank_wdata     (bank_wdata),
    .bank0_rdata    (ram_bank0_rdata),
    .bank1_rdata    (ram_bank1_rdata)
  );

  // coder
  logic [1:0]             tbuf_re;
  logic [5:0]             tbuf_raddr;
  logic                   lineq_ce;
  logic                   lineq_we;
  logic [7:0]             lineq_addr;
  logic [63:0]            lineq_wdata;
  logic                   lines_ce;
  logic                   lines_we;
  logic [7:0]             lines_addr;
  logic [31:0]            lines_wdata;
  logic                   advance;
  logic                   group_valid;
  logic [LANES-1:0][10:0] group_residual;
  logic [LANES-1:0]       group_used;
  logic [LANES-1:0]       group_block_start;
  logic [7:0]             group_raw;
  logic                   group_tile_first;
  logic                   group_tile_last;
  logic [39:0]            tile_header;

  refs_pred #(
    .LANES (LANES)
  ) u_pred (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_full         (tile_full),
    .tile_release      (tile_release),
    .tile_info0        (tile_info0),
    .tile_info1        (tile_info1),
    .tbuf_re           (tbuf_re),
    .tbuf_raddr        (tbuf_raddr),
    .tile0_rdata       (ram_tile0_rdata[199:0]),
    .tile1_rdata       (ram_tile1_rdata[199:0]),
    .lineq_ce          (lineq_ce),
    .lineq_we          (lineq_we),
    .lineq_addr        (lineq_addr),
    .lineq_wdata       (lineq_wdata),
    .lineq_rdata       (ram_lineq_rdata),
    .lines_ce          (lines_ce),
    .lines_we          (lines_we),
    .lines_addr        (lines_addr),
    .lines_wdata       (lines_wdata),
    .lines_rdata       (ram_lines_rdata),
    .advance           (advance),
    .group_valid       (group_valid),
    .group_residual    (group_residual),
    .group_used        (group_used),
    .group_block_start (group_block_start),
    .group_raw         (group_raw),
    .group_tile_first  (group_tile_first),
    .group_tile_last   (group_tile_last),
    .tile_header       (tile_header)
  );

  logic                   rice_valid;
  logic [LANES-1:0][22:0] rice_code;
  logic [LANES-1:0][5:0]  rice_length;
  logic [LANES-1:0]       rice_block_start;
  logic [7:0]             rice_raw;
  logic                   rice_tile_first;
  logic                   rice_tile_last;

  refs_rice #(
    .LANES (LANES)
  ) u_rice (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .group_valid       (group_valid),
    .group_residual    (group_residual),
    .group_used        (group_used),
    .group_block_start (group_block_start),
    .group_raw         (group_raw),
    .group_tile_first  (group_tile_first),
    .group_tile_last   (group_tile_last),
    .rice_valid        (rice_valid),
    .rice_code         (rice_code),
    .rice_length       (rice_length),
    .rice_block_start  (rice_block_start),
    .rice_raw          (rice_raw),
    .rice_tile_first   (rice_tile_first),
    .rice_tile_last    (rice_tile_last)
  );

  logic        code_valid;
  logic        code_ready;
  logic [63:0] code_data;
  logic        code_last;

  refs_pack #(
    .LANES (LANES)
  ) u_pack (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .rice_valid       (rice_valid),
    .rice_code        (rice_code),
    .rice_length      (rice_length),
    .rice_block_start (rice_block_start),
    .rice_raw         (rice_raw),
    .rice_tile_first  (rice_tile_first),
    .rice_tile_last   (rice_tile_last),
    .tile_header      (tile_header),
    .code_valid       (code_valid),
    .code_ready       (code_ready),
    .code_data        (code_data),
    .code_last        (code_last)
  );

  // coded stream
  logic [1:0]  code_ce;
  logic [1:0]  code_we;
  logic [7:0]  code0_addr;
  logic [7:0]  code1_addr;
  logic [63:0] code_wdata;

  refs_cbuf u_cbuf (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .code_valid  (code_valid),
    .code_ready  (code_ready),
    .code_data   (code_data),
    .code_last   (code_last),
    .cs_valid    (cs_valid),
    .cs_ready    (cs_ready),
    .cs_data     (cs_data),
    .cs_last     (cs_last),
    .code_ce     (code_ce),
    .code_we     (code_we),
    .code0_addr  (code0_addr),
    .code1_addr  (code1_addr),
    .code_wdata  (code_wdata),
    .code0_rdata (ram_code0_rdata),
    .code1_rdata (ram_code1_rdata)
  );

  // tile buffers go to the coder while full
  logic         func_tile0_ce;
  logic         func_tile0_we;
  logic [5:0]   func_tile0_addr;
  logic         func_tile1_ce;
  logic         func_tile1_we;
  logic [5:0]   func_tile1_addr;

  assign func_tile0_ce = tile_full[0] ? tbuf_re[0] : tbuf_we[0];
  assign func_tile0_we = !tile_full[0] && tbuf_we[0];
  assign func_tile0_addr = tile_full[0] ? tbuf_raddr : tbuf_addr;
  assign func_tile1_ce = tile_full[1] ? tbuf_re[1] : tbuf_we[1];
  assign func_tile1_we = !tile_full[1] && tbuf_we[1];
  assign func_tile1_addr = tile_full[1] ? tbuf_raddr : tbuf_addr;

  // BIST collar and SRAMs
  refs_pbist u_pbist (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .bist_mode        (bist_mode),
    .bist_op          (bist_op),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_fail        (bist_fail),
    .bist_fail_sram   (bist_fail_sram),
    .bist_fail_addr   (bist_fail_addr),
    .func_tile0_ce    (func_tile0_ce),
    .func_tile0_we    (func_tile0_we),
    .func_tile0_addr  (func_tile0_addr),
    .func_tile0_wdata (tbuf_wdata),
    .ram_tile0_ce     (ram_tile0_ce),
    .ram_tile0_we     (ram_tile0_we),
    .ram_tile0_addr   (ram_tile0_addr),
    .ram_tile0_wdata  (ram_tile0_wdata),
    .ram_tile0_rdata  (ram_tile0_rdata),
    .func_tile1_ce    (func_tile1_ce),
    .func_tile1_we    (func_tile1_we),
    .func_tile1_addr  (func_tile1_addr),
    .func_tile1_wdata (tbuf_wdata),
    .ram_tile1_ce     (ram_tile1_ce),
    .ram_tile1_we     (ram_tile1_we),
    .ram_tile1_addr   (ram_tile1_addr),
    .ram_tile1_wdata  (ram_tile1_wdata),
    .ram_tile1_rdata  (ram_tile1_rdata),
    .func_code0_ce    (code_ce[0]),
    .func_code0_we    (code_we[0]),
    .func_code0_addr  (code0_addr),
    .func_code0_wdata (code_wdata),
    .ram_code0_ce     (ram_code0_ce),
    .ram_code0_we     (ram_code0_we),
    .ram_code0_addr   (ram_code0_addr),
    .ram_code0_wdata  (ram_code0_wdata),
    .ram_code0_rdata  (ram_code0_rdata),
    .func_code1_ce    (code_ce[1]),
    .func_code1_we    (code_we[1]),
    .func_code1_addr  (code1_addr),
    .func_code1_wdata (code_wdata),
    .ram_code1_ce     (ram_code1_ce),
    .ram_code1_we     (ram_code1_we),
    .ram_code1_addr   (ram_code1_addr),
    .ram_code1_wdata  (ram_code1_wdata),
    .ram_code1_rdata  (ram_code1_rdata),
    .func_lineq_ce    (lineq_ce),
    .func_lineq_we    (lineq_we),
    .func_lineq_addr  (lineq_addr),
    .func_lineq_wdata (lineq_wdata),
    .ram_lineq_ce     (ram_lineq_ce),
    .ram_lineq_we     (ram_lineq_we),
    .ram_lineq_addr   (ram_lineq_addr),
    .ram_lineq_wdata  (ram_lineq_wdata),
    .ram_lineq_rdata  (ram_lineq_rdata),
    .func_lines_ce    (lines_ce),
    .func_lines_we    (lines_we),
    .func_lines_addr  (lines_addr),
    .func_lines_wdata (lines_wdata),
    .ram_lines_ce     (ram_lines_ce),
    .ram_lines_we     (ram_lines_we),
    .ram_lines_addr   (ram_lines_addr),
    .ram_lines_wdata  (ram_lines_wdata),
    .ram_lines_rdata  (ram_lines_rdata),
    .func_bank0_ce    (bank_ce[0]),
    .func_bank0_we    (bank_we[0]),
    .func_bank0_addr  (bank0_addr),
    .func_bank0_wdata (bank_wdata),
    .ram_bank0_ce     (ram_bank0_ce),
    .ram_bank0_we     (ram_bank0_we),
    .ram_bank0_addr   (ram_bank0_addr),
    .ram_bank0_wdata  (ram_bank0_wdata),
    .ram_bank0_rdata  (ram_bank0_rdata),
    .func_bank1_ce    (bank_ce[1]),
    .func_bank1_we    (bank_we[1]),
    .func_bank1_addr  (bank1_addr),
    .func_bank1_wdata (bank_wdata),
    .ram_bank1_ce     (ram_bank1_ce),
    .ram_bank1_we     (ram_bank1_we),
    .ram_bank1_addr   (ram_bank1_addr),
    .ram_bank1_wdata  (ram_bank1_wdata),
    .ram_bank1_rdata  (ram_bank1_rdata)
  );

  refs_sram_64x256 u_tile0 (
    .clk   (core_clk),
    .ce    (ram_tile0_ce),
    .we    (ram_tile0_we),
    .addr  (ram_tile0_addr),
    .wdata (ram_tile0_wdata),
    .rdata (ram_tile0_rdata)
  );

  refs_sram_64x256 u_tile1 (
    .clk   (core_clk),
    .ce    (ram_tile1_ce),
    .we    (ram_tile1_we),
    .addr  (ram_tile1_addr),
    .wdata (ram_tile1_wdata),
    .rdata (ram_tile1_rdata)
  );

  refs_sram_256x64 u_code0 (
    .clk   (core_clk),
    .ce    (ram_code0_ce),
    .we    (ram_code0_we),
    .addr  (ram_code0_addr),
    .wdata (ram_code0_wdata),
    .rdata (ram_code0_rdata)
  );

  refs_sram_256x64 u_code1 (
    .clk   (core_clk),
    .ce    (ram_code1_ce),
    .we    (ram_code1_we),
    .addr  (ram_code1_addr),
    .wdata (ram_code1_wdata),
    .rdata (ram_code1_rdata)
  );

  refs_sram_256x64 u_lineq (
    .clk   (core_clk),
    .ce    (ram_lineq_ce),
    .we    (ram_lineq_we),
    .addr  (ram_lineq_addr),
    .wdata (ram_lineq_wdata),
    .rdata (ram_lineq_rdata)
  );

  refs_sram_256x32 u_lines (
    .clk   (core_clk),
    .ce    (ram_lines_ce),
    .we    (ram_lines_we),
    .addr  (ram_lines_addr),
    .wdata (ram_lines_wdata),
    .rdata (ram_lines_rdata)
  );

  refs_sram_256x128 u_bank0 (
    .clk   (core_clk),
    .ce    (ram_bank0_ce),
    .we    (ram_bank0_we),
    .addr  (ram_bank0_addr),
    .wdata (ram_bank0_wdata),
    .rdata (ram_bank0_rdata)
  );

  refs_sram_256x128 u_bank1 (
    .clk   (core_clk),
    .ce    (ram_bank1_ce),
    .we    (ram_bank1_we),
    .addr  (ram_bank1_addr),
    .wdata (ram_bank1_wdata),
    .rdata (ram_bank1_rdata)
  );

endmodule

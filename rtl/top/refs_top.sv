// Drizzly-REFS top: eight partitions, the band relays, stream merge, APB, BIST and TAP
module refs_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tin0_valid,
  output logic         tin0_ready,
  input  logic [159:0] tin0_data,
  input  logic         tin0_sop,
  input  logic         tin0_eop,
  input  logic         srch0_req_valid,
  output logic         srch0_req_ready,
  input  logic [8:0]   srch0_req_addr,
  output logic         srch0_rsp_valid,
  output logic [127:0] srch0_rsp_data,
  input  logic         tin1_valid,
  output logic         tin1_ready,
  input  logic [159:0] tin1_data,
  input  logic         tin1_sop,
  input  logic         tin1_eop,
  input  logic         srch1_req_valid,
  output logic         srch1_req_ready,
  input  logic [8:0]   srch1_req_addr,
  output logic         srch1_rsp_valid,
  output logic [127:0] srch1_rsp_data,
  input  logic         tin2_valid,
  output logic         tin2_ready,
  input  logic [159:0] tin2_data,
  input  logic         tin2_sop,
  input  logic         tin2_eop,
  input  logic         srch2_req_valid,
  output logic         srch2_req_ready,
  input  logic [8:0]   srch2_req_addr,
  output logic         srch2_rsp_valid,
  output logic [127:0] srch2_rsp_data,
  input  logic         tin3_valid,
  output logic         tin3_ready,
  input  logic [159:0] tin3_data,
  input  logic         tin3_sop,
  input  logic         tin3_eop,
  input  logic         srch3_req_valid,
  output logic         srch3_req_ready,
  input  logic [8:0]   srch3_req_addr,
  output logic         srch3_rsp_valid,
  output logic [127:0] srch3_rsp_data,
  input  logic         tin4_valid,
  output logic         tin4_ready,
  input  logic [159:0] tin4_data,
  input  logic         tin4_sop,
  input  logic         tin4_eop,
  input  logic         srch4_req_valid,
  output logic         srch4_req_ready,
  input  logic [8:0]   srch4_req_addr,
  output logic         srch4_rsp_valid,
  output logic [127:0] srch4_rsp_data,
  input  logic         tin5_valid,
  output logic         tin5_ready,
  input  logic [159:0] tin5_data,
  input  logic         tin5_sop,
  input  logic         tin5_eop,
  input  logic         srch5_req_valid,
  output logic         srch5_req_ready,
  input  logic [8:0]   srch5_req_addr,
  output logic         srch5_rsp_valid,
  output logic [127:0] srch5_rsp_data,
  input  logic         tin6_valid,
  output logic         tin6_ready,
  input  logic [159:0] tin6_data,
  input  logic         tin6_sop,
  input  logic         tin6_eop,
  input  logic         srch6_req_valid,
  output logic         srch6_req_ready,
  input  logic [8:0]   srch6_req_addr,
  output logic         srch6_rsp_valid,
  output logic [127:0] srch6_rsp_data,
  input  logic         tin7_valid,
  output logic         tin7_ready,
  input  logic [159:0] tin7_data,
  input  logic         tin7_sop,
  input  logic         tin7_eop,
  input  logic         srch7_req_valid,
  output logic         srch7_req_ready,
  input  logic [8:0]   srch7_req_addr,
  output logic         srch7_rsp_valid,
  output logic [127:0] srch7_rsp_data,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [2:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic [63:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [2:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int PARTS = 8;

  // resets
  logic core_reset_n;
  logic apb_reset_n;

  refs_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_n)
  );

  refs_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_reset_n)
  );

  // A second pair of synchronizers gates only the port readies and valids,
  // which keeps the large reset nets of both domains off the port paths.
  logic core_port_reset_n;
  logic apb_port_reset_n;

  refs_reset_sync u_core_port_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_port_reset_n)
  );

  refs_reset_sync u_apb_port_reset_sync (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_port_reset_n)
  );

  // Each domain's synchronized reset is also synchronized into the other
  // domain. Assertion passes at once, so even a reset shorter than a cycle
  // of the other clock is seen, and release comes after the last edge at
  // which the reset domain was still clearing its registers.
  logic core_active;
  logic apb_active;

  refs_reset_sync u_core_reset_apb_sync (
    .clk         (apb_clk),
    .rst_async_n (core_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_active)
  );

  refs_reset_sync u_apb_reset_core_sync (
    .clk         (core_clk),
    .rst_async_n (apb_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_active)
  );

  // partition side of the relays
  logic [PARTS-1:0]        cs_valid;
  logic [PARTS-1:0]        cs_ready;
  logic [PARTS-1:0][63:0]  cs_data;
  logic [PARTS-1:0]        cs_last;
  logic [PARTS-1:0][7:0]   part_width_tiles;
  logic [PARTS-1:0]        part_bist_mode;
  logic [PARTS-1:0][1:0]   part_bist_op;
  logic [PARTS-1:0][7:0]   part_bist_addr;
  logic [PARTS-1:0]        part_bist_data;
  logic [PARTS-1:0]        part_bist_fail;
  logic [PARTS-1:0][2:0]   part_bist_fail_sram;
  logic [PARTS-1:0][7:0]   part_bist_fail_addr;

  // band side of the relays
  logic [PARTS-1:0]        link_valid;
  logic [PARTS-1:0]        link_ready;
  logic [PARTS-1:0][63:0]  link_data;
  logic [PARTS-1:0]        link_last;
  logic [PARTS-1:0]        bist_fail;
  logic [PARTS-1:0][2:0]   bist_fail_sram;
  logic [PARTS-1:0][7:0]   bist_fail_addr;

  // configuration
  logic [PARTS-1:0]        cfg_enable;
  logic [PARTS-1:0][19:0]  cfg_base;
  logic [PARTS-1:0][19:0]  cfg_size;
  logic [PARTS-1:0][25:0]  cfg_rd_ptr;
  logic [PARTS-1:0][26:0]  cfg_rd_limit;
  logic [PARTS-1:0]        cfg_pending;
  logic [PARTS-1:0]        cfg_update;
  logic [PARTS-1:0]        cfg_restart;
  logic [PARTS-1:0]        cfg_hold;
  logic [PARTS-1:0][25:0]  wr_offset;
  logic [PARTS-1:0]        wr_change;
  logic [PARTS-1:0]        resp_error;

  // width broadcast
  // It leaves the APB unit's core side once and runs from the middle of the
  // band to both ends, a register stage under each partition.
  logic                    width_valid;
  logic [2:0]              width_index;
  logic [7:0]              width_tiles;
  logic                    width_clear;
  logic [PARTS-1:0]        relay_width_valid;
  logic [PARTS-1:0][2:0]   relay_width_index;
  logic [PARTS-1:0][7:0]   relay_width_tiles;
  logic [PARTS-1:0]        relay_width_clear;
  logic [PARTS-1:0]        next_width_valid;
  logic [PARTS-1:0][2:0]   next_width_index;
  logic [PARTS-1:0][7:0]   next_width_tiles;
  logic [PARTS-1:0]        next_width_clear;

  for (genvar p = 0; p < PARTS; p++) begin : g_width
    if (p == PARTS / 2 - 1 || p == PARTS / 2) begin : g_middle
      assign relay_width_valid[p] = width_valid;
      assign relay_width_index[p] = width_index;
      assign relay_width_tiles[p] = width_tiles;
      assign relay_width_clear[p] = width_clear;
    end else if (p < PARTS / 2) begin : g_west
      assign relay_width_valid[p] = next_width_valid[p + 1];
      assign relay_width_index[p] = next_width_index[p + 1];
      assign relay_width_tiles[p] = next_width_tiles[p + 1];
      assign relay_width_clear[p] = next_width_clear[p + 1];
    end else begin : g_east
      assign relay_width_valid[p] = next_width_valid[p - 1];
      assign relay_width_index[p] = next_width_index[p - 1];
      assign relay_width_tiles[p] = next_width_tiles[p - 1];
      assign relay_width_clear[p] = next_width_clear[p - 1];
    end
  end

  // BIST bus
  logic        bist_mode;
  logic [1:0]  bist_op;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_start_request;
  logic        bist_start_acknowledge;
  logic        bist_done;
  logic        bist_status_fail;
  logic [2:0]  bist_status_part;
  logic [2:0]  bist_status_sram;
  logic [7:0]  bist_status_addr;

  // partitions
  refs_part u_part0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin0_valid),
    .tin_ready       (tin0_ready),
    .tin_data        (tin0_data),
    .tin_sop         (tin0_sop),
    .tin_eop         (tin0_eop),
    .srch_req_valid  (srch0_req_valid),
    .srch_req_ready  (srch0_req_ready),
    .srch_req_addr   (srch0_req_addr),
    .srch_rsp_valid  (srch0_rsp_valid),
    .srch_rsp_data   (srch0_rsp_data),
    .cs_valid        (cs_valid[0]),
    .cs_ready        (cs_ready[0]),
    .cs_data         (cs_data[0]),
    .cs_last         (cs_last[0]),
    .cfg_width_tiles (part_width_tiles[0]),
    .bist_mode       (part_bist_mode[0]),
    .bist_op         (part_bist_op[0]),
    .bist_addr       (part_bist_addr[0]),
    .bist_data       (part_bist_data[0]),
    .bist_fail       (part_bist_fail[0]),
    .bist_fail_sram  (part_bist_fail_sram[0]),
    .bist_fail_addr  (part_bist_fail_addr[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  refs_part u_part1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin1_valid),
    .tin_ready       (tin1_ready),
    .tin_data        (tin1_data),
    .tin_sop         (tin1_sop),
    .tin_eop         (tin1_eop),
    .srch_req_valid  (srch1_req_valid),
    .srch_req_ready  (srch1_req_ready),
    .srch_req_addr   (srch1_req_addr),
    .srch_rsp_valid  (srch1_rsp_valid),
    .srch_rsp_data   (srch1_rsp_data),
    .cs_valid        (cs_valid[1]),
    .cs_ready        (cs_ready[1]),
    .cs_data         (cs_data[1]),
    .cs_last         (cs_last[1]),
    .cfg_width_tiles (part_width_tiles[1]),
    .bist_mode       (part_bist_mode[1]),
    .bist_op         (part_bist_op[1]),
    .bist_addr       (part_bist_addr[1]),
    .bist_data       (part_bist_data[1]),
    .bist_fail       (part_bist_fail[1]),
    .bist_fail_sram  (part_bist_fail_sram[1]),
    .bist_fail_addr  (part_bist_fail_addr[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  refs_part u_part2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin2_valid),
    .tin_ready       (tin2_ready),
    .tin_data        (tin2_data),
    .tin_sop         (tin2_sop),
    .tin_eop         (tin2_eop),
    .srch_req_valid  (srch2_req_valid),
    .srch_req_ready  (srch2_req_ready),
    .srch_req_addr   (srch2_req_addr),
    .srch_rsp_valid  (srch2_rsp_valid),
    .srch_rsp_data   (srch2_rsp_data),
    .cs_valid        (cs_valid[2]),
    .cs_ready        (cs_ready[2]),
    .cs_data         (cs_data[2]),
    .cs_last         (cs_last[2]),
    .cfg_width_tiles (part_width_tiles[2]),
    .bist_mode       (part_bist_mode[2]),
    .bist_op         (part_bist_op[2]),
    .bist_addr       (part_bist_addr[2]),
    .bist_data       (part_bist_data[2]),
    .bist_fail       (part_bist_fail[2]),
    .bist_fail_sram  (part_bist_fail_sram[2]),
    .bist_fail_addr  (part_bist_fail_addr[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  refs_part u_part3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin3_valid),
    .tin_ready       (tin3_ready),
    .tin_data        (tin3_data),
    .tin_sop         (tin3_sop),
    .tin_eop         (tin3_eop),
    .srch_req_valid  (srch3_req_valid),
    .srch_req_ready  (srch3_req_ready),
    .srch_req_addr   (srch3_req_addr),
    .srch_rsp_valid  (srch3_rsp_valid),
    .srch_rsp_data   (srch3_rsp_data),
    .cs_valid        (cs_valid[3]),
    .cs_ready        (cs_ready[3]),
    .cs_data         (cs_data[3]),
    .cs_last         (cs_last[3]),
    .cfg_width_tiles (part_width_tiles[3]),
    .bist_mode       (part_bist_mode[3]),
    .bist_op         (part_bist_op[3]),
    .bist_addr       (part_bist_addr[3]),
    .bist_data       (part_bist_data[3]),
    .bist_fail       (part_bist_fail[3]),
    .bist_fail_sram  (part_bist_fail_sram[3]),
    .bist_fail_addr  (part_bist_fail_addr[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  refs_part u_part4 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin4_valid),
    .tin_ready       (tin4_ready),
    .tin_data        (tin4_data),
    .tin_sop         (tin4_sop),
    .tin_eop         (tin4_eop),
    .srch_req_valid  (srch4_req_valid),
    .srch_req_ready  (srch4_req_ready),
    .srch_req_addr   (srch4_req_addr),
    .srch_rsp_valid  (srch4_rsp_valid),
    .srch_rsp_data   (srch4_rsp_data),
    .cs_valid        (cs_valid[4]),
    .cs_ready        (cs_ready[4]),
    .cs_data         (cs_data[4]),
    .cs_last         (cs_last[4]),
    .cfg_width_tiles (part_width_tiles[4]),
    .bist_mode       (part_bist_mode[4]),
    .bist_op         (part_bist_op[4]),
    .bist_addr       (part_bist_addr[4]),
    .bist_data       (part_bist_data[4]),
    .bist_fail       (part_bist_fail[4]),
    .bist_fail_sram  (part_bist_fail_sram[4]),
    .bist_fail_addr  (part_bist_fail_addr[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  refs_part u_part5 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin5_valid),
    .tin_ready       (tin5_ready),
    .tin_data        (tin5_data),
    .tin_sop         (tin5_sop),
    .tin_eop         (tin5_eop),
    .srch_req_valid  (srch5_req_valid),
    .srch_req_ready  (srch5_req_ready),
    .srch_req_addr   (srch5_req_addr),
    .srch_rsp_valid  (srch5_rsp_valid),
    .srch_rsp_data   (srch5_rsp_data),
    .cs_valid        (cs_valid[5]),
    .cs_ready        (cs_ready[5]),
    .cs_data         (cs_data[5]),
    .cs_last         (cs_last[5]),
    .cfg_width_tiles (part_width_tiles[5]),
    .bist_mode       (part_bist_mode[5]),
    .bist_op         (part_bist_op[5]),
    .bist_addr       (part_bist_addr[5]),
    .bist_data       (part_bist_data[5]),
    .bist_fail       (part_bist_fail[5]),
    .bist_fail_sram  (part_bist_fail_sram[5]),
    .bist_fail_addr  (part_bist_fail_addr[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  refs_part u_part6 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin6_valid),
    .tin_ready       (tin6_ready),
    .tin_data        (tin6_data),
    .tin_sop         (tin6_sop),
    .tin_eop         (tin6_eop),
    .srch_req_valid  (srch6_req_valid),
    .srch_req_ready  (srch6_req_ready),
    .srch_req_addr   (srch6_req_addr),
    .srch_rsp_valid  (srch6_rsp_valid),
    .srch_rsp_data   (srch6_rsp_data),
    .cs_valid        (cs_valid[6]),
    .cs_ready        (cs_ready[6]),
    .cs_data         (cs_data[6]),
    .cs_last         (cs_last[6]),
    .cfg_width_tiles (part_width_tiles[6]),
    .bist_mode       (part_bist_mode[6]),
    .bist_op         (part_bist_op[6]),
    .bist_addr       (part_bist_addr[6]),
    .bist_data       (part_bist_data[6]),
    .bist_fail       (part_bist_fail[6]),
    .bist_fail_sram  (part_bist_fail_sram[6]),
    .bist_fail_addr  (part_bist_fail_addr[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  refs_part u_part7 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tin_valid       (tin7_valid),
    .tin_ready       (tin7_ready),
    .tin_data        (tin7_data),
    .tin_sop         (tin7_sop),
    .tin_eop         (tin7_eop),
    .srch_req_valid  (srch7_req_valid),
    .srch_req_ready  (srch7_req_ready),
    .srch_req_addr   (srch7_req_addr),
    .srch_rsp_valid  (srch7_rsp_valid),
    .srch_rsp_data   (srch7_rsp_data),
    .cs_valid        (cs_valid[7]),
    .cs_ready        (cs_ready[7]),
    .cs_data         (cs_data[7]),
    .cs_last         (cs_last[7]),
    .cfg_width_tiles (part_width_tiles[7]),
    .bist_mode       (part_bist_mode[7]),
    .bist_op         (part_bist_op[7]),
    .bist_addr       (part_bist_addr[7]),
    .bist_data       (part_bist_data[7]),
    .bist_fail       (part_bist_fail[7]),
    .bist_fail_sram  (part_bist_fail_sram[7]),
    .bist_fail_addr  (part_bist_fail_addr[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // relays, one under each partition
  refs_relay #(
    .PART    (0),
    .FORWARD (0)
  ) u_relay0 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[0]),
    .part_cs_ready        (cs_ready[0]),
    .part_cs_data         (cs_data[0]),
    .part_cs_last         (cs_last[0]),
    .link_valid           (link_valid[0]),
    .link_ready           (link_ready[0]),
    .link_data            (link_data[0]),
    .link_last            (link_last[0]),
    .width_valid          (relay_width_valid[0]),
    .width_index          (relay_width_index[0]),
    .width_tiles          (relay_width_tiles[0]),
    .width_clear          (relay_width_clear[0]),
    .next_width_valid     (next_width_valid[0]),
    .next_width_index     (next_width_index[0]),
    .next_width_tiles     (next_width_tiles[0]),
    .next_width_clear     (next_width_clear[0]),
    .part_cfg_width_tiles (part_width_tiles[0]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[0]),
    .part_bist_op         (part_bist_op[0]),
    .part_bist_addr       (part_bist_addr[0]),
    .part_bist_data       (part_bist_data[0]),
    .part_bist_fail       (part_bist_fail[0]),
    .part_bist_fail_sram  (part_bist_fail_sram[0]),
    .part_bist_fail_addr  (part_bist_fail_addr[0]),
    .bist_fail            (bist_fail[0]),
    .bist_fail_sram       (bist_fail_sram[0]),
    .bist_fail_addr       (bist_fail_addr[0])
  );

  refs_relay #(
    .PART    (1),
    .FORWARD (1)
  ) u_relay1 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[1]),
    .part_cs_ready        (cs_ready[1]),
    .part_cs_data         (cs_data[1]),
    .part_cs_last         (cs_last[1]),
    .link_valid           (link_valid[1]),
    .link_ready           (link_ready[1]),
    .link_data            (link_data[1]),
    .link_last            (link_last[1]),
    .width_valid          (relay_width_valid[1]),
    .width_index          (relay_width_index[1]),
    .width_tiles          (relay_width_tiles[1]),
    .width_clear          (relay_width_clear[1]),
    .next_width_valid     (next_width_valid[1]),
    .next_width_index     (next_width_index[1]),
    .next_width_tiles     (next_width_tiles[1]),
    .next_width_clear     (next_width_clear[1]),
    .part_cfg_width_tiles (part_width_tiles[1]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[1]),
    .part_bist_op         (part_bist_op[1]),
    .part_bist_addr       (part_bist_addr[1]),
    .part_bist_data       (part_bist_data[1]),
    .part_bist_fail       (part_bist_fail[1]),
    .part_bist_fail_sram  (part_bist_fail_sram[1]),
    .part_bist_fail_addr  (part_bist_fail_addr[1]),
    .bist_fail            (bist_fail[1]),
    .bist_fail_sram       (bist_fail_sram[1]),
    .bist_fail_addr       (bist_fail_addr[1])
  );

  refs_relay #(
    .PART    (2),
    .FORWARD (1)
  ) u_relay2 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[2]),
    .part_cs_ready        (cs_ready[2]),
    .part_cs_data         (cs_data[2]),
    .part_cs_last         (cs_last[2]),
    .link_valid           (link_valid[2]),
    .link_ready           (link_ready[2]),
    .link_data            (link_data[2]),
    .link_last            (link_last[2]),
    .width_valid          (relay_width_valid[2]),
    .width_index          (relay_width_index[2]),
    .width_tiles          (relay_width_tiles[2]),
    .width_clear          (relay_width_clear[2]),
    .next_width_valid     (next_width_valid[2]),
    .next_width_index     (next_width_index[2]),
    .next_width_tiles     (next_width_tiles[2]),
    .next_width_clear     (next_width_clear[2]),
    .part_cfg_width_tiles (part_width_tiles[2]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[2]),
    .part_bist_op         (part_bist_op[2]),
    .part_bist_addr       (part_bist_addr[2]),
    .part_bist_data       (part_bist_data[2]),
    .part_bist_fail       (part_bist_fail[2]),
    .part_bist_fail_sram  (part_bist_fail_sram[2]),
    .part_bist_fail_addr  (part_bist_fail_addr[2]),
    .bist_fail            (bist_fail[2]),
    .bist_fail_sram       (bist_fail_sram[2]),
    .bist_fail_addr       (bist_fail_addr[2])
  );

  refs_relay #(
    .PART    (3),
    .FORWARD (1)
  ) u_relay3 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[3]),
    .part_cs_ready        (cs_ready[3]),
    .part_cs_data         (cs_data[3]),
    .part_cs_last         (cs_last[3]),
    .link_valid           (link_valid[3]),
    .link_ready           (link_ready[3]),
    .link_data            (link_data[3]),
    .link_last            (link_last[3]),
    .width_valid          (relay_width_valid[3]),
    .width_index          (relay_width_index[3]),
    .width_tiles          (relay_width_tiles[3]),
    .width_clear          (relay_width_clear[3]),
    .next_width_valid     (next_width_valid[3]),
    .next_width_index     (next_width_index[3]),
    .next_width_tiles     (next_width_tiles[3]),
    .next_width_clear     (next_width_clear[3]),
    .part_cfg_width_tiles (part_width_tiles[3]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[3]),
    .part_bist_op         (part_bist_op[3]),
    .part_bist_addr       (part_bist_addr[3]),
    .part_bist_data       (part_bist_data[3]),
    .part_bist_fail       (part_bist_fail[3]),
    .part_bist_fail_sram  (part_bist_fail_sram[3]),
    .part_bist_fail_addr  (part_bist_fail_addr[3]),
    .bist_fail            (bist_fail[3]),
    .bist_fail_sram       (bist_fail_sram[3]),
    .bist_fail_addr       (bist_fail_addr[3])
  );

  refs_relay #(
    .PART    (4),
    .FORWARD (1)
  ) u_relay4 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[4]),
    .part_cs_ready        (cs_ready[4]),
    .part_cs_data         (cs_data[4]),
    .part_cs_last         (cs_last[4]),
    .link_valid           (link_valid[4]),
    .link_ready           (link_ready[4]),
    .link_data            (link_data[4]),
    .link_last            (link_last[4]),
    .width_valid          (relay_width_valid[4]),
    .width_index          (relay_width_index[4]),
    .width_tiles          (relay_width_tiles[4]),
    .width_clear          (relay_width_clear[4]),
    .next_width_valid     (next_width_valid[4]),
    .next_width_index     (next_width_index[4]),
    .next_width_tiles     (next_width_tiles[4]),
    .next_width_clear     (next_width_clear[4]),
    .part_cfg_width_tiles (part_width_tiles[4]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[4]),
    .part_bist_op         (part_bist_op[4]),
    .part_bist_addr       (part_bist_addr[4]),
    .part_bist_data       (part_bist_data[4]),
    .part_bist_fail       (part_bist_fail[4]),
    .part_bist_fail_sram  (part_bist_fail_sram[4]),
    .part_bist_fail_addr  (part_bist_fail_addr[4]),
    .bist_fail            (bist_fail[4]),
    .bist_fail_sram       (bist_fail_sram[4]),
    .bist_fail_addr       (bist_fail_addr[4])
  );

  refs_relay #(
    .PART    (5),
    .FORWARD (1)
  ) u_relay5 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[5]),
    .part_cs_ready        (cs_ready[5]),
    .part_cs_data         (cs_data[5]),
    .part_cs_last         (cs_last[5]),
    .link_valid           (link_valid[5]),
    .link_ready           (link_ready[5]),
    .link_data            (link_data[5]),
    .link_last            (link_last[5]),
    .width_valid          (relay_width_valid[5]),
    .width_index          (relay_width_index[5]),
    .width_tiles          (relay_width_tiles[5]),
    .width_clear          (relay_width_clear[5]),
    .next_width_valid     (next_width_valid[5]),
    .next_width_index     (next_width_index[5]),
    .next_width_tiles     (next_width_tiles[5]),
    .next_width_clear     (next_width_clear[5]),
    .part_cfg_width_tiles (part_width_tiles[5]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[5]),
    .part_bist_op         (part_bist_op[5]),
    .part_bist_addr       (part_bist_addr[5]),
    .part_bist_data       (part_bist_data[5]),
    .part_bist_fail       (part_bist_fail[5]),
    .part_bist_fail_sram  (part_bist_fail_sram[5]),
    .part_bist_fail_addr  (part_bist_fail_addr[5]),
    .bist_fail            (bist_fail[5]),
    .bist_fail_sram       (bist_fail_sram[5]),
    .bist_fail_addr       (bist_fail_addr[5])
  );

  refs_relay #(
    .PART    (6),
    .FORWARD (1)
  ) u_relay6 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[6]),
    .part_cs_ready        (cs_ready[6]),
    .part_cs_data         (cs_data[6]),
    .part_cs_last         (cs_last[6]),
    .link_valid           (link_valid[6]),
    .link_ready           (link_ready[6]),
    .link_data            (link_data[6]),
    .link_last            (link_last[6]),
    .width_valid          (relay_width_valid[6]),
    .width_index          (relay_width_index[6]),
    .width_tiles          (relay_width_tiles[6]),
    .width_clear          (relay_width_clear[6]),
    .next_width_valid     (next_width_valid[6]),
    .next_width_index     (next_width_index[6]),
    .next_width_tiles     (next_width_tiles[6]),
    .next_width_clear     (next_width_clear[6]),
    .part_cfg_width_tiles (part_width_tiles[6]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[6]),
    .part_bist_op         (part_bist_op[6]),
    .part_bist_addr       (part_bist_addr[6]),
    .part_bist_data       (part_bist_data[6]),
    .part_bist_fail       (part_bist_fail[6]),
    .part_bist_fail_sram  (part_bist_fail_sram[6]),
    .part_bist_fail_addr  (part_bist_fail_addr[6]),
    .bist_fail            (bist_fail[6]),
    .bist_fail_sram       (bist_fail_sram[6]),
    .bist_fail_addr       (bist_fail_addr[6])
  );

  refs_relay #(
    .PART    (7),
    .FORWARD (0)
  ) u_relay7 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .part_cs_valid        (cs_valid[7]),
    .part_cs_ready        (cs_ready[7]),
    .part_cs_data         (cs_data[7]),
    .part_cs_last         (cs_last[7]),
    .link_valid           (link_valid[7]),
    .link_ready           (link_ready[7]),
    .link_data            (link_data[7]),
    .link_last            (link_last[7]),
    .width_valid          (relay_width_valid[7]),
    .width_index          (relay_width_index[7]),
    .width_tiles          (relay_width_tiles[7]),
    .width_clear          (relay_width_clear[7]),
    .next_width_valid     (next_width_valid[7]),
    .next_width_index     (next_width_index[7]),
    .next_width_tiles     (next_width_tiles[7]),
    .next_width_clear     (next_width_clear[7]),
    .part_cfg_width_tiles (part_width_tiles[7]),
    .bist_mode            (bist_mode),
    .bist_op              (bist_op),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .part_bist_mode       (part_bist_mode[7]),
    .part_bist_op         (part_bist_op[7]),
    .part_bist_addr       (part_bist_addr[7]),
    .part_bist_data       (part_bist_data[7]),
    .part_bist_fail       (part_bist_fail[7]),
    .part_bist_fail_sram  (part_bist_fail_sram[7]),
    .part_bist_fail_addr  (part_bist_fail_addr[7]),
    .bist_fail            (bist_fail[7]),
    .bist_fail_sram       (bist_fail_sram[7]),
    .bist_fail_addr       (bist_fail_addr[7])
  );

  // stream merge
  refs_merge u_merge (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .port_rst_n   (core_port_reset_n),
    .scan_en      (scan_en),
    .link_valid   (link_valid),
    .link_ready   (link_ready),
    .link_data    (link_data),
    .link_last    (link_last),
    .cfg_enable   (cfg_enable),
    .cfg_base     (cfg_base),
    .cfg_size     (cfg_size),
    .cfg_rd_ptr   (cfg_rd_ptr),
    .cfg_rd_limit (cfg_rd_limit),
    .cfg_pending  (cfg_pending),
    .cfg_update   (cfg_update),
    .cfg_restart  (cfg_restart),
    .cfg_hold     (cfg_hold),
    .wr_offset    (wr_offset),
    .wr_change    (wr_change),
    .resp_error   (resp_error),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awid     (axi_awid),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp)
  );

  // APB registers
  refs_apb u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_reset_n),
    .port_rst_n      (apb_port_reset_n),
    .core_active     (core_active),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .apb_active      (apb_active),
    .cfg_hold        (cfg_hold),
    .cfg_enable      (cfg_enable),
    .cfg_restart     (cfg_restart),
    .cfg_base        (cfg_base),
    .cfg_size        (cfg_size),
    .cfg_rd_ptr      (cfg_rd_ptr),
    .cfg_rd_limit    (cfg_rd_limit),
    .cfg_pending     (cfg_pending),
    .cfg_update      (cfg_update),
    .width_valid     (width_valid),
    .width_index     (width_index),
    .width_tiles     (width_tiles),
    .width_clear     (width_clear),
    .wr_offset       (wr_offset),
    .wr_change       (wr_change),
    .resp_error      (resp_error),
    .scan_en         (scan_en)
  );

  // BIST controller
  refs_bist u_bist (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .start_request     (bist_start_request),
    .start_acknowledge (bist_start_acknowledge),
    .bist_mode         (bist_mode),
    .bist_op           (bist_op),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .fail              (bist_fail),
    .fail_sram         (bist_fail_sram),
    .fail_addr         (bist_fail_addr),
    .done              (bist_done),
    .status_fail       (bist_status_fail),
    .status_part       (bist_status_part),
    .status_sram       (bist_status_sram),
    .status_addr       (bist_status_addr)
  );

  // TAP
  refs_tap u_tap (
    .tap_tck                (tap_tck),
    .tap_trst_n             (tap_trst_n),
    .tap_tms                (tap_tms),
    .tap_tdi                (tap_tdi),
    .tap_tdo                (tap_tdo),
    .bist_start_request     (bist_start_request),
    .bist_start_acknowledge (bist_start_acknowledge),
    .bist_done              (bist_done),
    .bist_fail              (bist_status_fail),
    .bist_part              (bist_status_part),
    .bist_sram              (bist_status_sram),
    .bist_addr              (bist_status_addr)
  );

endmodule

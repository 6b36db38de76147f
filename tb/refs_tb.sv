// Top-level testbench of refs_top, checked against the reference model
module refs_tb;
  import refs_model_pkg::*;
  import refs_tb_pkg::*;

  localparam int PARTS = 8;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h5245_4653;
  localparam logic [31:0] IDCODE_VALUE = 32'h1E5F_0001;
  localparam longint RING_REGION = 64'h1000_0000;
  localparam longint RING_STRIDE = 64'h0100_0000;
  localparam int WIDE_PARTS [4] = '{0, 1, 6, 7};

  // clocks and resets
  real core_period_ns = 0.943;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;

  // The low phase takes the odd picosecond, so the period is exact
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.943;
    high_ns = real'($rtoi(core_period_ns * 500.0)) / 1000.0;
    #0.3;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // IEEE 1149.1 lets TCK stop low for any time, which tck_stopped does
  bit tck_stopped = 1'b0;

  initial begin
    #3.11;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tap_tck || !tck_stopped) tap_tck = ~tap_tck;
    end
  end

  // design ports
  logic         tin_valid      [PARTS];
  logic         tin_ready      [PARTS];
  logic [159:0] tin_data       [PARTS];
  logic         tin_sop        [PARTS];
  logic         tin_eop        [PARTS];
  logic         srch_req_valid [PARTS];
  logic         srch_req_ready [PARTS];
  logic [8:0]   srch_req_addr  [PARTS];
  logic         srch_rsp_valid [PARTS];
  logic [127:0] srch_rsp_data  [PARTS];

  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [31:0]  axi_awaddr;
  logic [2:0]   axi_awid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [2:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;

  // scan stays off in every run
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      tin_valid[p] = 1'b0;
      tin_data[p] = '0;
      tin_sop[p] = 1'b0;
      tin_eop[p] = 1'b0;
      srch_req_valid[p] = 1'b0;
      srch_req_addr[p] = '0;
    end
  end

  refs_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tin0_valid(tin_valid[0]),
    .tin0_ready(tin_ready[0]),
    .tin0_data(tin_data[0]),
    .tin0_sop(tin_sop[0]),
    .tin0_eop(tin_eop[0]),
    .srch0_req_valid(srch_req_valid[0]),
    .srch0_req_ready(srch_req_ready[0]),
    .srch0_req_addr(srch_req_addr[0]),
    .srch0_rsp_valid(srch_rsp_valid[0]),
    .srch0_rsp_data(srch_rsp_data[0]),
    .tin1_valid(tin_valid[1]),
    .tin1_ready(tin_ready[1]),
    .tin1_data(tin_data[1]),
    .tin1_sop(tin_sop[1]),
    .tin1_eop(tin_eop[1]),
    .srch1_req_valid(srch_req_valid[1]),
    .srch1_req_ready(srch_req_ready[1]),
    .srch1_req_addr(srch_req_addr[1]),
    .srch1_rsp_valid(srch_rsp_valid[1]),
    .srch1_rsp_data(srch_rsp_data[1]),
    .tin2_valid(tin_valid[2]),
    .tin2_ready(tin_ready[2]),
    .tin2_data(tin_data[2]),
    .tin2_sop(tin_sop[2]),
    .tin2_eop(tin_eop[2]),
    .srch2_req_valid(srch_req_valid[2]),
    .srch2_req_ready(srch_req_ready[2]),
    .srch2_req_addr(srch_req_addr[2]),
    .srch2_rsp_valid(srch_rsp_valid[2]),
    .srch2_rsp_data(srch_rsp_data[2]),
    .tin3_valid(tin_valid[3]),
    .tin3_ready(tin_ready[3]),
    .tin3_data(tin_data[3]),
    .tin3_sop(tin_sop[3]),
    .tin3_eop(tin_eop[3]),
    .srch3_req_valid(srch_req_valid[3]),
    .srch3_req_ready(srch_req_ready[3]),
    .srch3_req_addr(srch_req_addr[3]),
    .srch3_rsp_valid(srch_rsp_valid[3]),
    .srch3_rsp_data(srch_rsp_data[3]),
    .tin4_valid(tin_valid[4]),
    .tin4_ready(tin_ready[4]),
    .tin4_data(tin_data[4]),
    .tin4_sop(tin_sop[4]),
    .tin4_eop(tin_eop[4]),
    .srch4_req_valid(srch_req_valid[4]),
    .srch4_req_ready(srch_req_ready[4]),
    .srch4_req_addr(srch_req_addr[4]),
    .srch4_rsp_valid(srch_rsp_valid[4]),
    .srch4_rsp_data(srch_rsp_data[4]),
    .tin5_valid(tin_valid[5]),
    .tin5_ready(tin_ready[5]),
    .tin5_data(tin_data[5]),
    .tin5_sop(tin_sop[5]),
    .tin5_eop(tin_eop[5]),
    .srch5_req_valid(srch_req_valid[5]),
    .srch5_req_ready(srch_req_ready[5]),
    .srch5_req_addr(srch_req_addr[5]),
    .srch5_rsp_valid(srch_rsp_valid[5]),
    .srch5_rsp_data(srch_rsp_data[5]),
    .tin6_valid(tin_valid[6]),
    .tin6_ready(tin_ready[6]),
    .tin6_data(tin_data[6]),
    .tin6_sop(tin_sop[6]),
    .tin6_eop(tin_eop[6]),
    .srch6_req_valid(srch_req_valid[6]),
    .srch6_req_ready(srch_req_ready[6]),
    .srch6_req_addr(srch_req_addr[6]),
    .srch6_rsp_valid(srch_rsp_valid[6]),
    .srch6_rsp_data(srch_rsp_data[6]),
    .tin7_valid(tin_valid[7]),
    .tin7_ready(tin_ready[7]),
    .tin7_data(tin_data[7]),
    .tin7_sop(tin_sop[7]),
    .tin7_eop(tin_eop[7]),
    .srch7_req_valid(srch_req_valid[7]),
    .srch7_req_ready(srch_req_ready[7]),
    .srch7_req_addr(srch_req_addr[7]),
    .srch7_rsp_valid(srch_rsp_valid[7]),
    .srch7_rsp_data(srch_rsp_data[7]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state and error reporting
  string test_name = "workload";
  int errors = 0;
  int checks_on = 0;
  longint cycle = 0;
  int core_up_cycles = 0;
  int core_down_cycles = 0;
  int reset_epoch = 0;

  task automatic finish_run();
    $display("END at %0.3f ns, cycle %0d", $realtime, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  always @(posedge core_clk) begin
    if (errors >= 20) finish_run();
  end

  // Tasks never sample ports after their own clock edge, since a resumed task
  // may run after the design's registers have updated. They wait for these
  // events instead and read the values taken before the edge.
  event core_edge;
  event apb_edge;
  event tck_rise;
  longint edge_cycle = 0;
  logic tin_ready_seen [PARTS];
  logic srch_ready_seen [PARTS];
  logic core_rst_seen = 1'b0;
  logic apb_pready_seen = 1'b0;
  logic apb_pslverr_seen = 1'b0;
  logic [31:0] apb_prdata_seen = '0;
  realtime apb_edge_at = 0;
  logic tap_tdo_seen = 1'b0;

  always @(posedge core_clk) begin
    edge_cycle = cycle;
    for (int p = 0; p < PARTS; p++) begin
      tin_ready_seen[p] = tin_ready[p];
      srch_ready_seen[p] = srch_req_ready[p];
    end
    core_rst_seen = core_rst_n;
    -> core_edge;
  end

  always @(posedge apb_clk) begin
    apb_pready_seen = apb_pready;
    apb_pslverr_seen = apb_pslverr;
    apb_prdata_seen = apb_prdata;
    apb_edge_at = $realtime;
    -> apb_edge;
  end

  always @(posedge tap_tck) begin
    tap_tdo_seen = tap_tdo;
    -> tck_rise;
  end

  // core cycle count and reset checks
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_up_cycles <= core_rst_n ? core_up_cycles + 1 : 0;
    core_down_cycles <= core_rst_n ? 0 : core_down_cycles + 1;
    if (checks_on != 0 && !core_rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        if (tin_ready[p] !== 1'b0) fail($sformatf("tin%0d_ready high in core reset", p));
        if (srch_req_ready[p] !== 1'b0) fail($sformatf("srch%0d_req_ready high in core reset", p));
      end
      if (axi_bready !== 1'b0) fail("axi_bready high in core reset");
      if (core_down_cycles >= 1 && (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0))
        fail("axi_awvalid or axi_wvalid high in core reset");
    end
    if (checks_on != 0 && core_rst_n && core_up_cycles >= 8 && axi_bready !== 1'b1)
      fail("axi_bready low outside reset");
  end

  always @(posedge apb_clk) begin
    if (checks_on != 0 && !apb_rst_n && apb_pready !== 1'b0) fail("apb_pready high in APB reset");
  end

  //--------------------------------------------------------------------------
  // Tile input drivers

  picture to_send   [PARTS][$];
  picture in_flight [PARTS][$];
  int  input_open      [PARTS];
  int  gap_percent     [PARTS];
  int  blocks_accepted [PARTS];
  int  tiles_accepted  [PARTS];
  longint tile_end_cycles [PARTS][$];

  // search bank contents as the ordering rules allow them
  typedef struct {
    longint done;
    int bank;
    int busy;
  } pending_word_t;

  pending_word_t pending_words [PARTS][$];
  int ready_rule_on;
  logic [127:0] bank_new   [PARTS][512];
  logic [127:0] bank_old   [PARTS][512];
  bit           bank_new_known [PARTS][512];
  bit           bank_old_known [PARTS][512];
  longint       bank_done_cycle [PARTS][512];
  int           bank_words_done [PARTS];
  int           bank_exact_reads [PARTS][512];

  // Start values here and in the other sections are set at time 0 and again
  // between two runs of a list
  function automatic void clear_input_state();
    ready_rule_on = 1;
    for (int p = 0; p < PARTS; p++) begin
      to_send[p].delete();
      in_flight[p].delete();
      input_open[p] = 1;
      gap_percent[p] = 0;
      blocks_accepted[p] = 0;
      tiles_accepted[p] = 0;
      tile_end_cycles[p].delete();
      bank_words_done[p] = 0;
      for (int w = 0; w < 512; w++) begin
        bank_new[p][w] = '0;
        bank_old[p][w] = '0;
        bank_new_known[p][w] = 1'b0;
        bank_old_known[p][w] = 1'b0;
        bank_done_cycle[p][w] = 0;
        bank_exact_reads[p][w] = 0;
      end
    end
  endfunction

  initial clear_input_state();

  function automatic void note_block(int p, picture pic, int tile, int block);
    int tile_row;
    int tile_col;
    int word;
    blocks_accepted[p]++;
    tile_row = tile / pic.tiles_wide();
    tile_col = tile % pic.tiles_wide();
    if (block % 16 == 15) begin
      word = 4 * tile_col + block / 16;
      bank_old[p][word] = bank_new[p][word];
      bank_old_known[p][word] = bank_new_known[p][word];
      bank_new[p][word] = pic.search_word(tile_row, tile_col, block / 16);
      bank_new_known[p][word] = 1'b1;
      bank_done_cycle[p][word] = edge_cycle;
      bank_exact_reads[p][word] = 0;
      bank_words_done[p]++;
      begin
        pending_word_t entry;
        entry.done = edge_cycle;
        entry.bank = word % 2;
        entry.busy = 0;
        pending_words[p].push_back(entry);
      end
    end
    if (block == 63) begin
      tiles_accepted[p]++;
      tile_end_cycles[p].push_back(edge_cycle);
    end
  endfunction

  // One picture, block by block. A core reset drops the rest of it.
  task automatic send_picture(int p, picture pic);
    int epoch;
    epoch = reset_epoch;
    for (int tile = 0; tile < pic.tile_count(); tile++)
      for (int block = 0; block < BLOCKS; block++) begin
        while (gap_percent[p] > 0 && $urandom_range(0, 99) < gap_percent[p]) begin
          tin_valid[p] <= 1'b0;
          @(core_edge);
          if (epoch != reset_epoch) return;
        end
        tin_valid[p] <= 1'b1;
        tin_data[p] <= block_data(pic, tile / pic.tiles_wide(), tile % pic.tiles_wide(), block);
        tin_sop[p] <= tile == 0 && block == 0;
        tin_eop[p] <= tile == pic.tile_count() - 1 && block == BLOCKS - 1;
        do begin
          @(core_edge);
          if (epoch != reset_epoch) return;
        end while (tin_ready_seen[p] !== 1'b1 || !core_rst_seen);
        note_block(p, pic, tile, block);
      end
    tin_valid[p] <= 1'b0;
  endtask

  task automatic tile_source(int p);
    picture pic;
    forever begin
      if (to_send[p].size() == 0 || input_open[p] == 0) begin
        @(core_edge);
        continue;
      end
      pic = to_send[p].pop_front();
      in_flight[p].push_back(pic);
      send_picture(p, pic);
      tin_valid[p] <= 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Search requesters and response checks

  typedef struct {
    longint due;
    longint since_done;
    bit fresh;
    int word;
    int mode;
    logic [127:0] first;
    logic [127:0] second;
  } search_read_t;

  localparam int READ_UNCHECKED = 0;
  localparam int READ_EXACT = 1;
  localparam int READ_EITHER = 2;

  search_read_t search_expect [PARTS][$];
  int search_percent [PARTS];
  int search_columns [PARTS];
  int search_bank_zero [PARTS];
  int search_reads [PARTS];
  int search_compared [PARTS];
  int ready_low_edges [PARTS];

  function automatic void clear_search_state();
    for (int p = 0; p < PARTS; p++) begin
      search_percent[p] = 0;
      search_columns[p] = 1;
      search_bank_zero[p] = 0;
      search_reads[p] = 0;
      search_compared[p] = 0;
      ready_low_edges[p] = 0;
    end
  endfunction

  initial clear_search_state();

  function automatic logic [8:0] pick_search_word(int p);
    int column;
    int row_pair;
    column = $urandom_range(0, search_columns[p] - 1);
    row_pair = search_bank_zero[p] != 0 ? 2 * $urandom_range(0, 1) : $urandom_range(0, 3);
    return 9'(4 * column + row_pair);
  endfunction

  function automatic void note_read(int p, int word);
    search_read_t entry;
    entry.due = edge_cycle + 4;
    entry.word = word;
    entry.since_done = edge_cycle - bank_done_cycle[p][word];
    entry.first = bank_new[p][word];
    entry.second = bank_old[p][word];
    entry.fresh = 0;
    if (bank_new_known[p][word] && edge_cycle >= bank_done_cycle[p][word] + 13) begin
      entry.mode = READ_EXACT;
      entry.fresh = 1;
    end else if (bank_new_known[p][word] && edge_cycle <= bank_done_cycle[p][word]) begin
      entry.first = bank_old[p][word];
      entry.mode = bank_old_known[p][word] ? READ_EXACT : READ_UNCHECKED;
    end else if (bank_new_known[p][word] && bank_old_known[p][word]) begin
      entry.mode = READ_EITHER;
    end else begin
      entry.mode = READ_UNCHECKED;
    end
    search_expect[p].push_back(entry);
    search_reads[p]++;
  endfunction

  task automatic search_requester(int p);
    forever begin
      @(core_edge);
      if (srch_req_valid[p] === 1'b1 && srch_ready_seen[p] === 1'b1 && core_rst_seen) note_read(p, int'(srch_req_addr[p]));
      if (srch_req_valid[p] === 1'b1 && srch_ready_seen[p] !== 1'b1 && core_rst_seen) continue;
      if (search_percent[p] > 0 && $urandom_range(0, 99) < search_percent[p]) begin
        srch_req_valid[p] <= 1'b1;
        srch_req_addr[p] <= pick_search_word(p);
      end else begin
        srch_req_valid[p] <= 1'b0;
      end
    end
  endtask

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (!core_rst_n) begin
        search_expect[p].delete();
        pending_words[p].delete();
      end else if (checks_on != 0) begin
        if (srch_req_ready[p] !== 1'b1) ready_low_edges[p]++;
        if (search_expect[p].size() > 0 && search_expect[p][0].due == cycle) begin
          search_read_t entry;
          entry = search_expect[p].pop_front();
          if (srch_rsp_valid[p] !== 1'b1)
            fail($sformatf("srch%0d_rsp_valid low 4 cycles after the read of word %0d", p, entry.word));
          else if (entry.mode == READ_EXACT && srch_rsp_data[p] !== entry.first)
            fail($sformatf("srch%0d word %0d read %032h, expected %032h, read accepted %0d cycles after the word was complete",
                           p, entry.word, srch_rsp_data[p], entry.first, entry.since_done));
          else if (entry.mode == READ_EITHER && srch_rsp_data[p] !== entry.first && srch_rsp_data[p] !== entry.second)
            fail($sformatf("srch%0d word %0d read %032h, expected %032h or the older %032h",
                           p, entry.word, srch_rsp_data[p], entry.first, entry.second));
          if (entry.mode != READ_UNCHECKED) search_compared[p]++;
          if (entry.fresh) bank_exact_reads[p][entry.word]++;
        end else if (srch_rsp_valid[p] !== 1'b0) begin
          fail($sformatf("srch%0d_rsp_valid high with no read 4 cycles before", p));
        end

        // srch_req_ready is low only at edge a + 12 for a word completed at
        // edge a whose bank was read in each of the cycles a + 3 to a + 10
        begin
          bit expect_low;
          bit accepted;
          expect_low = 0;
          foreach (pending_words[p][i])
            if (cycle == pending_words[p][i].done + 12 && pending_words[p][i].busy >= 8) expect_low = 1;
          if (ready_rule_on != 0 && core_up_cycles >= 8) begin
            if (expect_low && srch_req_ready[p] !== 1'b0)
              fail($sformatf("srch%0d_req_ready high at edge %0d, 12 after a word whose bank was read in all 8 cycles", p, cycle));
            if (!expect_low && srch_req_ready[p] !== 1'b1)
              fail($sformatf("srch%0d_req_ready low at edge %0d with no word waiting 8 cycles", p, cycle));
          end
          accepted = srch_req_valid[p] === 1'b1 && srch_req_ready[p] === 1'b1;
          foreach (pending_words[p][i])
            if (accepted && int'(srch_req_addr[p][0]) == pending_words[p][i].bank
                && cycle >= pending_words[p][i].done + 3 && cycle <= pending_words[p][i].done + 10)
              pending_words[p][i].busy++;
          while (pending_words[p].size() > 0 && cycle > pending_words[p][0].done + 12) void'(pending_words[p].pop_front());
        end
      end
    end
  end

  // A core reset may cut the bank write of a word done just before it
  function automatic void forget_recent_bank_words();
    for (int p = 0; p < PARTS; p++)
      for (int w = 0; w < 512; w++)
        if (bank_new_known[p][w] && bank_done_cycle[p][w] + 12 >= cycle) begin
          bank_new_known[p][w] = 1'b0;
          bank_old_known[p][w] = 1'b0;
        end
  endfunction

  function automatic void forget_all_bank_words();
    for (int p = 0; p < PARTS; p++)
      for (int w = 0; w < 512; w++) begin
        bank_new_known[p][w] = 1'b0;
        bank_old_known[p][w] = 1'b0;
      end
  endfunction

  //--------------------------------------------------------------------------
  // AXI4 write slave with a memory

  int aw_ready_percent;
  int w_ready_percent;
  int b_delay_min;
  int b_delay_max;
  int ready_interval;
  int slverr_countdown;
  logic [1:0] error_response;
  int responses_not_okay;

  typedef struct {
    int id;
    longint address;
  } write_address_t;

  typedef struct {
    realtime at;
    longint offset;
  } commit_t;

  write_address_t aw_pending[$];
  logic [511:0] w_data_pending[$];
  logic [63:0]  w_strb_pending[$];
  int           b_id_pending[$];
  longint       b_due_pending[$];
  logic [511:0] memory_data  [longint];
  logic [7:0]   memory_words [longint];

  // ring of each partition as the design must see it
  longint  axi_ring_base [PARTS];
  longint  axi_ring_size [PARTS];
  int      axi_ring_open [PARTS];
  realtime axi_ring_close_time [PARTS];
  longint  issued_offset [PARTS];
  longint  committed_offset [PARTS];
  longint  rd_ptr_written [PARTS];
  int      outstanding [PARTS];
  int      beats_written [PARTS];
  int      partial_beats [PARTS];
  int      ring_wraps [PARTS];
  longint  last_address_cycle [PARTS];
  commit_t commit_history [PARTS][$];
  bit      wr_ptr_restarting [PARTS];
  int      aw_handshakes = 0;
  int      w_handshakes = 0;

  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [31:0] last_awaddr = '0;
  logic [2:0]  last_awid = '0;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [511:0] last_wdata = '0;
  logic [63:0] last_wstrb = '0;

  function automatic void clear_axi_state();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_min = 0;
    b_delay_max = 0;
    ready_interval = 1;
    slverr_countdown = -1;
    error_response = 2'b10;
    responses_not_okay = 0;
    memory_data.delete();
    memory_words.delete();
    for (int p = 0; p < PARTS; p++) begin
      axi_ring_base[p] = 0;
      axi_ring_size[p] = 4096;
      axi_ring_open[p] = 0;
      axi_ring_close_time[p] = 0;
      issued_offset[p] = 0;
      committed_offset[p] = 0;
      rd_ptr_written[p] = 0;
      outstanding[p] = 0;
      beats_written[p] = 0;
      partial_beats[p] = 0;
      ring_wraps[p] = 0;
      last_address_cycle[p] = 0;
      wr_ptr_restarting[p] = 1'b0;
    end
  endfunction

  initial clear_axi_state();

  function automatic void clear_axi_slave();
    aw_pending.delete();
    w_data_pending.delete();
    w_strb_pending.delete();
    b_id_pending.delete();
    b_due_pending.delete();
    aw_handshakes = 0;
    w_handshakes = 0;
    for (int p = 0; p < PARTS; p++) begin
      commit_t start;
      issued_offset[p] = 0;
      committed_offset[p] = 0;
      outstanding[p] = 0;
      wr_ptr_restarting[p] = 1'b0;
      start.at = $realtime;
      start.offset = 0;
      commit_history[p].delete();
      commit_history[p].push_back(start);
    end
  endfunction

  function automatic void take_write_address();
    write_address_t entry;
    int id;
    longint expected;
    longint used;
    id = int'(axi_awid);
    entry.id = id;
    entry.address = longint'(axi_awaddr);
    aw_handshakes++;
    if (axi_awlen !== 8'd0 || axi_awsize !== 3'd6 || axi_awburst !== 2'd1)
      fail($sformatf("AW of partition %0d has AWLEN %0d, AWSIZE %0d, AWBURST %0d", id, axi_awlen, axi_awsize, axi_awburst));
    if (axi_ring_open[id] == 0 && $realtime > axi_ring_close_time[id])
      fail($sformatf("AW of partition %0d at %08h while its ring is not configured", id, axi_awaddr));
    expected = axi_ring_base[id] + issued_offset[id];
    if (entry.address != expected)
      fail($sformatf("AW of partition %0d at %08h, expected %08h (ring %08h + %0d)",
                     id, axi_awaddr, expected, axi_ring_base[id], issued_offset[id]));
    used = (issued_offset[id] - rd_ptr_written[id] + axi_ring_size[id]) % axi_ring_size[id];
    if (used > axi_ring_size[id] - 128)
      fail($sformatf("AW of partition %0d with %0d bytes unread in a ring of %0d", id, used, axi_ring_size[id]));
    issued_offset[id] = (issued_offset[id] + 64) % axi_ring_size[id];
    if (issued_offset[id] == 0) ring_wraps[id]++;
    outstanding[id]++;
    last_address_cycle[id] = cycle;
    aw_pending.push_back(entry);
  endfunction

  function automatic void store_beat();
    write_address_t entry;
    logic [511:0] data;
    logic [63:0] strobes;
    logic [7:0] words;
    int count;
    entry = aw_pending.pop_front();
    data = w_data_pending.pop_front();
    strobes = w_strb_pending.pop_front();
    words = '0;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      if (strobes[8*i +: 8] == 8'hFF) words[i] = 1'b1;
      else if (strobes[8*i +: 8] != 8'h00) fail($sformatf("WSTRB %016h of partition %0d splits a stream word", strobes, entry.id));
    end
    for (int i = 0; i < 8; i++) if (words[i]) count++;
    if (count == 0 || words != 8'((9'd1 << count) - 1))
      fail($sformatf("WSTRB %016h of partition %0d is not a run of whole words from word 0", strobes, entry.id));
    if (count < 8) partial_beats[entry.id]++;
    if (!memory_data.exists(entry.address >> 6)) memory_data[entry.address >> 6] = '0;
    for (int i = 0; i < 8; i++)
      if (words[i]) memory_data[entry.address >> 6][64*i +: 64] = data[64*i +: 64];
    memory_words[entry.address >> 6] = words;
    beats_written[entry.id]++;
    b_id_pending.push_back(entry.id);
    b_due_pending.push_back(cycle + longint'($urandom_range(b_delay_min, b_delay_max)));
  endfunction

  function automatic void take_response();
    int id;
    commit_t entry;
    id = b_id_pending.pop_front();
    void'(b_due_pending.pop_front());
    committed_offset[id] = (committed_offset[id] + 64) % axi_ring_size[id];
    outstanding[id]--;
    entry.at = $realtime;
    entry.offset = committed_offset[id];
    commit_history[id].push_back(entry);
    if (commit_history[id].size() > 64) void'(commit_history[id].pop_front());
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_axi_slave();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      last_awvalid <= 1'b0;
      last_wvalid <= 1'b0;
    end else if (checks_on != 0) begin
      bit new_address;
      bit new_data;

      // handshakes of this edge
      new_address = axi_awvalid === 1'b1 && !(last_awvalid && !last_awready);
      new_data = axi_wvalid === 1'b1 && !(last_wvalid && !last_wready);
      if (last_awvalid && !last_awready && (axi_awvalid !== 1'b1 || axi_awaddr !== last_awaddr || axi_awid !== last_awid))
        fail("AW changed or dropped before AWREADY");
      if (last_wvalid && !last_wready && (axi_wvalid !== 1'b1 || axi_wdata !== last_wdata || axi_wstrb !== last_wstrb))
        fail("W changed or dropped before WREADY");
      if (new_address && !new_data) fail("AWVALID rose without WVALID");
      if (new_data && !new_address) fail("WVALID rose without AWVALID");
      if (new_address && aw_handshakes != w_handshakes) fail("a beat offered before both handshakes of the last one");
      if (axi_awvalid === 1'b1 && axi_awready) take_write_address();
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (axi_wlast !== 1'b1) fail("WLAST low");
        w_data_pending.push_back(axi_wdata);
        w_strb_pending.push_back(axi_wstrb);
        w_handshakes++;
      end
      while (aw_pending.size() > 0 && w_data_pending.size() > 0) store_beat();
      if (axi_bvalid && axi_bready === 1'b1) take_response();
      last_awvalid <= axi_awvalid === 1'b1;
      last_awready <= axi_awready;
      last_awaddr <= axi_awaddr;
      last_awid <= axi_awid;
      last_wvalid <= axi_wvalid === 1'b1;
      last_wready <= axi_wready;
      last_wdata <= axi_wdata;
      last_wstrb <= axi_wstrb;

      // ready and response for the next edge, readies only on every
      // ready_interval-th edge
      axi_awready <= $urandom_range(0, 99) < aw_ready_percent && (cycle + 1) % ready_interval == 0;
      axi_wready <= $urandom_range(0, 99) < w_ready_percent && (cycle + 1) % ready_interval == 0;
      if (axi_bvalid && axi_bready !== 1'b1) begin
        // a response stays until it is taken
      end else if (b_id_pending.size() > 0 && b_due_pending[0] <= cycle + 1) begin
        axi_bvalid <= 1'b1;
        axi_bid <= 3'(b_id_pending[0]);
        axi_bresp <= slverr_countdown == 0 ? error_response : 2'b00;
        if (slverr_countdown == 0) responses_not_okay++;
        if (slverr_countdown >= 0) slverr_countdown--;
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // APB master

  semaphore apb_lock = new(1);
  int apb_accesses;

  function automatic logic [11:0] ctrl_address(int p);
    return 12'(12'h100 + 32 * p);
  endfunction

  function automatic logic [11:0] ring_base_address(int p);
    return 12'(12'h104 + 32 * p);
  endfunction

  function automatic logic [11:0] ring_size_address(int p);
    return 12'(12'h108 + 32 * p);
  endfunction

  function automatic logic [11:0] rd_ptr_address(int p);
    return 12'(12'h10C + 32 * p);
  endfunction

  function automatic logic [11:0] wr_ptr_address(int p);
    return 12'(12'h110 + 32 * p);
  endfunction

  realtime apb_setup_at = 0;

  // One access. Wait states are an error unless `may_wait` is set, which is
  // only for the first access after an APB reset.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, input bit may_wait = 0);
    int waits;
    apb_lock.get(1);
    @(apb_edge);
    apb_setup_at = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(apb_edge);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(apb_edge);
      if (apb_pready_seen === 1'b1) break;
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %03h gets no PREADY", address));
        break;
      end
    end
    read_data = apb_prdata_seen;
    slave_error = apb_pslverr_seen === 1'b1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
    if (waits != 0 && !may_wait) fail($sformatf("APB access to %03h took %0d wait states", address, waits));
    apb_lock.put(1);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1'b1, address, value, unused, slave_error);
    if (slave_error != expect_error)
      fail($sformatf("APB write of %08h to %03h gave PSLVERR %0d, expected %0d", value, address, slave_error, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit slave_error;
    apb_access(1'b0, address, '0, value, slave_error);
    if (slave_error != expect_error)
      fail($sformatf("APB read of %03h gave PSLVERR %0d, expected %0d", address, slave_error, expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what, bit expect_error = 0);
    logic [31:0] value;
    apb_read(address, value, expect_error);
    if (value !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, value, expected));
  endtask

  // A configuration write reaches the core side within 16 core and 4 APB cycles
  task automatic wait_for_crossing();
    #(16.0 * core_period_ns + 6.0 * APB_PERIOD_NS);
  endtask

  //--------------------------------------------------------------------------
  // APB port model
  // Every access that ends with PREADY high has its PSLVERR checked against
  // the register rules and goes to the STATUS model. Bit 2 of every STATUS
  // read is compared with the model. Bits 0 and 1 come through crossings, so
  // the runs check them only after waiting.

  typedef struct packed {
    logic [PARTS-1:0]      enable;
    logic [PARTS-1:0][7:0] width;
  } apb_state_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] read_data;
    bit          slave_error;
    int          waits;
    realtime     setup_at;
  } apb_response_t;

  apb_state_t     apb_model = '0;
  status_register status_model = new();
  int apb_up_edges = 0;
  int refused_ends;
  int error_without_ready;
  int status_reads_checked;

  // values of the last APB edge, taken after the model has been updated
  event        apb_model_edge;
  bit          edge_access_end = 1'b0;
  bit          edge_slave_error = 1'b0;
  logic [31:0] edge_read_data = '0;

  function automatic bit is_listed(logic [11:0] address);
    if (address == 12'h000 || address == 12'h004) return 1'b1;
    return address[11:8] == 4'h1 && address[4:0] inside {5'h00, 5'h04, 5'h08, 5'h0C, 5'h10};
  endfunction

  function automatic bit access_refused(apb_state_t state, bit write, logic [11:0] address, logic [31:0] data);
    int p;
    if (!is_listed(address)) return 1'b1;
    if (!write || address == 12'h004) return 1'b0;
    if (address == 12'h000) return 1'b1;
    p = int'(address[7:5]);
    case (address[4:0])
      5'h00: return state.enable[p] && data[15:8] != state.width[p];
      5'h04, 5'h08: return state.enable[p];
      5'h10: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic apb_state_t state_after(apb_state_t state, bit write, logic [11:0] address, logic [31:0] data);
    int p;
    if (write && address[11:8] == 4'h1 && address[4:0] == 5'h00) begin
      p = int'(address[7:5]);
      if (!state.enable[p]) state.width[p] = data[15:8];
      state.enable[p] = data[0];
    end
    return state;
  endfunction

  always @(negedge apb_rst_n) begin
    apb_up_edges = 0;
    apb_model = '0;
    status_model.apb_reset();
  end

  always @(posedge apb_clk) begin
    bit refused;
    logic [31:0] expected;
    edge_access_end = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    edge_slave_error = apb_pslverr === 1'b1;
    edge_read_data = apb_prdata;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1 && edge_slave_error) error_without_ready++;
    if (apb_rst_n !== 1'b1) begin
      apb_up_edges = 0;
      apb_model = '0;
      status_model.apb_reset();
    end else begin
      apb_up_edges++;
      if (edge_access_end) begin
        refused = access_refused(apb_model, apb_pwrite, apb_paddr, apb_pwdata);
        if (checks_on != 0 && edge_slave_error != refused)
          fail($sformatf("APB %s of %03h gave PSLVERR %0d, the register rules give %0d",
                         apb_pwrite ? "write" : "read", apb_paddr, edge_slave_error, refused));
        if (!apb_pwrite && apb_paddr == 12'h004) begin
          expected = status_model.read();
          status_reads_checked++;
          if (checks_on != 0 && apb_prdata[2] !== expected[2])
            fail($sformatf("STATUS reads %08h, bit 2 should be %0d", apb_prdata, expected[2]));
        end
        if (edge_slave_error) refused_ends++;
        status_model.access(apb_pwrite, apb_paddr, apb_pwdata, edge_slave_error);
        apb_model = state_after(apb_model, apb_pwrite, apb_paddr, apb_pwdata);
      end
    end
    -> apb_model_edge;
  end

  function automatic apb_request_t make_request(bit write, logic [11:0] address, logic [31:0] data);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    return request;
  endfunction

  // Accesses back to back, each setup phase in the cycle after the last
  // access phase, starting at the next APB edge or, with `at_once`, now. An
  // access is held until PREADY, through an APB reset if one comes, and may
  // wait only in that reset and the 3 cycles after its release.
  task automatic apb_chain(apb_request_t requests[$], output apb_response_t responses[$], input bit at_once = 0);
    apb_lock.get(1);
    responses.delete();
    if (!at_once) @(apb_model_edge);
    foreach (requests[i]) begin
      apb_response_t response;
      response.setup_at = i == 0 && at_once ? apb_edge_at : $realtime;
      if (i == 0 && at_once) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = requests[i].write;
        apb_paddr = requests[i].address;
        apb_pwdata = requests[i].data;
      end else begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= requests[i].write;
        apb_paddr <= requests[i].address;
        apb_pwdata <= requests[i].data;
      end
      @(apb_model_edge);
      apb_penable <= 1'b1;
      response.waits = 0;
      forever begin
        @(apb_model_edge);
        if (edge_access_end) break;
        if (apb_up_edges > 3)
          fail($sformatf("APB access to %03h has a wait state %0d cycles after the APB reset", requests[i].address, apb_up_edges));
        response.waits++;
        if (response.waits > 64) begin
          fail($sformatf("APB access to %03h gets no PREADY", requests[i].address));
          break;
        end
      end
      response.read_data = edge_read_data;
      response.slave_error = edge_slave_error;
      responses.push_back(response);
      apb_accesses++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_lock.put(1);
  endtask

  // An access to any register that the rules accept in `state`. STATUS
  // writes leave bits 0 to 2 alone, so that the flags are only changed
  // where a run means to.
  function automatic apb_request_t accepted_request(apb_state_t state);
    apb_request_t request;
    int p;
    p = $urandom_range(0, PARTS - 1);
    request.write = 1'($urandom_range(0, 1));
    request.data = $urandom();
    case ($urandom_range(0, 6))
      0: begin
        request.address = 12'h000;
        request.write = 1'b0;
      end
      1: begin
        request.address = 12'h004;
        request.data[2:0] = 3'b000;
      end
      2: begin
        request.address = ctrl_address(p);
        request.data[15:8] = state.enable[p] ? state.width[p] : 8'($urandom_range(1, 128));
      end
      3: begin
        request.address = ring_base_address(p);
        if (state.enable[p]) request.write = 1'b0;
      end
      4: begin
        request.address = ring_size_address(p);
        if (state.enable[p]) request.write = 1'b0;
        if (request.data[31:12] == 20'd0) request.data[12] = 1'b1;
      end
      5: request.address = rd_ptr_address(p);
      default: begin
        request.address = wr_ptr_address(p);
        request.write = 1'b0;
      end
    endcase
    return request;
  endfunction

  function automatic void accepted_chain(int length, output apb_request_t requests[$]);
    apb_state_t state;
    state = apb_model;
    requests.delete();
    repeat (length) begin
      apb_request_t request;
      request = accepted_request(state);
      state = state_after(state, request.write, request.address, request.data);
      requests.push_back(request);
    end
  endfunction

  // accepted accesses in the background while a run applies resets
  bit traffic_on = 1'b0;
  bit traffic_busy = 1'b0;
  int traffic_accesses;
  int traffic_held;

  function automatic void clear_apb_counts();
    apb_accesses = 0;
    refused_ends = 0;
    error_without_ready = 0;
    status_reads_checked = 0;
    traffic_accesses = 0;
    traffic_held = 0;
  endfunction

  initial clear_apb_counts();

  task automatic apb_traffic();
    apb_request_t requests[$];
    apb_response_t responses[$];
    traffic_busy = 1'b1;
    while (traffic_on) begin
      accepted_chain($urandom_range(1, 6), requests);
      apb_chain(requests, responses);
      traffic_accesses += requests.size();
      foreach (responses[i]) if (responses[i].waits != 0) traffic_held++;
      repeat ($urandom_range(0, 2)) @(posedge apb_clk);
    end
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      apb_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_busy) @(posedge apb_clk);
  endtask

  // One access and a STATUS read in the cycle after it. The read's PWDATA is
  // all ones, which a read must ignore.
  task automatic access_then_status(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                                    logic [31:0] expected_status, string what, input bit at_once = 0);
    apb_request_t requests[$];
    apb_response_t responses[$];
    requests.push_back(make_request(write, address, data));
    requests.push_back(make_request(1'b0, 12'h004, 32'hFFFF_FFFF));
    apb_chain(requests, responses, at_once);
    if (responses[0].slave_error != expect_error)
      fail($sformatf("%s gave PSLVERR %0d, expected %0d", what, responses[0].slave_error, expect_error));
    if (responses[1].read_data !== expected_status)
      fail($sformatf("STATUS reads %08h right after %s, expected %08h", responses[1].read_data, what, expected_status));
  endtask

  task automatic refused_then_status(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected_status,
                                     string what);
    access_then_status(write, address, data, 1'b1, expected_status, what);
  endtask

  task automatic status_write_then_read(logic [31:0] data, logic [31:0] expected_status);
    access_then_status(1'b1, 12'h004, data, 1'b0, expected_status, $sformatf("a STATUS write of %08h", data));
  endtask

  //--------------------------------------------------------------------------
  // Software ring reader

  typedef struct {
    logic [63:0] data;
    bit strobed;
    int position;
  } ring_word_t;

  longint     reader_base [PARTS];
  longint     reader_size [PARTS];
  longint     read_offset [PARTS];
  int         reader_live [PARTS];
  int         reader_hold [PARTS];
  ring_word_t arrived [PARTS][$];
  int         skip_to_beat [PARTS];
  int         next_tile [PARTS];
  int         picture_count [PARTS];
  picture     rebuilt [PARTS];
  int         pictures_checked [PARTS];
  int         tiles_checked [PARTS];
  int         words_checked [PARTS];
  int         reader_on;
  int         reader_busy = 0;
  int         lanes_seen;

  function automatic void clear_reader_state();
    reader_on = 0;
    lanes_seen = 0;
    for (int p = 0; p < PARTS; p++) begin
      reader_base[p] = 0;
      reader_size[p] = 4096;
      read_offset[p] = 0;
      reader_live[p] = 0;
      reader_hold[p] = 0;
      arrived[p].delete();
      skip_to_beat[p] = 0;
      next_tile[p] = 0;
      picture_count[p] = 0;
      rebuilt[p] = null;
      pictures_checked[p] = 0;
      tiles_checked[p] = 0;
      words_checked[p] = 0;
    end
  endfunction

  initial clear_reader_state();

  function automatic void restart_stream(int p);
    arrived[p].delete();
    in_flight[p].delete();
    to_send[p].delete();
    skip_to_beat[p] = 0;
    next_tile[p] = 0;
    picture_count[p] = 0;
    rebuilt[p] = null;
    read_offset[p] = 0;
    rd_ptr_written[p] = 0;
  endfunction

  // A read may show an older offset only while the response after it is
  // less than 24 core_clk plus 6 apb_clk periods old. After a disable or an
  // APB reset it reads 0 until the bench has moved to the ring set up next,
  // and from then on only that ring's offsets.
  function automatic void check_wr_ptr(int p, longint value, realtime setup_at);
    realtime oldest;
    string committed;
    if (wr_ptr_restarting[p]) begin
      if (value != 0)
        fail($sformatf("WR_PTR_%0d reads 0x%0h after a disable or APB reset, before any beat of the ring set up after it is answered (old ring committed to 0x%0h)",
                       p, value, committed_offset[p]));
      return;
    end

    // The window ends at the edge that starts the read's setup phase, not
    // at PREADY, because the design may take the copy as it stands there.
    oldest = setup_at - 24.0 * core_period_ns - 6.0 * APB_PERIOD_NS;
    for (int i = commit_history[p].size() - 1; i >= 0; i--) begin
      if (commit_history[p][i].offset == value) return;
      if (commit_history[p][i].at <= oldest) break;
    end

    // last commits for the message
    committed = "";
    for (int i = commit_history[p].size() - 1; i >= 0 && i >= commit_history[p].size() - 4; i--)
      committed = {committed, $sformatf(" 0x%0h at %0.3f ns,", commit_history[p][i].offset, commit_history[p][i].at)};
    fail($sformatf("WR_PTR_%0d reads 0x%0h in a read set up at %0.3f ns, not an offset renewed within 24 core_clk and 6 apb_clk cycles before it (window from %0.3f ns, committed%s now 0x%0h)",
                   p, value, setup_at, oldest, committed, committed_offset[p]));
  endfunction

  function automatic void fetch_beat(int p, longint address);
    ring_word_t word;
    if (!memory_data.exists(address >> 6)) begin
      fail($sformatf("ring %0d has no beat written at %08h", p, address));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      word.data = memory_data[address >> 6][64*i +: 64];
      word.strobed = memory_words[address >> 6][i];
      word.position = i;
      arrived[p].push_back(word);
    end
  endfunction

  // Splits the words read so far into tile records and checks each one
  function automatic void parse_ring_words(int p);
    while (1) begin
      picture pic;
      word_t record[$];
      word_t received[$];
      int tile_row;
      int tile_col;
      int lanes;
      int length;
      bit differs;
      string message;

      if (skip_to_beat[p] != 0) begin
        while (arrived[p].size() > 0 && arrived[p][0].position != 0) begin
          if (arrived[p][0].strobed) fail($sformatf("ring %0d: word after the end of a picture is strobed", p));
          void'(arrived[p].pop_front());
        end
        if (arrived[p].size() == 0) return;
        skip_to_beat[p] = 0;
      end
      if (arrived[p].size() == 0) return;
      if (in_flight[p].size() == 0) begin
        fail($sformatf("ring %0d holds data %016h beyond the pictures sent", p, arrived[p][0].data));
        arrived[p].delete();
        return;
      end

      pic = in_flight[p][0];
      if (rebuilt[p] == null) rebuilt[p] = new(pic.width, pic.height);
      tile_row = next_tile[p] / pic.tiles_wide();
      tile_col = next_tile[p] % pic.tiles_wide();
      lanes = int'(arrived[p][0].data[42:40]);
      if (lanes_seen == 0 && lanes >= 2 && lanes <= 5) lanes_seen = lanes;
      encode_tile(pic, tile_row, tile_col, picture_count[p] % 65536, lanes_seen == 0 ? 4 : lanes_seen, record);
      if (arrived[p].size() < record.size()) return;

      differs = 0;
      for (int i = 0; i < record.size(); i++) begin
        received.push_back(arrived[p][i].data);
        if (!arrived[p][i].strobed) fail($sformatf("ring %0d: word %0d of tile (%0d, %0d) is not strobed", p, i, tile_row, tile_col));
        if (!differs && arrived[p][i].data !== record[i]) begin
          differs = 1;
          fail($sformatf("ring %0d picture %0d tile (%0d, %0d) word %0d of %0d is %016h, model %016h",
                         p, picture_count[p], tile_row, tile_col, i, record.size(), arrived[p][i].data, record[i]));
        end
      end
      length = decode_tile(received, rebuilt[p], tile_row, tile_col, message);
      if (length == 0)
        fail($sformatf("ring %0d tile (%0d, %0d) does not decode: %s", p, tile_row, tile_col, message));
      else if (length != record.size())
        fail($sformatf("ring %0d tile (%0d, %0d) decodes to %0d words, model %0d", p, tile_row, tile_col, length, record.size()));
      else begin
        message = compare_tile(pic, rebuilt[p], tile_row, tile_col);
        if (message != "") fail($sformatf("ring %0d is not lossless: %s", p, message));
      end
      for (int i = 0; i < record.size(); i++) void'(arrived[p].pop_front());
      tiles_checked[p]++;
      words_checked[p] += record.size();
      next_tile[p]++;
      if (next_tile[p] == pic.tile_count()) begin
        void'(in_flight[p].pop_front());
        picture_count[p]++;
        pictures_checked[p]++;
        next_tile[p] = 0;
        rebuilt[p] = null;
        skip_to_beat[p] = 1;
      end
    end
  endfunction

  // Reads up to `limit` (a ring offset) and parses what came
  function automatic void consume_ring(int p, longint limit);
    while (read_offset[p] != limit) begin
      fetch_beat(p, reader_base[p] + read_offset[p]);
      read_offset[p] = (read_offset[p] + 64) % reader_size[p];
    end
    parse_ring_words(p);
  endfunction

  task automatic service_ring(int p);
    logic [31:0] value;
    longint limit;
    apb_read(wr_ptr_address(p), value);
    if (reader_on == 0) return;
    limit = longint'(value);
    check_wr_ptr(p, limit, apb_setup_at);
    if (limit % 64 != 0 || limit >= reader_size[p]) return;
    if (limit == read_offset[p]) return;
    consume_ring(p, limit);
    apb_write(rd_ptr_address(p), 32'(read_offset[p]));
    rd_ptr_written[p] = read_offset[p];
  endtask

  task automatic ring_reader();
    forever begin
      reader_busy = 0;
      @(posedge apb_clk);
      if (reader_on == 0) continue;
      reader_busy = 1;
      for (int p = 0; p < PARTS; p++)
        if (reader_on != 0 && reader_live[p] != 0 && reader_hold[p] == 0) service_ring(p);
    end
  endtask

  task automatic pause_reader();
    reader_on = 0;
    while (reader_busy != 0) @(posedge apb_clk);
  endtask

  // Bench side of a ring, then the registers, enable last
  task automatic configure_ring(int p, longint base, longint size, int width_tiles);
    axi_ring_base[p] = base;
    axi_ring_size[p] = size;
    issued_offset[p] = 0;
    committed_offset[p] = 0;
    wr_ptr_restarting[p] = 1'b0;
    commit_history[p].delete();
    begin
      commit_t start;
      start.at = $realtime;
      start.offset = 0;
      commit_history[p].push_back(start);
    end
    reader_base[p] = base;
    reader_size[p] = size;
    read_offset[p] = 0;
    rd_ptr_written[p] = 0;
    apb_write(ring_base_address(p), 32'(base));
    apb_write(ring_size_address(p), 32'(size));
    axi_ring_open[p] = 1;
    reader_live[p] = 1;
    apb_write(ctrl_address(p), 32'((width_tiles % 256) << 8) | 32'd1);
  endtask

  task automatic wait_for_pictures(longint limit_cycles);
    longint start;
    bit busy;
    start = cycle;
    do begin
      repeat (64) @(posedge core_clk);
      busy = 0;
      for (int p = 0; p < PARTS; p++)
        if (to_send[p].size() > 0 || in_flight[p].size() > 0) busy = 1;
    end while (busy && cycle < start + limit_cycles);
    if (busy)
      for (int p = 0; p < PARTS; p++)
        if (to_send[p].size() > 0 || in_flight[p].size() > 0)
          fail($sformatf("partition %0d: %0d pictures unsent and %0d unchecked after %0d cycles (%0d blocks in, %0d tiles checked, %0d beats)",
                         p, to_send[p].size(), in_flight[p].size(), limit_cycles, blocks_accepted[p], tiles_checked[p], beats_written[p]));
  endtask

  //--------------------------------------------------------------------------
  // TAP driver and TDO checks

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tap_checks_on = 0;
  realtime last_tck_fall = 0;
  realtime tap_reset_time = 0;

  always @(negedge tap_tck) last_tck_fall = $realtime;

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_checks_on != 0 && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tap_tdo !== 1'b0)
        fail($sformatf("tap_tdo is %b in TAP state %s", tap_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  always @(tap_tdo) begin
    if (tap_checks_on != 0 && tap_trst_n === 1'b1 && $realtime != last_tck_fall)
      fail("tap_tdo changed away from a falling edge of tap_tck");
  end

  // Called just after a falling edge; returns just after the next one
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(tck_rise);
    tdo = tap_tdo_seen;
    @(negedge tap_tck);
    #1.0;
  endtask

  // From Run-Test/Idle through one IR or DR scan and back
  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // The same with a stop in Pause after bit `pause_at`
  task automatic tap_scan_paused(bit instruction, int length, logic [31:0] data_in, int pause_at,
                                 output logic [31:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_at) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle through Capture straight to Exit1 and Update, with no
  // shift, so the register is updated with what it captured
  task automatic tap_capture_update(bit instruction);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(instruction), captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("IR captured %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic bist_start();
    logic [31:0] unused;
    tap_instruction(4'b1000);
    tap_data(1, 32'd1, unused);
  endtask

  // Polls BIST_STATUS until done, at most 50,000 core cycles after `since`.
  // Right after a start the run takes far longer than the first poll, so done
  // must read 0 there.
  task automatic bist_wait(longint since, output logic [15:0] status, input bit just_started = 1);
    logic [31:0] captured;
    tap_instruction(4'b1001);
    tap_data(16, 32'd0, captured);
    status = captured[15:0];
    if (just_started && status[0] !== 1'b0) fail($sformatf("BIST status %04h shows done right after a start", status));
    while (status[0] !== 1'b1 && cycle < since + 50000) begin
      tap_data(16, 32'd0, captured);
      status = captured[15:0];
    end
    if (status[0] !== 1'b1) fail($sformatf("BIST not done %0d core cycles after the TAP reset (status %04h)", cycle - since, status));
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Every run of a list has its own watchdog, counted from its start
  realtime watchdog_ns = 400000.0;
  realtime run_start_ns = 0.0;

  initial begin
    while ($realtime < run_start_ns + watchdog_ns) #1000;
    fail($sformatf("watchdog at %0.0f ns in run %s", $realtime, test_name));
    finish_run();
  end

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (24) @(posedge core_clk);
    #(0.3 * core_period_ns) core_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    #1.1 apb_rst_n = 1'b1;
    checks_on = 1;
    @(negedge tap_tck);
    #2.0 tap_trst_n = 1'b1;
    tap_reset_time = $realtime;
    tap_checks_on = 1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic report_stream();
    int pictures;
    int tiles;
    int words;
    int beats;
    int partial;
    int reads;
    int compared;
    pictures = 0;
    tiles = 0;
    words = 0;
    beats = 0;
    partial = 0;
    reads = 0;
    compared = 0;
    for (int p = 0; p < PARTS; p++) begin
      pictures += pictures_checked[p];
      tiles += tiles_checked[p];
      words += words_checked[p];
      beats += beats_written[p];
      partial += partial_beats[p];
      reads += search_reads[p];
      compared += search_compared[p];
    end
    $display("CHECK stream: %0d pictures, %0d tiles, %0d words equal to the model and decoded losslessly", pictures, tiles, words);
    $display("CHECK axi: %0d beats, %0d of them partial, fields, strobes, ring addresses and room", beats, partial);
    $display("CHECK search: %0d reads answered 4 cycles later, %0d of them compared with the bank model", reads, compared);
  endtask

  // Mean cycles a block between the ends of two tiles, the first tile being 0
  function automatic real block_interval(int p, int first, int last);
    return real'(tile_end_cycles[p][last] - tile_end_cycles[p][first]) / real'(64 * (last - first));
  endfunction

  // Sustained workload: smooth gradients with mild noise (a tilted plane,
  // slopes of 0 to 3 codes a sample, noise of +-4 codes) on all eight
  // partitions, input always valid, a search read every cycle, no AXI delay.
  task automatic run_workload();
    real worst;
    for (int p = 0; p < PARTS; p++) configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h10000, 4);
    wait_for_crossing();
    for (int p = 0; p < PARTS; p++) begin
      for (int i = 0; i < 3; i++) to_send[p].push_back(make_picture(4, 2, CONTENT_GRADIENT));
      search_percent[p] = 100;
      search_columns[p] = 4;
    end
    reader_on = 1;
    wait_for_pictures(100000);

    // The first two tiles fill both tile buffers as fast as they come, and
    // the third is the first to wait for a buffer that the coder frees. The
    // sustained rate is counted from its end, and the windows one tile
    // shorter at either end are printed beside it to show that it has settled.
    worst = 0.0;
    for (int p = 0; p < PARTS; p++) begin
      int last;
      real interval;
      if (tiles_accepted[p] < 8) begin
        fail($sformatf("partition %0d took %0d tiles, too few to measure", p, tiles_accepted[p]));
        continue;
      end
      last = tiles_accepted[p] - 1;
      interval = block_interval(p, 2, last);
      $display("partition %0d: %0d tiles, %0.3f cycles a block from the end of tile 3 to tile %0d, %0.3f from tile 4, %0.3f to tile %0d",
               p, tiles_accepted[p], interval, last + 1, block_interval(p, 3, last), block_interval(p, 2, last - 1), last);
      if (interval > worst) worst = interval;
    end
    $display("FIGURE lanes %0d", lanes_seen);
    $display("FIGURE block_interval_cycles %0.3f", worst);
    if (real'(lanes_seen) * worst > 20.05)
      fail($sformatf("lanes x block interval is %0.3f, over the limit of 20.05", real'(lanes_seen) * worst));
  endtask

  // Core reset alone. Partitions 0 to 3 take one-tile-wide pictures, so their
  // input can start in the first cycle after the reset, before the configuration
  // is sent again. The others wait for the configuration.
  task automatic run_reset_core();
    logic [31:0] value;
    for (int p = 0; p < PARTS; p++) begin
      configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h10000, p < 4 ? 1 : 2);
      search_percent[p] = 100;
      search_columns[p] = p < 4 ? 1 : 2;
    end
    apb_write(12'h004, 32'h7);
    apb_expect(12'h004, 32'h0, "STATUS after clearing");

    // STATUS bit 2 set, for the core reset to keep
    apb_expect(12'h008, 32'h0, "unlisted address 008", 1'b1);
    wait_for_crossing();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 2; i++) to_send[p].push_back(p < 4 ? make_picture(1, 3, CONTENT_GRADIENT) : make_picture(2, 2, CONTENT_GRADIENT));
    reader_on = 1;

    // mid-traffic: beats out and tile 2 of partition 0 coming in
    while (beats_written[0] + beats_written[4] < 6 || blocks_accepted[0] < 150) @(posedge core_clk);
    pause_reader();
    // assert it in a cycle where tin0 and srch0 both have valid and ready high
    do begin
      @(core_edge);
      #(0.4 * core_period_ns);
    end while (!(tin_valid[0] === 1'b1 && tin_ready[0] === 1'b1 && srch_req_valid[0] === 1'b1 && srch_req_ready[0] === 1'b1));
    core_rst_n = 1'b0;
    reset_epoch++;
    $display("core reset at cycle %0d with transfers on tin0 and srch0 in flight", cycle);
    forget_recent_bank_words();
    for (int p = 0; p < PARTS; p++) begin
      restart_stream(p);
      input_open[p] = p < 4;
      for (int i = 0; i < 2; i++) to_send[p].push_back(p < 4 ? make_picture(1, 2, CONTENT_GRADIENT) : make_picture(2, 2, CONTENT_GRADIENT));
    end
    repeat (40) @(posedge core_clk);
    #(0.55 * core_period_ns);
    core_rst_n = 1'b1;

    // rings empty, pointers cleared, reset seen
    fork
      begin
        wait_for_crossing();
        for (int p = 4; p < PARTS; p++) input_open[p] = 1;
      end
    join_none
    // New beats may already be committed, so WR_PTR is held to the offsets
    // committed since the reset.
    for (int p = 0; p < PARTS; p++) begin
      apb_read(wr_ptr_address(p), value);
      check_wr_ptr(p, longint'(value), apb_setup_at);
      apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d after the core reset", p));
    end
    apb_read(12'h004, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads %08h after a core reset, bit 0 clear", value));
    if (value[2] !== 1'b1) fail($sformatf("STATUS reads %08h after a core reset, bit 2 clear", value));
    apb_write(12'h004, 32'h1);
    apb_expect(12'h004, 32'h4, "STATUS after clearing bit 0");
    apb_write(12'h004, 32'h4);
    apb_expect(12'h004, 32'h0, "STATUS after clearing bit 2");
    reader_on = 1;
    wait_for_pictures(100000);

    // The write pointer crossing may stand at either parity of its toggle when
    // the core side is reset, so we repeat short pictures and resets a few times.
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < PARTS; p++)
        to_send[p].push_back(p < 4 ? make_picture(1, 1 + (round + p) % 2, CONTENT_GRADIENT) : make_picture(2, 1, CONTENT_GRADIENT));
      wait_for_pictures(20000);
      repeat ($urandom_range(20, 200)) @(posedge core_clk);
      pause_reader();
      quiet_core_reset();
      for (int p = 0; p < PARTS; p++) begin
        apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d after core reset %0d with no traffic", p, round + 2));
        apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d after core reset %0d with no traffic", p, round + 2));
      end
      reader_on = 1;
    end
    for (int p = 0; p < PARTS; p++) to_send[p].push_back(p < 4 ? make_picture(1, 1, CONTENT_GRADIENT) : make_picture(2, 1, CONTENT_GRADIENT));
    wait_for_pictures(20000);
    $display("CHECK core reset: readies low in reset, pointers 0, STATUS bit 0 set and bit 2 kept after it, six resets in all");
  endtask

  // Core reset between pictures, then long enough for the configuration and
  // the pointer copies to cross again
  task automatic quiet_core_reset();
    @(posedge core_clk);
    #(0.3 * core_period_ns) core_rst_n = 1'b0;
    reset_epoch++;
    forget_recent_bank_words();
    for (int p = 0; p < PARTS; p++) restart_stream(p);
    repeat (20) @(posedge core_clk);
    #(0.4 * core_period_ns) core_rst_n = 1'b1;
    wait_for_crossing();
    wait_for_crossing();
  endtask

  // APB reset alone: the partitions are disabled, hold their streams and
  // continue into new rings once configured again
  task automatic run_reset_apb();
    realtime released;
    for (int p = 0; p < PARTS; p++) begin
      configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h10000, 2);
      search_percent[p] = 50;
      search_columns[p] = 2;
    end
    wait_for_crossing();
    for (int p = 0; p < PARTS; p++)
      for (int i = 0; i < 2; i++) to_send[p].push_back(make_picture(2, 2, CONTENT_GRADIENT));
    reader_on = 1;
    while (beats_written[0] + beats_written[5] < 6) @(posedge core_clk);
    pause_reader();
    for (int p = 0; p < PARTS; p++) begin
      input_open[p] = 0;
      axi_ring_open[p] = 0;
      axi_ring_close_time[p] = 1.0e12;
    end

    // STATUS bit 2 set, for the APB reset to clear
    apb_write(12'h000, 32'h0, 1'b1);
    begin
      logic [31:0] value;
      apb_read(12'h004, value);
      if (value[2] !== 1'b1) fail($sformatf("STATUS reads %08h after a refused write, bit 2 clear", value));
    end

    // reset in the access phase of a read with PREADY high
    apb_lock.get(1);
    @(apb_edge);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    @(apb_edge);
    apb_penable <= 1'b1;
    #(0.5 * APB_PERIOD_NS);
    if (apb_pready !== 1'b1) fail("apb_pready low in the middle of a one-cycle access phase");
    apb_rst_n = 1'b0;
    $display("APB reset at cycle %0d in the access phase of a read", cycle);
    @(apb_edge);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_lock.put(1);
    repeat (3) @(posedge apb_clk);
    #1.3 apb_rst_n = 1'b1;
    released = $realtime;
    for (int p = 0; p < PARTS; p++)
      axi_ring_close_time[p] = released + 16.0 * core_period_ns + 8.0 * APB_PERIOD_NS;

    // first access at once, then every register back at 0
    begin
      logic [31:0] value;
      bit slave_error;
      apb_access(1'b0, ctrl_address(0), '0, value, slave_error, 1'b1);
      if (value !== 32'h0 || slave_error) fail($sformatf("CTRL_0 reads %08h (PSLVERR %0d) at once after the APB reset", value, slave_error));
    end
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(ctrl_address(p), 32'h0, $sformatf("CTRL_%0d after the APB reset", p));
      apb_expect(ring_base_address(p), 32'h0, $sformatf("RING_BASE_%0d after the APB reset", p));
      apb_expect(ring_size_address(p), 32'h0, $sformatf("RING_SIZE_%0d after the APB reset", p));
      apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d after the APB reset", p));
    end
    apb_expect(12'h004, 32'h0, "STATUS after the APB reset");

    // beats already issued complete, then nothing moves
    while ($realtime < axi_ring_close_time[0]) @(posedge core_clk);
    begin
      int quiet;
      quiet = 0;
      while (quiet < 200) begin
        @(posedge core_clk);
        quiet = 0;
        for (int p = 0; p < PARTS; p++) if (outstanding[p] != 0) quiet = -1;
        if (quiet == 0) quiet = int'(cycle - last_address_cycle[0]);
        for (int p = 1; p < PARTS; p++) if (int'(cycle - last_address_cycle[p]) < quiet) quiet = int'(cycle - last_address_cycle[p]);
      end
    end
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d after the APB reset", p));
      consume_ring(p, committed_offset[p]);
    end

    // new rings, stream continues from offset 0
    for (int p = 0; p < PARTS; p++)
      configure_ring(p, RING_REGION + p * RING_STRIDE + 64'h80000, 64'h10000, 2);
    wait_for_crossing();
    for (int p = 0; p < PARTS; p++) input_open[p] = 1;
    reader_on = 1;
    wait_for_pictures(100000);
    $display("CHECK APB reset: PREADY low in reset, registers and STATUS 0, no write to an unconfigured ring, streams held and resumed");
  endtask

  // TAP: IDCODE, BYPASS, a passing BIST run, and a TAP reset alone in the
  // middle of a BIST run and an IR scan
  task automatic run_tap_bist();
    logic [31:0] captured;
    logic [15:0] status;
    logic tdo;
    longint since;
    @(negedge tap_tck);
    #1.0;
    tap_step(1'b0, 1'b0, tdo);
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE after reset reads %08h", captured));
    tap_instruction(4'b0001);
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE instruction reads %08h", captured));
    for (int i = 0; i < 2; i++) begin
      tap_instruction(i == 0 ? 4'b1111 : 4'b0011);
      tap_data(8, 32'hA5, captured);
      if (captured[7:0] !== 8'h4A) fail($sformatf("BYPASS shifts %02h out of A5, expected 4A", captured[7:0]));
    end

    // scans with a pause, and Test-Logic-Reset reached by TMS alone
    tap_scan_paused(1'b1, 4, 32'b0001, 1, captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("IR captured %b in a paused scan, expected 0101", captured[3:0]));
    tap_scan_paused(1'b0, 32, 32'h0, 12, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h in a paused scan", captured));
    tap_instruction(4'b1111);
    for (int i = 0; i < 5; i++) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE after a TMS reset reads %08h", captured));

    // Capture straight to Update. The IR takes its captured 0101, which
    // selects BYPASS, and BIST_CTRL its captured 0, which starts no run: a
    // run would be done well within the wait.
    tap_capture_update(1'b1);
    tap_data(8, 32'hA5, captured);
    if (captured[7:0] !== 8'h4A) fail($sformatf("IR updated from its capture shifts %02h out of A5, expected 4A", captured[7:0]));
    tap_instruction(4'b1000);
    tap_capture_update(1'b0);
    repeat (3000) @(posedge core_clk);
    @(negedge tap_tck);
    #1.0;
    tap_instruction(4'b1001);
    tap_data(16, 32'd0, captured);
    if (captured[0] !== 1'b0) fail($sformatf("BIST_CTRL updated from its capture started a run, status %04h", captured[15:0]));
    $display("CHECK TAP: IDCODE %08h, IR capture 0101, BYPASS, pauses, TMS reset, update from capture", IDCODE_VALUE);

    since = cycle;
    bist_start();
    bist_wait(since, status);
    $display("FIGURE bist_status_cycles %0d", cycle - since);
    if (status[1] !== 1'b0) fail($sformatf("BIST fails on good memories, status %04h", status));
    $display("CHECK BIST: passes, status %04h", status);

    // A start during a run is dropped. TCK stops low right after the second
    // Update-DR, so its request stands until well past the end of the first
    // run, and the core side sees it both while busy and once idle again.
    since = cycle;
    bist_start();
    repeat (4) tap_step(1'b0, 1'b0, tdo);
    tap_data(1, 32'd1, captured);
    tck_stopped = 1'b1;
    repeat (3000) @(posedge core_clk);
    tck_stopped = 1'b0;
    @(negedge tap_tck);
    #1.0;
    tap_instruction(4'b1001);
    tap_data(16, 32'd0, captured);
    if (captured[15:0] !== 16'h0001)
      fail($sformatf("BIST status %04h after a start held through the end of a run, expected 0001", captured[15:0]));
    $display("CHECK BIST: a start during a run is dropped, status %04h %0d cycles after the first start", captured[15:0], cycle - since);

    // TAP reset alone, then the first edge after release is obeyed
    bist_start();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    @(posedge tap_tck);
    #(0.25 * TCK_PERIOD_NS) tap_trst_n = 1'b0;
    tap_tms = 1'b0;
    @(negedge tap_tck);
    @(negedge tap_tck);
    #(0.15 * TCK_PERIOD_NS) tap_trst_n = 1'b1;
    since = cycle;
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction(4'b1001);
    tap_data(16, 32'd0, captured);
    status = captured[15:0];
    if (status[0] !== 1'b1) bist_wait(since, status, 1'b0);
    if (status[1] !== 1'b0) fail($sformatf("BIST after a TAP reset reads status %04h", status));

    // and a new run started after it
    bist_start();
    bist_wait(since, status);
    if (status[1] !== 1'b0) fail($sformatf("BIST started after a TAP reset reads status %04h", status));
    $display("CHECK TAP reset: first edge obeyed, BIST result kept and a new run passing, status %04h", status);
  endtask

  // The expected status follows from the fault plusargs (u_partP.SRAM, word,
  // bit). A stuck-at-0 bit is first seen by the ascending r1 element at its own
  // word, so that word is the failing address.
  task automatic run_bist_fault();
    logic [15:0] status;
    logic tdo;
    logic [15:0] expected;
    longint since;
    string fault_sram;
    string sram_name;
    int fault_part;
    int fault_number;
    int fault_addr;
    fault_part = -1;
    fault_number = -1;
    if (!$value$plusargs("fault_sram=%s", fault_sram)) fault_sram = "";
    if (!$value$plusargs("fault_addr=%d", fault_addr)) fault_addr = 0;
    if (fault_sram.len() > 8 && fault_sram.substr(0, 5) == "u_part" && fault_sram.getc(7) == ".") begin
      fault_part = fault_sram.getc(6) - "0";
      sram_name = fault_sram.substr(8, fault_sram.len() - 1);
      case (sram_name)
        "u_tile0": fault_number = 0;
        "u_tile1": fault_number = 1;
        "u_code0": fault_number = 2;
        "u_code1": fault_number = 3;
        "u_lineq": fault_number = 4;
        "u_lines": fault_number = 5;
        "u_bank0": fault_number = 6;
        "u_bank1": fault_number = 7;
        default: fault_number = -1;
      endcase
    end
    if (fault_part < 0 || fault_part >= PARTS || fault_number < 0 || fault_addr < 0 || fault_addr > 255
        || (fault_number < 2 && fault_addr > 63)) begin
      fail($sformatf("no fault run for +fault_sram=%s +fault_addr=%0d", fault_sram, fault_addr));
      return;
    end
    expected = {8'(fault_addr), 3'(fault_number), 3'(fault_part), 1'b1, 1'b1};
    since = cycle;
    @(negedge tap_tck);
    #1.0;
    tap_step(1'b0, 1'b0, tdo);
    bist_start();
    bist_wait(since, status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("BIST status %04h shows no failure with %s word %0d stuck", status, fault_sram, fault_addr));
    else if (status[7:2] !== expected[7:2])
      fail($sformatf("BIST status %04h names partition %0d SRAM %0d, expected partition %0d SRAM %0d",
                     status, status[4:2], status[7:5], fault_part, fault_number));
    else if (status[15:8] !== expected[15:8])
      fail($sformatf("BIST failing address %0d (status %04h), expected %0d", status[15:8], status, fault_addr));
    $display("CHECK BIST fault: status %04h, fail in partition %0d, SRAM %0d, address %0d",
             status, status[4:2], status[7:5], status[15:8]);
  endtask

  // Random AXI delays, one response not OKAY, rings of 4 KB that all wrap, and
  // one of them filled with a stopped reader until the input stalls
  task automatic run_backpressure();
    longint used;
    int stalled_blocks;
    longint stalled_since;
    aw_ready_percent = 40;
    w_ready_percent = 40;
    b_delay_max = 24;
    slverr_countdown = 6;
    configure_ring(0, RING_REGION, 64'h1000, 3);
    for (int p = 1; p < PARTS; p++) configure_ring(p, RING_REGION + p * RING_STRIDE, 64'h1000, 2);
    wait_for_crossing();
    to_send[0].push_back(make_picture(3, 4, CONTENT_NOISE));
    reader_hold[0] = 1;
    for (int p = 1; p < PARTS; p++) begin
      for (int i = 0; i < (p == 2 ? 3 : 2); i++)
        to_send[p].push_back(make_picture(2, 2, p == 3 ? CONTENT_WHITE : p == 2 ? CONTENT_NOISE : CONTENT_GRADIENT));
      gap_percent[p] = p == 2 ? 0 : 20;
      search_percent[p] = 50;
      search_columns[p] = 2;
    end
    reader_hold[2] = 1;
    fork
      stall_and_release(2);
    join_none
    reader_on = 1;

    // full ring: RING_SIZE - 64 bytes unread, and the input stops
    stalled_blocks = -1;
    stalled_since = cycle;
    while (cycle < 250000) begin
      repeat (32) @(posedge core_clk);
      used = (issued_offset[0] - rd_ptr_written[0] + axi_ring_size[0]) % axi_ring_size[0];
      if (blocks_accepted[0] != stalled_blocks) begin
        stalled_blocks = blocks_accepted[0];
        stalled_since = cycle;
      end
      if (used == axi_ring_size[0] - 64 && outstanding[0] == 0 && cycle > stalled_since + 1000) break;
    end
    if (used != axi_ring_size[0] - 64 || cycle <= stalled_since + 1000)
      fail($sformatf("ring 0 never filled with its input stopped: %0d bytes unread, %0d blocks taken", used, blocks_accepted[0]));
    else
      $display("ring 0 full: %0d of %0d bytes unread, input stopped after %0d blocks", used, axi_ring_size[0], blocks_accepted[0]);
    wait_for_crossing();
    apb_expect(wr_ptr_address(0), 32'(axi_ring_size[0] - 64), "WR_PTR_0 of the full ring");
    apb_expect(rd_ptr_address(0), 32'h0, "RD_PTR_0 of the full ring");

    reader_hold[0] = 0;
    wait_for_pictures(250000);
    for (int p = 0; p < PARTS; p++)
      if (ring_wraps[p] == 0) fail($sformatf("ring %0d of 4 KB never wrapped", p));
    begin
      logic [31:0] value;
      apb_read(12'h004, value);
      if (responses_not_okay == 0) fail("no response was given as SLVERR");
      else if (value[1] !== 1'b1) fail($sformatf("STATUS reads %08h after a SLVERR response, bit 1 clear", value));
      apb_write(12'h004, 32'h2);
      apb_read(12'h004, value);
      if (value[1] !== 1'b0) fail($sformatf("STATUS reads %08h after clearing bit 1", value));
    end
    $display("CHECK backpressure: full ring kept apart from empty, input stalled and resumed, every ring wrapped, SLVERR flagged");
  endtask

  // Holds the reader of a small ring until the input has stopped, then lets
  // it read once. Every stop fills the coded-stream buffer and leaves the
  // packer holding the coder back at a new fill level.
  task automatic stall_and_release(int p);
    int stops;
    stops = 0;
    while (to_send[p].size() > 0 || in_flight[p].size() > 0) begin
      int last_blocks;
      longint since;
      last_blocks = blocks_accepted[p];
      since = cycle;
      while (cycle < since + 800) begin
        @(posedge core_clk);
        if (blocks_accepted[p] != last_blocks) begin
          last_blocks = blocks_accepted[p];
          since = cycle;
        end
      end
      stops++;
      reader_hold[p] = 0;
      repeat (300) @(posedge core_clk);
      reader_hold[p] = stops < 8;
    end
    reader_hold[p] = 0;
    $display("partition %0d: input stopped %0d times by a full ring", p, stops);
  endtask

  // Picture shapes: one tile wide, 4096 wide, clipped white and noise. Every
  // partition takes a 4096-wide picture, the three with narrow pictures after
  // moving to a new ring, since a partition's width is its own relay's value.
  task automatic run_shapes();
    configure_ring(2, RING_REGION + 2 * RING_STRIDE, 64'h40000, 128);
    configure_ring(3, RING_REGION + 3 * RING_STRIDE, 64'h10000, 4);
    configure_ring(4, RING_REGION + 4 * RING_STRIDE, 64'h10000, 2);
    configure_ring(5, RING_REGION + 5 * RING_STRIDE, 64'h10000, 1);
    foreach (WIDE_PARTS[i]) configure_ring(WIDE_PARTS[i], RING_REGION + WIDE_PARTS[i] * RING_STRIDE, 64'h20000, 128);
    wait_for_crossing();
    to_send[2].push_back(make_picture(128, 2, CONTENT_GRADIENT));
    to_send[3].push_back(make_picture(4, 2, CONTENT_WHITE));
    to_send[4].push_back(make_picture(2, 2, CONTENT_NOISE));
    to_send[5].push_back(make_picture(1, 6, CONTENT_GRADIENT));
    to_send[5].push_back(make_picture(1, 2, CONTENT_WHITE));
    foreach (WIDE_PARTS[i]) to_send[WIDE_PARTS[i]].push_back(make_picture(128, 1, CONTENT_GRADIENT));
    search_percent[2] = 50;
    search_columns[2] = 128;
    search_percent[3] = 50;
    search_columns[3] = 4;
    search_percent[5] = 50;
    search_columns[5] = 1;
    search_percent[7] = 50;
    search_columns[7] = 128;
    reader_on = 1;
    fork
      move_to_wide_ring(3, 4);
      move_to_wide_ring(4, 2);
      move_to_wide_ring(5, 1);
    join
    wait_for_pictures(450000);
    $display("CHECK shapes: one tile wide by 6 and 2 tile rows, 4096 wide on every partition, clipped white, noise");
  endtask

  // Once its pictures are out, the partition is disabled with its current
  // width, and the reader leaves it alone until the committed offset has
  // returned to 0. It then gets a new ring, a read pointer of 0 and a width
  // of 128 tiles, which must cross before the next picture starts.
  task automatic move_to_wide_ring(int p, int width_tiles);
    while (to_send[p].size() != 0 || in_flight[p].size() != 0 || outstanding[p] != 0) @(posedge core_clk);
    reader_live[p] = 0;
    @(posedge apb_clk);
    while (reader_busy != 0) @(posedge apb_clk);
    apb_write(ctrl_address(p), 32'(width_tiles << 8));
    wait_for_crossing();
    wait_for_crossing();
    apb_write(rd_ptr_address(p), 32'h0);
    configure_ring(p, RING_REGION + p * RING_STRIDE + 64'h80000, 64'h20000, 128);
    wait_for_crossing();
    to_send[p].push_back(make_picture(128, 1, CONTENT_GRADIENT));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    apb_expect(12'h000, ID_VALUE, "ID");
    apb_read(12'h004, value);
    if (value[31:1] !== 31'h0) fail($sformatf("STATUS reads %08h after power-up", value));
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_expect(12'h004, 32'h0, "STATUS after writing ones");
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(ctrl_address(p), 32'h0, $sformatf("CTRL_%0d reset value", p));
      apb_expect(ring_base_address(p), 32'h0, $sformatf("RING_BASE_%0d reset value", p));
      apb_expect(ring_size_address(p), 32'h0, $sformatf("RING_SIZE_%0d reset value", p));
      apb_expect(rd_ptr_address(p), 32'h0, $sformatf("RD_PTR_%0d reset value", p));
      apb_expect(wr_ptr_address(p), 32'h0, $sformatf("WR_PTR_%0d reset value", p));
    end

    // read and write, every partition its own values
    for (int p = 0; p < PARTS; p++) begin
      apb_write(ctrl_address(p), 32'((p + 1) * 16) << 8);
      apb_write(ring_base_address(p), 32'hFFFF_FFFF - 32'(p) * 32'h0100_0000);
      apb_write(ring_size_address(p), 32'h0000_1FFF + 32'(p) * 32'h0001_0000);
      apb_write(rd_ptr_address(p), 32'hFFFF_FFC0 - 32'(p) * 32'h40);
    end
    for (int p = 0; p < PARTS; p++) begin
      apb_expect(ctrl_address(p), 32'((p + 1) * 16) << 8, $sformatf("CTRL_%0d", p));
      apb_expect(ring_base_address(p), (32'hFFFF_FFFF - 32'(p) * 32'h0100_0000) & 32'hFFFF_F000, $sformatf("RING_BASE_%0d", p));
      apb_expect(ring_size_address(p), 32'h0000_1000 + 32'(p) * 32'h0001_0000, $sformatf("RING_SIZE_%0d", p));
      apb_expect(rd_ptr_address(p), 32'hFFFF_FFC0 - 32'(p) * 32'h40, $sformatf("RD_PTR_%0d", p));
      apb_write(rd_ptr_address(p), 32'h0);
    end

    // read-only and unlisted addresses
    apb_write(12'h000, 32'h0, 1'b1);
    apb_expect(12'h000, ID_VALUE, "ID after a write");
    apb_write(wr_ptr_address(3), 32'h40, 1'b1);
    apb_expect(wr_ptr_address(3), 32'h0, "WR_PTR_3 after a write");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h008;
        1: address = 12'h00C;
        2: address = 12'h0FC;
        3: address = 12'h114;
        4: address = 12'h118;
        5: address = 12'h11C;
        6: address = 12'h200;
        default: address = 12'hFFC;
      endcase
      apb_expect(address, 32'h0, $sformatf("unlisted address %03h", address), 1'b1);
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
      apb_expect(address, 32'h0, $sformatf("unlisted address %03h after a write", address), 1'b1);
    end
    apb_expect(12'h004, 32'h4, "STATUS after refused accesses");
    apb_write(12'h004, 32'h4);
    apb_expect(12'h004, 32'h0, "STATUS after clearing bit 2");

    // base, size and width locked while enabled
    apb_write(ring_base_address(2), 32'h2000_0000);
    apb_write(ring_size_address(2), 32'h0000_4000);
    apb_write(ctrl_address(2), 32'h0000_0201);
    apb_expect(ctrl_address(2), 32'h0000_0201, "CTRL_2 enabled with the width in the same write");
    apb_write(ring_base_address(2), 32'h3000_0000, 1'b1);
    apb_write(ring_size_address(2), 32'h0000_8000, 1'b1);
    apb_write(ctrl_address(2), 32'h0000_0501, 1'b1);
    apb_expect(ring_base_address(2), 32'h2000_0000, "RING_BASE_2 after a write while enabled");
    apb_expect(ring_size_address(2), 32'h0000_4000, "RING_SIZE_2 after a write while enabled");
    apb_expect(ctrl_address(2), 32'h0000_0201, "CTRL_2 after a width write while enabled");
    apb_expect(12'h004, 32'h4, "STATUS after writes refused while enabled");
    apb_write(ctrl_address(2), 32'h0000_0200);
    apb_expect(ctrl_address(2), 32'h0000_0200, "CTRL_2 disabled");
    apb_write(ring_base_address(2), 32'h3000_0000);
    apb_expect(ring_base_address(2), 32'h3000_0000, "RING_BASE_2 written while disabled");
    for (int p = 0; p < PARTS; p++)
      if (beats_written[p] != 0) fail($sformatf("partition %0d wrote %0d beats with no input", p, beats_written[p]));
    $display("CHECK registers: %0d accesses, reset values, RW, RO, W1C, PSLVERR with STATUS bit 2, and locked fields", apb_accesses);
  endtask

  // Input as fast as it is taken on partition 0 while every cycle reads bank 0
  task automatic run_bank_hammer();
    int unread;
    configure_ring(0, RING_REGION, 64'h10000, 2);
    wait_for_crossing();
    to_send[0].push_back(make_picture(2, 4, CONTENT_GRADIENT));
    to_send[0].push_back(make_picture(2, 2, CONTENT_WHITE));
    search_percent[0] = 100;
    search_columns[0] = 2;
    search_bank_zero[0] = 1;
    reader_on = 1;
    wait_for_pictures(100000);
    repeat (40) @(posedge core_clk);
    unread = 0;
    for (int w = 0; w < 8; w += 2)
      if (bank_new_known[0][w] && bank_exact_reads[0][w] == 0) unread++;
    if (unread != 0) fail($sformatf("%0d bank-0 words were never read back after their write", unread));
    $display("CHECK bank hammer: %0d bank words done, %0d reads, srch0_req_ready low in %0d cycles",
             bank_words_done[0], search_reads[0], ready_low_edges[0]);
  endtask

  // Core reset alone, returning at its release
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(0.3 * core_period_ns) core_rst_n = 1'b0;
    reset_epoch++;
    forget_recent_bank_words();
    for (int p = 0; p < PARTS; p++) restart_stream(p);
    repeat (40) @(posedge core_clk);
    #(0.4 * core_period_ns) core_rst_n = 1'b1;
  endtask

  // TAP reset alone with TMS high, returning at its release
  task automatic tap_reset_pulse();
    @(negedge tap_tck);
    #2.0 tap_trst_n = 1'b0;
    @(negedge tap_tck);
    #3.0 tap_trst_n = 1'b1;
  endtask

  // An access and a STATUS read behind it, with the APB reset asserted in the
  // middle of the access phase, or before the setup phase with `from_reset`.
  // The master keeps PSEL and PENABLE through the release, so the access ends
  // only once PREADY has risen again, `release_ns` after an APB edge.
  task automatic access_across_apb_reset(apb_request_t request, bit from_reset, real release_ns, bit expect_error,
                                         logic [31:0] expected_read, logic [31:0] expected_status, string what);
    apb_request_t requests[$];
    apb_response_t responses[$];
    requests.push_back(request);
    requests.push_back(make_request(1'b0, 12'h004, 32'h0));
    if (from_reset) begin
      @(posedge apb_clk);
      #1.0 apb_rst_n = 1'b0;
    end
    fork
      apb_chain(requests, responses);
      begin
        if (!from_reset) begin
          // the last access's PENABLE falls only at the end of this time step
          wait (apb_penable === 1'b0);
          wait (apb_psel === 1'b1 && apb_penable === 1'b1);
          #(0.4 * APB_PERIOD_NS);
          if (apb_pready !== 1'b1) fail("apb_pready low in the middle of a one-cycle access phase");
          apb_rst_n = 1'b0;
        end
        repeat (3) @(posedge apb_clk);
        #(release_ns) apb_rst_n = 1'b1;
      end
    join
    if (responses[0].waits == 0) fail($sformatf("%s ended with no wait state", what));
    if (responses[0].slave_error != expect_error)
      fail($sformatf("%s gave PSLVERR %0d, expected %0d", what, responses[0].slave_error, expect_error));
    if (!request.write && responses[0].read_data !== expected_read)
      fail($sformatf("%s read %08h, expected %08h", what, responses[0].read_data, expected_read));
    if (responses[1].read_data !== expected_status)
      fail($sformatf("STATUS reads %08h right after %s, expected %08h", responses[1].read_data, what, expected_status));
  endtask

  // STATUS bit 2 from each kind of refused access, beside accepted accesses
  // of the same registers, then its clear, bits 0 and 1 beside it, a long
  // run of accepted accesses, and the three resets in APB traffic
  task automatic run_refused_access();
    logic [31:0] value;
    int refused_count;
    int accepted;
    int refused_before;
    int tries;
    apb_request_t requests[$];
    apb_response_t responses[$];
    int hits [7][2];
    string kind_names [7] = '{"ID", "STATUS", "CTRL", "RING_BASE", "RING_SIZE", "RD_PTR", "WR_PTR"};
    int held;

    apb_write(12'h004, 32'h7);
    apb_expect(12'h004, 32'h0, "STATUS after clearing");

    // every kind of refused access, each read back in the next cycle
    apb_write(ctrl_address(2), 32'h0000_0301);
    apb_write(ctrl_address(5), 32'h0000_0701);
    refused_count = 0;
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h008;
        1: address = 12'h00C;
        2: address = 12'h002;
        3: address = 12'h0FC;
        4: address = 12'h114;
        5: address = 12'h11C;
        6: address = 12'h1F4;
        7: address = 12'h200;
        8: address = 12'h800;
        default: address = 12'hFFC;
      endcase
      refused_then_status(1'b0, address, $urandom(), 32'h4, $sformatf("a read of unlisted %03h", address));
      status_write_then_read(32'h4, 32'h0);
      refused_then_status(1'b1, address, $urandom(), 32'h4, $sformatf("a write of unlisted %03h", address));
      status_write_then_read(32'h4, 32'h0);
      refused_count += 2;
    end
    refused_then_status(1'b1, 12'h000, 32'h5245_4653, 32'h4, "a write of ID");
    status_write_then_read(32'h4, 32'h0);
    refused_count++;
    foreach (WIDE_PARTS[i]) begin
      refused_then_status(1'b1, wr_ptr_address(WIDE_PARTS[i]), 32'h40, 32'h4, $sformatf("a write of WR_PTR_%0d", WIDE_PARTS[i]));
      status_write_then_read(32'h4, 32'h0);
      refused_count++;
    end
    for (int p = 2; p <= 5; p += 3) begin
      refused_then_status(1'b1, ring_base_address(p), 32'h4000_0000, 32'h4, $sformatf("a write of RING_BASE_%0d while enabled", p));
      status_write_then_read(32'h4, 32'h0);
      refused_then_status(1'b1, ring_size_address(p), 32'h0000_8000, 32'h4, $sformatf("a write of RING_SIZE_%0d while enabled", p));
      status_write_then_read(32'h4, 32'h0);
      refused_count += 2;
    end
    refused_then_status(1'b1, ctrl_address(2), 32'h0000_0401, 32'h4, "a CTRL_2 write of a new width while enabled");
    status_write_then_read(32'h4, 32'h0);
    refused_then_status(1'b1, ctrl_address(5), 32'h0000_0200, 32'h4, "a CTRL_5 write of a new width that disables");
    status_write_then_read(32'h4, 32'h0);
    apb_expect(ctrl_address(5), 32'h0000_0700, "CTRL_5 after a refused width that disables");
    refused_count += 2;

    // accepted accesses of the same registers leave it clear
    accepted = 0;
    access_then_status(1'b0, 12'h000, $urandom(), 1'b0, 32'h0, "a read of ID");
    access_then_status(1'b0, wr_ptr_address(7), $urandom(), 1'b0, 32'h0, "a read of WR_PTR_7");
    access_then_status(1'b0, ctrl_address(2), 32'h0000_0901, 1'b0, 32'h0, "a read of CTRL_2 with another width on PWDATA");
    access_then_status(1'b0, ring_base_address(2), $urandom(), 1'b0, 32'h0, "a read of RING_BASE_2 while enabled");
    access_then_status(1'b0, ring_size_address(2), $urandom(), 1'b0, 32'h0, "a read of RING_SIZE_2 while enabled");
    access_then_status(1'b1, rd_ptr_address(2), 32'h0000_0040, 1'b0, 32'h0, "a write of RD_PTR_2 while enabled");
    access_then_status(1'b1, ctrl_address(2), 32'h0000_0301, 1'b0, 32'h0, "a CTRL_2 write of its own width while enabled");
    access_then_status(1'b1, ctrl_address(2), 32'h0000_0300, 1'b0, 32'h0, "a CTRL_2 write that disables with its width");
    access_then_status(1'b1, ring_base_address(5), 32'h4000_0000, 1'b0, 32'h0, "a write of RING_BASE_5 while disabled");
    access_then_status(1'b1, ring_size_address(5), 32'h0000_8000, 1'b0, 32'h0, "a write of RING_SIZE_5 while disabled");
    access_then_status(1'b1, ctrl_address(5), 32'h0000_0201, 1'b0, 32'h0, "a CTRL_5 write that enables with a new width");
    accepted += 11;
    $display("CHECK refused accesses: %0d of every kind set STATUS bit 2, read in the next cycle, and %0d accepted ones of the same registers leave it clear",
             refused_count, accepted);

    // bits 0 and 1 beside bit 2: an error response, a core reset, then the
    // write-one-to-clear of each bit alone
    refused_then_status(1'b0, 12'h008, 32'h0, 32'h4, "a read of unlisted 008");
    apb_write(ctrl_address(2), 32'h0000_0300);
    apb_write(ctrl_address(5), 32'h0000_0200);
    slverr_countdown = 0;
    configure_ring(0, RING_REGION, 64'h10000, 1);
    wait_for_crossing();
    to_send[0].push_back(make_picture(1, 1, CONTENT_GRADIENT));
    reader_on = 1;
    wait_for_pictures(20000);
    pause_reader();
    tries = 0;
    do begin
      apb_read(12'h004, value);
      tries++;
    end while (value[1] !== 1'b1 && tries < 50);
    if (responses_not_okay == 0) fail("no response was given as SLVERR");
    if (value !== 32'h6) fail($sformatf("STATUS reads %08h after a SLVERR response with bit 2 set, expected 00000006", value));
    apb_write(ctrl_address(0), 32'h0000_0100);
    wait_for_crossing();
    core_reset_pulse();
    wait_for_crossing();
    wait_for_crossing();
    apb_expect(12'h004, 32'h7, "STATUS after a core reset with bits 1 and 2 set");
    status_write_then_read(32'h0, 32'h7);
    status_write_then_read(32'hFFFF_FFF8, 32'h7);
    requests.delete();
    requests.push_back(make_request(1'b1, rd_ptr_address(3), 32'hFFFF_FFFF));
    requests.push_back(make_request(1'b1, ctrl_address(4), 32'h0000_0104));
    requests.push_back(make_request(1'b1, ring_base_address(4), 32'hFFFF_FFFF));
    requests.push_back(make_request(1'b0, 12'h004, 32'hFFFF_FFFF));
    apb_chain(requests, responses);
    if (responses[3].read_data !== 32'h7)
      fail($sformatf("STATUS reads %08h after writes with bit 2 set to other registers, expected 00000007", responses[3].read_data));
    status_write_then_read(32'h4, 32'h3);
    refused_then_status(1'b1, 12'h000, 32'h0, 32'h7, "a write of ID with bits 0 and 1 set");
    status_write_then_read(32'h3, 32'h4);
    status_write_then_read(32'h1, 32'h4);
    status_write_then_read(32'h2, 32'h4);
    status_write_then_read(32'h4, 32'h0);
    $display("CHECK STATUS write: 1 in bit 2 clears it alone and 0 leaves it, bits 0 and 1 set and cleared apart from bit 2");

    // a long run of accepted accesses
    refused_before = refused_ends;
    accepted = 0;
    for (int i = 0; i < 7; i++) hits[i] = '{0, 0};
    while (accepted < 1200) begin
      accepted_chain($urandom_range(1, 8), requests);
      foreach (requests[i]) begin
        int kind;
        kind = requests[i].address == 12'h000 ? 0 : requests[i].address == 12'h004 ? 1 : 2 + int'(requests[i].address[4:2]);
        hits[kind][requests[i].write]++;
      end
      apb_chain(requests, responses);
      accepted += requests.size();
      repeat ($urandom_range(0, 2)) @(posedge apb_clk);
    end
    if (refused_ends != refused_before)
      fail($sformatf("%0d of %0d accesses meant to be accepted gave PSLVERR", refused_ends - refused_before, accepted));
    for (int i = 0; i < 7; i++)
      if (hits[i][0] == 0 || (hits[i][1] == 0 && i != 0 && i != 6))
        fail($sformatf("%s never read or written in the accepted run", kind_names[i]));
    apb_expect(12'h004, 32'h0, "STATUS after a run of accepted accesses");
    $display("CHECK accepted accesses: %0d to every register, none refused and bit 2 never set", accepted);

    // core reset in APB traffic keeps bit 2, and accesses at its release
    refused_then_status(1'b1, wr_ptr_address(1), 32'h0, 32'h4, "a write of WR_PTR_1");
    start_traffic();
    repeat ($urandom_range(10, 30)) @(posedge apb_clk);
    core_reset_pulse();
    repeat ($urandom_range(5, 20)) @(posedge apb_clk);
    stop_traffic();
    wait_for_crossing();
    apb_expect(12'h004, 32'h5, "STATUS after a core reset in APB traffic");
    status_write_then_read(32'h1, 32'h4);
    core_reset_pulse();
    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h5, "a read of ID at the core reset's release", 1'b1);
    status_write_then_read(32'h5, 32'h0);
    core_reset_pulse();
    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h1, "a read of ID at the core reset's release", 1'b1);
    status_write_then_read(32'h1, 32'h0);
    core_reset_pulse();
    access_then_status(1'b0, 12'h00C, 32'h0, 1'b1, 32'h5, "a read of unlisted 00C at the core reset's release", 1'b1);
    status_write_then_read(32'h1, 32'h4);
    wait_for_crossing();

    // TAP reset keeps it, and accesses at its release
    tap_reset_pulse();
    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h4, "a read of ID at the TAP reset's release", 1'b1);
    status_write_then_read(32'h4, 32'h0);
    tap_reset_pulse();
    access_then_status(1'b1, 12'h000, 32'h0, 1'b1, 32'h4, "a write of ID at the TAP reset's release", 1'b1);

    // APB reset in APB traffic clears it
    for (int round = 0; round < 3; round++) begin
      refused_then_status(1'b1, wr_ptr_address(round), 32'h0, 32'h4, $sformatf("a write of WR_PTR_%0d", round));
      start_traffic();
      repeat ($urandom_range(10, 30)) @(posedge apb_clk);
      @(posedge apb_psel);
      #($urandom_range(0, 9999) / 1000.0) apb_rst_n = 1'b0;
      repeat ($urandom_range(2, 5)) @(posedge apb_clk);
      #($urandom_range(0, 4999) / 1000.0) apb_rst_n = 1'b1;
      repeat ($urandom_range(10, 30)) @(posedge apb_clk);
      stop_traffic();
      apb_expect(12'h004, 32'h0, $sformatf("STATUS after APB reset %0d in APB traffic", round + 1));
    end
    if (traffic_held == 0) fail("no access of the APB traffic was held across an APB reset");
    $display("CHECK resets: core and TAP resets keep bit 2 and the APB reset clears it, accesses at each release, %0d accesses in traffic around them, %0d held across an APB reset",
             traffic_accesses, traffic_held);

    // accesses held across the APB reset's release, and begun at it
    refused_then_status(1'b1, 12'h000, 32'h0, 32'h4, "a write of ID");
    held = 0;
    for (int i = 0; i < 3; i++) begin
      real release_ns;
      release_ns = i == 0 ? 0.2 : i == 1 ? 2.5 : 4.8;
      access_across_apb_reset(make_request(1'b0, 12'h000, 32'h0), 1'b0, release_ns, 1'b0, ID_VALUE, 32'h0,
                              "a read of ID held across the APB reset");
      access_across_apb_reset(make_request(1'b0, 12'h010, 32'h0), 1'b0, release_ns, 1'b1, 32'h0, 32'h4,
                              "a read of unlisted 010 held across the APB reset");
      held += 2;
    end
    access_across_apb_reset(make_request(1'b1, wr_ptr_address(6), 32'h40), 1'b1, 1.7, 1'b1, 32'h0, 32'h4,
                            "a write of WR_PTR_6 begun in the APB reset");
    access_across_apb_reset(make_request(1'b0, ctrl_address(3), 32'h0), 1'b1, 3.3, 1'b0, 32'h0, 32'h0,
                            "a read of CTRL_3 begun in the APB reset");
    held += 2;
    @(posedge apb_clk);
    #1.0 apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #1.2 apb_rst_n = 1'b1;
    access_then_status(1'b0, 12'hFFC, 32'h0, 1'b1, 32'h4, "a read of unlisted FFC at the APB reset's release", 1'b1);
    @(posedge apb_clk);
    #3.9 apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #0.6 apb_rst_n = 1'b1;
    access_then_status(1'b0, 12'h000, 32'h0, 1'b0, 32'h0, "a read of ID at the APB reset's release", 1'b1);
    if (error_without_ready == 0) fail("no access phase had PSLVERR high with PREADY low");
    $display("CHECK held access: %0d accesses held across the APB reset's release and 2 begun at it, %0d edges with PSLVERR high and PREADY low, bit 2 set only at an access's end",
             held, error_without_ready);
    $display("CHECK STATUS bit 2: %0d STATUS reads compared with the model, %0d refused accesses", status_reads_checked, refused_ends);
  endtask

  task automatic start_partition(int p);
    fork
      tile_source(p);
      search_requester(p);
    join_none
  endtask

  // Runs of the ring rules, of the reset and TAP rules and of the ring
  // restarts, each group in a file of its own. Each sets known when it has a
  // run of the given name.
  `include "refs_tb_rings.svh"
  `include "refs_tb_resets.svh"
  `include "refs_tb_restart.svh"

  //--------------------------------------------------------------------------

  function automatic realtime run_watchdog_ns(string name);
    case (name)
      "shapes": return 500000.0;
      "backpressure": return 300000.0;
      default: return 120000.0;
    endcase
  endfunction

  task automatic run_named(string name);
    bit known;
    case (name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "tap_bist": begin
        ready_rule_on = 0;
        run_tap_bist();
      end
      "bist_fault": begin
        ready_rule_on = 0;
        run_bist_fault();
      end
      "backpressure": run_backpressure();
      "shapes": run_shapes();
      "registers": run_registers();
      "bank_hammer": run_bank_hammer();
      "refused_access": run_refused_access();
      default: begin
        run_ring_test(name, known);
        if (!known) run_reset_test(name, known);
        if (!known) run_restart_test(name, known);
        if (!known) fail($sformatf("no run named %s", name));
      end
    endcase
  endtask

  // Between two runs of a list, the bench goes back to its state at time 0
  // and the design gets the three resets of power_up. The reader is paused
  // first, because an access held by the APB reset would count as a wait state.
  task automatic restart_bench();
    pause_reader();
    @(posedge core_clk);
    #(0.3 * core_period_ns);
    checks_on = 0;
    tap_checks_on = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    reset_epoch++;
    tck_stopped = 1'b0;
    cycle = 0;
    clear_input_state();
    clear_search_state();
    clear_axi_state();
    clear_apb_counts();
    clear_reader_state();
    clear_ring_run_state();
    clear_restart_run_state();
    power_up();
  endtask

  // +test= takes one run or a list (+test=registers,ring_restart) that runs
  // in order in one simulation and stops at the end of the first failing run
  initial begin
    int seed;
    string list;
    string names[$];
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    begin
      int first;
      first = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == ",") begin
          names.push_back(list.substr(first, i - 1));
          first = i + 1;
        end
    end
    test_name = names[0];
    watchdog_ns = run_watchdog_ns(test_name);
    power_up();
    for (int p = 0; p < PARTS; p++) start_partition(p);
    fork
      ring_reader();
    join_none

    foreach (names[i]) begin
      if (i > 0) begin
        test_name = names[i];
        watchdog_ns = run_watchdog_ns(test_name);
        run_start_ns = $realtime;
        restart_bench();
      end
      if (names.size() > 1) $display("RUN %0d of %0d: %s", i + 1, names.size(), test_name);
      run_named(test_name);
      for (int p = 0; p < PARTS; p++) search_percent[p] = 0;
      repeat (8) @(posedge core_clk);
      for (int p = 0; p < PARTS; p++)
        if (search_expect[p].size() != 0) fail($sformatf("srch%0d: %0d responses missing at the end", p, search_expect[p].size()));
      report_stream();
      if (errors != 0) finish_run();
      if (names.size() > 1) $display("RUN PASS: %s", test_name);
    end
    finish_run();
  end

endmodule

// The merge collects each partition's link words into its own 512-bit beat
// register and writes every full beat, or a beat closed by a cs_last word, as
// a single-beat AXI4 write into that partition's ring. A registered
// round-robin grant picks among the enabled partitions with a beat and room,
// and the next stage moves the granted beat through an AND-OR mux into a
// two-entry output stage, whose first entry is the AXI output registers. The
// ring offsets of every partition are kept here.
module refs_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic [7:0]           link_valid,
  output logic [7:0]           link_ready,
  input  logic [7:0][63:0]     link_data,
  input  logic [7:0]           link_last,

  input  logic [7:0]           cfg_enable,
  input  logic [7:0][19:0]     cfg_base,
  input  logic [7:0][19:0]     cfg_size,
  input  logic [7:0][25:0]     cfg_rd_ptr,
  input  logic [7:0][26:0]     cfg_rd_limit,
  input  logic [7:0]           cfg_pending,
  input  logic [7:0]           cfg_update,
  input  logic [7:0]           cfg_restart,
  output logic [7:0]           cfg_hold,

  output logic [7:0][25:0]     wr_offset,
  output logic [7:0]           wr_change,
  output logic [7:0]           resp_error,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [31:0]          axi_awaddr,
  output logic [2:0]           axi_awid,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [511:0]         axi_wdata,
  output logic [63:0]          axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [2:0]           axi_bid,
  input  logic [1:0]           axi_bresp
);

  localparam int PARTS = 8;

  logic [PARTS-1:0]           load_part;
  logic [PARTS-1:0]           accept;
  logic [PARTS-1:0]           offered;
  logic [PARTS-1:0]           room;
  logic [PARTS-1:0][3:0]      count;
  logic [PARTS-1:0]           closed;
  logic [PARTS-1:0]           ready;
  logic [PARTS-1:0][7:0][63:0] beat;

  // beat fill
  assign accept = link_valid & ready;
  assign link_ready = ready;

  for (genvar p = 0; p < PARTS; p++) begin : g_fill
    logic [3:0]  count_next;
    logic        closed_next;
    logic        fill;
    logic        refill;
    logic        spare_valid;
    logic        spare_valid_next;
    logic        spare_clk;
    logic [64:0] spare;
    logic [64:0] first_word;

    // While a beat waits for the port, one more word is kept in the spare
    // register. It moves to word 0 when the beat leaves, so a partition loses
    // only one cycle a beat and reaches 8 words in 9 cycles.
    assign offered[p] = count[p][3] | closed[p];
    assign fill = accept[p] & ~offered[p];
    assign refill = load_part[p] & (spare_valid | accept[p]);
    assign first_word = spare_valid ? spare : {link_last[p], link_data[p]};

    always_comb begin
      if (load_part[p]) begin
        count_next = {3'd0, spare_valid | accept[p]};
        closed_next = refill & first_word[64];
        spare_valid_next = 1'b0;
      end else begin
        count_next = count[p] + {3'd0, fill};
        closed_next = closed[p] | (fill & link_last[p]);
        spare_valid_next = spare_valid | (accept[p] & offered[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= '0;
        closed[p] <= 1'b0;
        spare_valid <= 1'b0;
        ready[p] <= 1'b0;
      end else begin
        count[p] <= count_next;
        closed[p] <= closed_next;
        spare_valid <= spare_valid_next;
        ready[p] <= ~((count_next[3] | closed_next) & spare_valid_next);
      end
    end

    refs_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (accept[p] & offered[p] & ~load_part[p]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare <= {link_last[p], link_data[p]};
    end

    for (genvar w = 0; w < 8; w++) begin : g_word
      logic        word_clk;
      logic        word_load;
      logic [63:0] word;

      if (w == 0) begin : g_first
        assign word_load = (fill & (count[p][2:0] == 3'd0)) | refill;
      end else begin : g_next
        assign word_load = fill & (count[p][2:0] == 3'(w));
      end

      refs_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= (w == 0) ? first_word[63:0] : link_data[p];
      end

      assign beat[p][w] = word;
    end
  end

  // round-robin grant
  logic [PARTS-1:0] eligible;
  logic [PARTS-1:0] pick;
  logic [2:0]       pick_index;
  logic             grant_valid;
  logic [PARTS-1:0] grant;
  logic [2:0]       grant_index;
  logic [2:0]       last_index;
  logic [PARTS-1:0] held;
  logic [PARTS-1:0] loaded;
  logic             load;
  logic             skid_valid;
  logic [PARTS-1:0] restart;
  logic [PARTS-1:0] restart_last;
  logic [PARTS-1:0] changing;
  logic             wait_turn;
  logic             take_pick;

  // The grant drives the 512-bit mux, so we keep a lightly loaded copy of it
  // for the arbiter, the loads and the configuration hold.
  assign cfg_hold = held;
  assign eligible = offered & cfg_enable & ~restart & ~restart_last & room & ~loaded & ~held;

  // Partitions after the last grant come first, then the rest from 0 up.
  logic [PARTS-1:0] after_last;
  logic [PARTS-1:0] upper;
  logic [PARTS-1:0] chosen;

  assign after_last = ~((PARTS'(2) << last_index) - PARTS'(1));
  assign upper = eligible & after_last;
  assign chosen = (|upper) ? upper : eligible;
  assign pick = chosen & (~chosen + PARTS'(1));

  // A partition whose values are on the bus or were applied in the cycle
  // before keeps its turn: nothing is granted until its values have settled,
  // so that the merge never grants it in the cycle its values change and the
  // round-robin never passes over it.
  assign changing = cfg_pending | cfg_update;
  assign wait_turn = |(pick & changing);
  assign take_pick = (|pick) & ~wait_turn;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < PARTS; i++) begin
      if (pick[i]) begin
        pick_index = 3'(i);
      end
    end
  end

  // The grant moves on whenever the skid entry is empty, so the AXI readies
  // never reach the beat registers or the grant.
  assign load = grant_valid & ~skid_valid;
  assign load_part = held & {PARTS{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= load_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant <= '0;
      held <= '0;
      grant_index <= '0;
      last_index <= 3'd7;
    end else if (!grant_valid || load) begin
      grant_valid <= take_pick;
      grant <= take_pick ? pick : '0;
      held <= take_pick ? pick : '0;
      if (take_pick) begin
        grant_index <= pick_index;
        last_index <= pick_index;
      end
    end
  end

  // ring offsets, in units of 64 bytes
  // The issued offset advances when a beat is loaded into the output stage,
  // a little before its address handshake. A loaded beat always completes, so
  // the room rule only counts it as used a few cycles early.
  logic [PARTS-1:0][25:0] issued;
  logic [PARTS-1:0][25:0] committed;
  logic [PARTS-1:0][25:0] loads;
  logic [PARTS-1:0][25:0] responses;
  logic [PARTS-1:0][25:0] next_address;
  logic [PARTS-1:0]       response_part;
  logic [1:0]             response_code;
  logic                   bready;

  for (genvar p = 0; p < PARTS; p++) begin : g_ring
    logic [25:0] size_units;
    logic [25:0] issued_next;
    logic [25:0] committed_next;
    logic [26:0] issued_ahead;
    logic        response;
    logic        drained;

    assign size_units = {cfg_size[p], 6'd0};
    assign issued_next = (issued[p] + 26'd1 >= size_units) ? 26'd0 : issued[p] + 26'd1;
    assign committed_next = (committed[p] + 26'd1 >= size_units) ? 26'd0 : committed[p] + 26'd1;
    assign response = response_part[p];

    // Beats and responses are counted apart, which needs only incrementers.
    // Both wrap at 2^26, and the room rule keeps fewer beats than that
    // outstanding, so equal counts mean that every beat has been answered.
    // A disabled or restarting partition returns its offsets to 0 once its
    // granted beat has been loaded and every loaded beat answered. Until
    // then, and in the cycle after, while room and the next address follow
    // the new offsets, it is kept out of the grant even if enabled again.
    assign drained = (~cfg_enable[p] | restart[p]) & ~held[p] & (loads[p] == responses[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart[p] <= 1'b0;
        restart_last[p] <= 1'b0;
      end else begin
        restart[p] <= cfg_restart[p] | (restart[p] & ~drained);
        restart_last[p] <= restart[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued[p] <= '0;
        committed[p] <= '0;
        loads[p] <= '0;
        responses[p] <= '0;
      end else if (drained) begin
        issued[p] <= '0;
        committed[p] <= '0;
      end else begin
        if (load_part[p]) begin
          issued[p] <= issued_next;
        end
        if (response) begin
          committed[p] <= committed_next;
        end
        if (load_part[p]) begin
          loads[p] <= loads[p] + 26'd1;
        end
        if (response) begin
          responses[p] <= responses[p] + 26'd1;
        end
      end
    end

    // A restarting partition reports offset 0 from the cycle its restart is
    // known, so that the old ring's answers never reach WR_PTR_N.
    assign wr_offset[p] = restart[p] ? '0 : committed[p];
    assign wr_change[p] = response | (restart[p] & ~restart_last[p])
                        | (drained & ((issued[p] != '0) | (committed[p] != '0)));
    assign resp_error[p] = response & (response_code != 2'b00);

    // Room and the next address are registered a cycle behind the offsets.
    // A partition is kept out of the grant in the cycle after its own load
    // and after a configuration update, so the stale value is never used.
    assign issued_ahead = {1'b0, issued[p]} + 27'd2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room[p] <= 1'b0;
        next_address[p] <= '0;
      end else begin
        if (cfg_size[p] == '0) begin
          room[p] <= 1'b0;
        end else if (issued[p] >= cfg_rd_ptr[p]) begin
          room[p] <= (issued_ahead <= cfg_rd_limit[p]);
        end else begin
          room[p] <= (issued_ahead <= {1'b0, cfg_rd_ptr[p]});
        end
        next_address[p] <= {cfg_base[p] + issued[p][25:6], issued[p][5:0]};
      end
    end
  end

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready <= 1'b0;
      response_part <= '0;
      response_code <= '0;
    end else begin
      bready <= 1'b1;
      response_part <= (axi_bvalid & axi_bready) ? PARTS'(1) << axi_bid : '0;
      response_code <= axi_bresp;
    end
  end

  assign axi_bready = bready & port_rst_n;

  // AXI output stage
  // A beat loaded while the port registers still wait for a handshake goes
  // into the skid entry and moves to the port once both handshakes are done.
  // The readies therefore drive only this stage's gates and valids.
  logic [511:0] beat_mux;
  logic [63:0]  strobe_mux;
  logic [3:0]   granted_count;
  logic [25:0]  load_address;
  logic         awvalid;
  logic         wvalid;
  logic         port_free;
  logic         port_load;
  logic         skid_side_clk;
  logic         port_side_clk;
  logic [25:0]  skid_address;
  logic [2:0]   skid_id;
  logic [63:0]  skid_strobe;

  always_comb begin
    beat_mux = '0;
    for (int p = 0; p < PARTS; p++) begin
      beat_mux = beat_mux | ({512{grant[p]}} & beat[p]);
    end
  end

  assign granted_count = count[grant_index];
  assign load_address = next_address[grant_index];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      strobe_mux[8*w +: 8] = {8{granted_count > 4'(w)}};
    end
  end

  assign port_free = (~awvalid | axi_awready) & (~wvalid | axi_wready);
  assign port_load = port_free & (skid_valid | load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~port_free & (skid_valid | load);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awid <= '0;
    end else if (port_load) begin
      awvalid <= 1'b1;
      wvalid <= 1'b1;
      axi_awaddr <= skid_valid ? {skid_address, 6'd0} : {load_address, 6'd0};
      axi_awid <= skid_valid ? skid_id : grant_index;
    end else begin
      if (axi_awready) begin
        awvalid <= 1'b0;
      end
      if (axi_wready) begin
        wvalid <= 1'b0;
      end
    end
  end

  // address and strobes
  refs_clock_gate u_skid_side_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (skid_side_clk)
  );

  always_ff @(posedge skid_side_clk) begin
    skid_address <= load_address;
    skid_id <= grant_index;
    skid_strobe <= strobe_mux;
  end

  refs_clock_gate u_port_side_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_side_clk)
  );

  always_ff @(posedge port_side_clk) begin
    axi_wstrb <= skid_valid ? skid_strobe : strobe_mux;
  end

  // data, a skid gate a word
  // The port registers take port_load as a select in front of each flop
  // rather than through a clock gate. A gate sits early in the tree and needs
  // its enable a gate setup before its own clock, and from the readies that
  // left too little time.
  for (genvar w = 0; w < 8; w++) begin : g_out_word
    logic        skid_clk;
    logic [63:0] skid_word;

    refs_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_word <= beat_mux[64*w +: 64];
    end

    always_ff @(posedge clk) begin
      if (port_load) begin
        axi_wdata[64*w +: 64] <= skid_valid ? skid_word : beat_mux[64*w +: 64];
      end
    end
  end

  // The valids are cut by the synchronized reset like the readies, so that
  // they fall as soon as the reset is asserted.
  assign axi_awvalid = awvalid & port_rst_n;
  assign axi_wvalid = wvalid & port_rst_n;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;

endmodule

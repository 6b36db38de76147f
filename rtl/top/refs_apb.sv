// The APB registers answer with no wait state, with read data and PSLVERR
// registered in the setup phase. Each partition's configuration crosses to
// the core clock through its own handshake at the west end, and a core-clock
// bus then carries one partition's values a cycle, with its index, along the
// band to the merge. The width goes on to the relays as soon as it arrives.
// The other values are applied only while the merge holds no grant for that
// partition, and one value can be parked until the grant ends. A disable
// travels as a restart flag that later values for the partition keep, so
// that the merge returns the offsets to 0 before a later enable takes effect.
// The committed offsets come back over a second bus, a partition a cycle, and
// cross through handshakes of their own. Each restart sent gets a new epoch,
// and WR_PTR_N shows an offset only once it comes back with the latest epoch.
// After a core reset the pointers are cleared and every configuration is sent
// again.
//
// Each domain sees the other's reset only through a two-flop synchronizer of
// the other's synchronized reset, so that every effect of a reset's
// asynchronous assertion happens at one edge.
module refs_apb (
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 port_rst_n,
  input  logic                 core_active,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_active,
  input  logic [7:0]           cfg_hold,
  output logic [7:0]           cfg_enable,
  output logic [7:0]           cfg_restart,
  output logic [7:0][19:0]     cfg_base,
  output logic [7:0][19:0]     cfg_size,
  output logic [7:0][25:0]     cfg_rd_ptr,
  output logic [7:0][26:0]     cfg_rd_limit,
  output logic [7:0]           cfg_pending,
  output logic [7:0]           cfg_update,
  output logic                 width_valid,
  output logic [2:0]           width_index,
  output logic [7:0]           width_tiles,
  output logic                 width_clear,
  input  logic [7:0][25:0]     wr_offset,
  input  logic [7:0]           wr_change,
  input  logic [7:0]           resp_error,

  input  logic                 scan_en
);

  localparam int PARTS = 8;
  localparam int CFG_BITS = 79;
  localparam int MESSAGE_BITS = CFG_BITS + 3;
  localparam int BACK_BITS = 35;
  localparam int REPORT_BITS = 31;
  localparam logic [31:0] ID_VALUE = 32'h5245_4653;

  // registers
  logic [PARTS-1:0]       enable;
  logic [PARTS-1:0][7:0]  width;
  logic [PARTS-1:0][19:0] base;
  logic [PARTS-1:0][19:0] size;
  logic [PARTS-1:0][25:0] rd_ptr;
  logic [PARTS-1:0][REPORT_BITS-1:0] wr_copy;
  logic [PARTS-1:0][25:0] wr_shown;
  logic [PARTS-1:0]       wr_update;
  logic [PARTS-1:0]       wr_error;
  logic [2:0]             status;

  // address decode
  logic       id_hit;
  logic       status_hit;
  logic       part_hit;
  logic [2:0] part;
  logic [4:0] field;
  logic       read_only;
  logic       locked;
  logic       error;
  logic [31:0] read_value;

  assign part = apb_paddr[7:5];
  assign field = apb_paddr[4:0];
  assign id_hit = apb_paddr == 12'h000;
  assign status_hit = apb_paddr == 12'h004;
  assign part_hit = (apb_paddr[11:8] == 4'h1)
                  & ((field == 5'h00) | (field == 5'h04) | (field == 5'h08)
                     | (field == 5'h0C) | (field == 5'h10));

  assign read_only = id_hit | (part_hit & (field == 5'h10));
  assign locked = part_hit & enable[part]
                & ((field == 5'h04) | (field == 5'h08)
                   | ((field == 5'h00) & (apb_pwdata[15:8] != width[part])));
  assign error = ~(id_hit | status_hit | part_hit) | (apb_pwrite & (read_only | locked));

  always_comb begin
    read_value = '0;
    if (id_hit) begin
      read_value = ID_VALUE;
    end else if (status_hit) begin
      read_value = {29'd0, status};
    end else if (part_hit) begin
      case (field)
        5'h00: read_value = {16'd0, width[part], 7'd0, enable[part]};
        5'h04: read_value = {base[part], 12'd0};
        5'h08: read_value = {size[part], 12'd0};
        5'h0C: read_value = {rd_ptr[part], 6'd0};
        default: read_value = {wr_shown[part], 6'd0};
      endcase
    end
  end

  // The other domain's reset, as a level clocked in this domain
  logic core_seen;
  logic apb_live;

  refs_sync u_core_active_sync (
    .clk (apb_clk),
    .d   (core_active),
    .q   (core_seen)
  );

  refs_sync u_apb_active_sync (
    .clk (core_clk),
    .d   (apb_active),
    .q   (apb_live)
  );

  // access
  logic ready;
  logic write;
  logic refused;
  logic core_active_last;
  logic core_event;

  assign apb_pready = ready & port_rst_n;
  assign write = apb_psel & apb_penable & apb_pready & apb_pwrite;
  assign refused = apb_psel & apb_penable & apb_pready & apb_pslverr;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      apb_prdata <= apb_psel & ~apb_pwrite & ~error ? read_value : '0;
      apb_pslverr <= apb_psel & error;
    end
  end

  // A core reset is seen when the synchronized level falls. Its reset value
  // of 0 keeps a reset that overlaps the APB reset from being reported.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_active_last <= 1'b0;
    end else begin
      core_active_last <= core_seen;
    end
  end

  assign core_event = core_active_last & ~core_seen;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      if (core_event) begin
        status[0] <= 1'b1;
      end else if (write && status_hit && apb_pwdata[0]) begin
        status[0] <= 1'b0;
      end
      if (|(wr_update & wr_error)) begin
        status[1] <= 1'b1;
      end else if (write && status_hit && apb_pwdata[1]) begin
        status[1] <= 1'b0;
      end
      if (refused) begin
        status[2] <= 1'b1;
      end else if (write && status_hit && apb_pwdata[2]) begin
        status[2] <= 1'b0;
      end
    end
  end

  // A core side that was reset keeps asking for its configuration until it
  // has taken one for every partition. This covers a handshake that the reset
  // cut in the middle.
  logic [PARTS-1:0] stale;
  logic             stale_any;
  logic             stale_seen;
  logic [PARTS-1:0] cfg_landed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale <= '1;
      stale_any <= 1'b1;
    end else begin
      stale <= stale & ~cfg_landed;
      stale_any <= |stale;
    end
  end

  refs_sync u_stale_sync (
    .clk (apb_clk),
    .d   (stale_any),
    .q   (stale_seen)
  );

  // per partition registers and crossings
  // Each side sends and takes only while the other side is out of reset, as
  // seen through a synchronizer of the other side's synchronized reset. A
  // reset clears its side's request or acknowledge, and the other side's
  // acknowledge is settled again before it may take.
  logic [PARTS-1:0][CFG_BITS-1:0] cfg_hold_value;
  logic [PARTS-1:0]               cfg_request_seen;
  logic [PARTS-1:0]               cfg_acknowledge;
  logic [PARTS-1:0]               back_send;
  logic [PARTS-1:0]               back_idle;
  logic [BACK_BITS-1:0]           back_middle;
  logic                           back_middle_valid;
  logic [PARTS-1:0]               back_fresh;
  logic                           error_pending;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                select;
    logic                disable_write;
    logic                restart;
    logic                dirty;
    logic                cfg_request;
    logic                cfg_acknowledge_seen;
    logic                cfg_idle;
    logic                cfg_sent;
    logic                cfg_hold_clk;
    logic                back_here;
    logic [2:0]          epoch;
    logic [2:0]          epoch_heard;
    logic                epoch_full;

    assign select = write & part_hit & (part == 3'(p));
    assign disable_write = select & (field == 5'h00) & enable[p] & ~apb_pwdata[0];
    assign wr_error[p] = wr_copy[p][26];

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        enable[p] <= 1'b0;
        width[p] <= '0;
        base[p] <= '0;
        size[p] <= '0;
        rd_ptr[p] <= '0;
      end else begin
        // While enabled, a CTRL write still sets the enable bit and only the
        // width is locked, so that software can disable by writing 0.
        if (select && field == 5'h00) begin
          enable[p] <= apb_pwdata[0];
          if (!enable[p]) begin
            width[p] <= apb_pwdata[15:8];
          end
        end
        if (select && field == 5'h04 && !enable[p]) begin
          base[p] <= apb_pwdata[31:12];
        end
        if (select && field == 5'h08 && !enable[p]) begin
          size[p] <= apb_pwdata[31:12];
        end
        // A disable returns the read pointer to 0, as the merge returns the
        // offsets to 0 once the issued beats are answered.
        if (core_event || disable_write) begin
          rd_ptr[p] <= '0;
        end else if (select && field == 5'h0C) begin
          rd_ptr[p] <= apb_pwdata[31:6];
        end
      end
    end

    // configuration to the core side
    // The holding register changes only while request and acknowledge agree,
    // and the core side reads it only while they differ. An APB reset clears
    // the held enable with the request, so a value that the core side still
    // takes after the reset leaves the partition disabled. A disable since the
    // last send sets the held restart flag, so that a disable and a later
    // enable that leave in one value still restart the ring. An APB reset
    // sets the flag too, since it disables every partition.
    assign cfg_idle = cfg_request == cfg_acknowledge_seen;
    assign cfg_sent = dirty & core_seen & cfg_idle & ~(restart & epoch_full);

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        dirty <= 1'b1;
        cfg_request <= 1'b0;
      end else begin
        dirty <= (select & (field != 5'h10)) | stale_seen | core_event | (dirty & ~cfg_sent);
        if (cfg_sent) begin
          cfg_request <= ~cfg_request;
        end
      end
    end

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        restart <= 1'b1;
      end else begin
        restart <= disable_write | (restart & ~cfg_sent);
      end
    end

    // restart epochs
    // Every restart sent counts one epoch, and the core side returns the
    // epoch of the last value it has received with each offset. Offsets come
    // back in order, so the epochs still on their way lie between the last
    // one heard and the current one. A restart waits while that span would
    // wrap onto its new epoch, which at the functional clocks never happens.
    assign epoch_full = (epoch + 3'd1) == epoch_heard;

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        epoch <= '0;
        epoch_heard <= '0;
      end else begin
        if (cfg_sent && restart) begin
          epoch <= epoch + 3'd1;
        end
        if (core_event) begin
          epoch_heard <= epoch;
        end else if (wr_update[p] && wr_copy[p][30]) begin
          epoch_heard <= wr_copy[p][29:27];
        end
      end
    end

    // From a disable until an offset of the new epoch comes back, WR_PTR_N
    // reads 0.
    assign wr_shown[p] = (~restart & wr_copy[p][30] & (wr_copy[p][29:27] == epoch))
                       ? wr_copy[p][25:0] : '0;

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        cfg_hold_value[p][78:74] <= 5'b00010;
      end else if (cfg_sent) begin
        cfg_hold_value[p][78:74] <= {epoch + {2'd0, restart}, restart, enable[p]};
      end
    end

    refs_clock_gate u_cfg_hold_gate (
      .clk         (apb_clk),
      .enable      (cfg_sent),
      .test_enable (scan_en),
      .gated_clk   (cfg_hold_clk)
    );

    always_ff @(posedge cfg_hold_clk) begin
      cfg_hold_value[p][73:0] <= {width[p], base[p], size[p], rd_ptr[p]};
    end

    refs_sync u_cfg_acknowledge_sync (
      .clk (apb_clk),
      .d   (cfg_acknowledge[p]),
      .q   (cfg_acknowledge_seen)
    );

    refs_sync u_cfg_request_sync (
      .clk (core_clk),
      .d   (cfg_request),
      .q   (cfg_request_seen[p])
    );

    // committed offset back to the APB side
    // The offset bus passes every partition's slot in turn. The handshake
    // sends the offset of its slot once it has changed, or to report a
    // response error.
    assign back_here = back_middle_valid & (back_middle[33:31] == 3'(p));
    assign back_send[p] = back_here & apb_live & (back_fresh[p] | back_middle[34] | error_pending);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        back_fresh[p] <= 1'b0;
      end else begin
        back_fresh[p] <= (back_fresh[p] | (back_here & back_middle[34])) & ~(back_send[p] & back_idle[p]);
      end
    end

    refs_handshake #(
      .WIDTH (REPORT_BITS)
    ) u_wr_crossing (
      .src_clk     (core_clk),
      .src_rst_n   (core_rst_n),
      .src_send    (back_send[p]),
      .src_data    ({back_middle[30:27], error_pending | back_middle[26], back_middle[25:0]}),
      .src_idle    (back_idle[p]),
      .dst_clk     (apb_clk),
      .dst_rst_n   (apb_rst_n),
      .dst_enable  (core_seen),
      .dst_clear   (core_event),
      .dst_pending (),
      .dst_update  (wr_update[p]),
      .dst_data    (wr_copy[p]),
      .scan_en     (scan_en)
    );
  end

  // configuration bus to the merge, west end
  // The core side takes a partition's held value in its own slot of a turn
  // of eight cycles, straight into the bus register, and acknowledges it.
  logic [PARTS-1:0]        cfg_waiting;
  logic [2:0]              send_slot;
  logic                    send_now;
  logic                    send_clk;
  logic                    send_valid;
  logic [MESSAGE_BITS-1:0] send_message;

  assign cfg_waiting = cfg_request_seen ^ cfg_acknowledge;
  assign send_now = cfg_waiting[send_slot] & apb_live;
  assign cfg_landed = send_now ? PARTS'(1) << send_slot : '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_acknowledge <= '0;
      send_slot <= '0;
      send_valid <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_acknowledge ^ cfg_landed;
      send_slot <= send_slot + 3'd1;
      send_valid <= send_now;
    end
  end

  refs_clock_gate u_send_gate (
    .clk         (core_clk),
    .enable      (send_now),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_message <= {send_slot, cfg_hold_value[send_slot]};
  end

  // configuration bus, halfway along the band
  logic                    middle_valid;
  logic [MESSAGE_BITS-1:0] middle_message;
  logic                    middle_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= send_valid & apb_live;
    end
  end

  refs_clock_gate u_middle_gate (
    .clk         (core_clk),
    .enable      (send_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_message <= send_message;
  end

  // apply beside the merge
  // A value for the partition that the merge holds is parked until that beat
  // is loaded. The merge holds one partition at a time, so a parked value
  // goes in the first cycle its partition is free. A message that arrives
  // in that cycle is parked in its place, and a newer message for the parked
  // partition replaces it. A parked restart flag or clear enable then goes on
  // as the restart flag, so that no disable is lost in the replacement.
  logic                    message_valid;
  logic [2:0]              message_index;
  logic [MESSAGE_BITS-1:0] message;
  logic                    parked_valid;
  logic [MESSAGE_BITS-1:0] parked;
  logic [2:0]              parked_index;
  logic                    parked_clk;
  logic                    same_part;
  logic                    parked_go;
  logic                    message_go;
  logic                    message_park;
  logic                    apply;
  logic [MESSAGE_BITS-1:0] apply_value;
  logic [2:0]              apply_index;
  logic [26:0]             apply_limit;

  assign message_valid = middle_valid & apb_live;
  assign message_index = middle_message[81:79];
  assign parked_index = parked[81:79];
  assign same_part = message_valid & parked_valid & (message_index == parked_index);
  assign message = {middle_message[81:76], middle_message[75] | (same_part & (parked[75] | ~parked[74])),
                    middle_message[74:0]};
  assign parked_go = parked_valid & ~cfg_hold[parked_index] & ~same_part & apb_live;
  assign message_go = message_valid & ~cfg_hold[message_index] & ~parked_go;
  assign message_park = message_valid & ~message_go;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      parked_valid <= 1'b0;
    end else begin
      parked_valid <= (message_park | (parked_valid & ~parked_go & ~same_part)) & apb_live;
    end
  end

  refs_clock_gate u_parked_gate (
    .clk         (core_clk),
    .enable      (message_park),
    .test_enable (scan_en),
    .gated_clk   (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked <= message;
  end

  // A partition with a value here is kept out of the grant, so that the merge
  // never grants it in the cycle its values change.
  for (genvar p = 0; p < PARTS; p++) begin : g_pending
    assign cfg_pending[p] = (message_valid & (message_index == 3'(p)))
                          | (parked_valid & (parked_index == 3'(p)));
  end

  assign apply = parked_go | message_go;
  assign apply_value = parked_go ? parked : message;
  assign apply_index = apply_value[81:79];
  assign apply_limit = {1'b0, apply_value[25:0]} + {1'b0, apply_value[45:26], 6'd0};

  // core side values
  // An APB reset clears every enable here as soon as the partition is not
  // held, so no beat goes to a ring from before the reset while the disable
  // is still on its way. A partition still held when the APB reset ends is
  // disabled once its beat is loaded, unless a value for it has come in the
  // meantime. The other values have no reset, because the merge reads them
  // only for an enabled partition.
  //
  // A value with its restart flag or enable clear, and an APB reset, tell
  // the merge to restart the ring. The merge hears of a restart as soon as
  // its value arrives, parked or not, and reports offset 0 from then on.
  logic [PARTS-1:0][2:0] epoch_seen;
  logic [PARTS-1:0]      known;
  logic [PARTS-1:0]      arrived;

  for (genvar p = 0; p < PARTS; p++) begin : g_core
    logic arrive;
    logic take;
    logic lost;
    logic drop;
    logic value_clk;

    assign arrive = message_valid & (message_index == 3'(p));
    assign arrived[p] = arrive;
    assign take = apply & (apply_index == 3'(p));
    assign drop = (~apb_live | lost) & ~cfg_hold[p];
    assign cfg_restart[p] = drop | (take & (apply_value[75] | ~apply_value[74]))
                          | (arrive & (message[75] | ~message[74]));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        lost <= 1'b0;
      end else begin
        lost <= (~apb_live | lost) & cfg_hold[p] & ~arrive;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cfg_enable[p] <= 1'b0;
      end else if (take) begin
        cfg_enable[p] <= apply_value[74];
      end else if (drop) begin
        cfg_enable[p] <= 1'b0;
      end
    end

    // The epoch goes back with the offsets. An APB reset returns it to 0
    // with the APB side's own, and after a core reset the offsets go back
    // marked invalid until a value has arrived.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        epoch_seen[p] <= '0;
        known[p] <= 1'b0;
      end else if (!apb_live) begin
        epoch_seen[p] <= '0;
      end else if (arrive) begin
        epoch_seen[p] <= message[78:76];
        known[p] <= 1'b1;
      end
    end

    refs_clock_gate u_value_gate (
      .clk         (core_clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      cfg_base[p] <= apply_value[65:46];
      cfg_size[p] <= apply_value[45:26];
      cfg_rd_ptr[p] <= apply_value[25:0];
      cfg_rd_limit[p] <= apply_limit;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cfg_update[p] <= 1'b0;
      end else begin
        cfg_update[p] <= take;
      end
    end
  end

  // width broadcast to the relays
  // The width leaves as soon as its value arrives, held grant or not, since
  // it does not act on the merge. While the APB side is in reset the relays
  // clear their widths, and they keep them through a core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      width_valid <= 1'b0;
    end else begin
      width_valid <= message_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    width_index <= message_index;
    width_tiles <= middle_message[73:66];
    width_clear <= ~apb_live;
  end

  // committed offsets back to the west end, one partition a cycle
  // Every slot carries the partition's offset and epoch, whether it changed
  // since its last slot, and whether a response error came in the cycle
  // before. A value's arrival counts as a change, so its epoch goes back.
  logic [PARTS-1:0]     back_dirty;
  logic [2:0]           back_slot;
  logic                 back_valid;
  logic [BACK_BITS-1:0] back_message;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      back_dirty <= '1;
      back_slot <= '0;
      back_valid <= 1'b0;
    end else begin
      back_dirty <= wr_change | arrived | (back_dirty & ~(PARTS'(1) << back_slot));
      back_slot <= back_slot + 3'd1;
      back_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    back_message <= {back_dirty[back_slot], back_slot, known[back_slot], epoch_seen[back_slot],
                     |resp_error, wr_offset[back_slot]};
  end

  // offset bus, halfway along the band
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      back_middle_valid <= 1'b0;
    end else begin
      back_middle_valid <= back_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    back_middle <= back_message;
  end

  // A response error waits at the west end until some handshake takes it,
  // and is dropped with an APB reset, which clears STATUS.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= (error_pending | (back_middle_valid & back_middle[26])) & ~(|(back_send & back_idle)) & apb_live;
    end
  end

endmodule

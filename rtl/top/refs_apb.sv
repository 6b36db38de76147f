// The APB registers answer with no wait state, with read data and PSLVERR
// registered in the setup phase. Each partition's configuration crosses to the
// core clock as one value through its own handshake, which the core side takes
// only while the merge holds no grant for that partition, and the committed
// offset and response errors come back through a second one. After a core
// reset the pointers are cleared and every configuration is sent again.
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
  output logic [7:0][7:0]      cfg_width_tiles,
  output logic [7:0][19:0]     cfg_base,
  output logic [7:0][19:0]     cfg_size,
  output logic [7:0][25:0]     cfg_rd_ptr,
  output logic [7:0][26:0]     cfg_rd_limit,
  output logic [7:0]           cfg_pending,
  output logic [7:0]           cfg_update,
  input  logic [7:0][25:0]     wr_offset,
  input  logic [7:0]           wr_change,
  input  logic [7:0]           resp_error,

  input  logic                 scan_en
);

  localparam int PARTS = 8;
  localparam int CFG_BITS = 102;
  localparam logic [31:0] ID_VALUE = 32'h5245_4653;

  // registers
  logic [PARTS-1:0]       enable;
  logic [PARTS-1:0][7:0]  width;
  logic [PARTS-1:0][19:0] base;
  logic [PARTS-1:0][19:0] size;
  logic [PARTS-1:0][25:0] rd_ptr;
  logic [PARTS-1:0][26:0] wr_copy;
  logic [PARTS-1:0]       wr_update;
  logic [PARTS-1:0]       wr_error;
  logic [1:0]             status;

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
      read_value = {30'd0, status};
    end else if (part_hit) begin
      case (field)
        5'h00: read_value = {16'd0, width[part], 7'd0, enable[part]};
        5'h04: read_value = {base[part], 12'd0};
        5'h08: read_value = {size[part], 12'd0};
        5'h0C: read_value = {rd_ptr[part], 6'd0};
        default: read_value = {wr_copy[part][25:0], 6'd0};
      endcase
    end
  end

  // access
  logic ready;
  logic write;
  logic core_active_last;
  logic core_event;

  assign apb_pready = ready & port_rst_n;
  assign write = apb_psel & apb_penable & apb_pready & apb_pwrite;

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

  // A core reset is seen when the synchronized indication falls. Its reset
  // value of 0 keeps a reset that overlaps the APB reset from being reported.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_active_last <= 1'b0;
    end else begin
      core_active_last <= core_active;
    end
  end

  assign core_event = core_active_last & ~core_active;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      status <= '0;
    end else begin
      if (core_event) begin
        status[0] <= 1'b1;
      end else if (write && status_hit && apb_pwdata[0]) begin
        status[0] <= 1'b0;
      end
      if (|wr_error) begin
        status[1] <= 1'b1;
      end else if (write && status_hit && apb_pwdata[1]) begin
        status[1] <= 1'b0;
      end
    end
  end

  // A core side that was reset keeps asking for its configuration until it
  // has taken one. This covers a handshake that the reset cut in the middle.
  logic [PARTS-1:0] stale;
  logic             stale_any;
  logic             stale_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stale <= '1;
      stale_any <= 1'b1;
    end else begin
      stale <= stale & ~cfg_update;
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
  // reset clears its side's holding registers, and the other side's
  // acknowledge is settled again before it may take from them.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                select;
    logic                dirty;
    logic                cfg_idle;
    logic                cfg_sent;
    logic [CFG_BITS-1:0] cfg_source;
    logic [CFG_BITS-1:0] cfg_value;
    logic                back_dirty;
    logic                back_error;
    logic                back_idle;
    logic                back_sent;

    assign select = write & part_hit & (part == 3'(p));
    assign wr_error[p] = wr_update[p] & wr_copy[p][26];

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
        if (core_event) begin
          rd_ptr[p] <= '0;
        end else if (select && field == 5'h0C) begin
          rd_ptr[p] <= apb_pwdata[31:6];
        end
      end
    end

    // configuration to the core side
    assign cfg_sent = dirty & core_active & cfg_idle;
    assign cfg_source = {enable[p], width[p], base[p], size[p], rd_ptr[p],
                         {1'b0, rd_ptr[p]} + {1'b0, size[p], 6'd0}};

    always_ff @(posedge apb_clk) begin
      if (!apb_rst_n) begin
        dirty <= 1'b1;
      end else begin
        dirty <= (select & (field != 5'h10)) | stale_seen | core_event | (dirty & ~cfg_sent);
      end
    end

    refs_handshake #(
      .WIDTH (CFG_BITS)
    ) u_cfg_crossing (
      .src_clk     (apb_clk),
      .src_rst_n   (apb_rst_n),
      .src_send    (dirty & core_active),
      .src_data    (cfg_source),
      .src_idle    (cfg_idle),
      .dst_clk     (core_clk),
      .dst_rst_n   (core_rst_n),
      .dst_enable  (~cfg_hold[p] & apb_active),
      .dst_clear   (1'b0),
      .dst_pending (cfg_pending[p]),
      .dst_update  (cfg_update[p]),
      .dst_data    (cfg_value),
      .scan_en     (scan_en)
    );

    assign cfg_enable[p] = cfg_value[101];
    assign cfg_width_tiles[p] = cfg_value[100:93];
    assign cfg_base[p] = cfg_value[92:73];
    assign cfg_size[p] = cfg_value[72:53];
    assign cfg_rd_ptr[p] = cfg_value[52:27];
    assign cfg_rd_limit[p] = cfg_value[26:0];

    // committed offset and response errors back to the APB side
    assign back_sent = back_dirty & apb_active & back_idle;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        back_dirty <= 1'b1;
        back_error <= 1'b0;
      end else begin
        back_dirty <= wr_change[p] | resp_error[p] | (back_dirty & ~back_sent);
        back_error <= resp_error[p] | (back_error & ~back_sent);
      end
    end

    refs_handshake #(
      .WIDTH (27)
    ) u_wr_crossing (
      .src_clk     (core_clk),
      .src_rst_n   (core_rst_n),
      .src_send    (back_dirty & apb_active),
      .src_data    ({back_error, wr_offset[p]}),
      .src_idle    (back_idle),
      .dst_clk     (apb_clk),
      .dst_rst_n   (apb_rst_n),
      .dst_enable  (core_active),
      .dst_clear   (core_event),
      .dst_pending (),
      .dst_update  (wr_update[p]),
      .dst_data    (wr_copy[p]),
      .scan_en     (scan_en)
    );
  end

endmodule

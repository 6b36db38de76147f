// The relay sits in the band under its partition and registers everything
// that crosses the band. The coded stream passes a two-entry skid buffer with
// one cycle of latency, so that both readies come from registers while a word
// a cycle flows. The BIST bus reaches the partition two cycles after it
// enters, and the BIST results come back in two cycles. The width broadcast
// passes from relay to relay, and each keeps the value sent for its own
// partition. The width is kept through a core reset, so that a picture
// presented at the first accepting edge after it has its width, and is
// cleared while the APB side is in reset.
module refs_relay #(
  parameter int PART    = 0,
  parameter bit FORWARD = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        part_cs_valid,
  output logic        part_cs_ready,
  input  logic [63:0] part_cs_data,
  input  logic        part_cs_last,

  output logic        link_valid,
  input  logic        link_ready,
  output logic [63:0] link_data,
  output logic        link_last,

  input  logic        width_valid,
  input  logic [2:0]  width_index,
  input  logic [7:0]  width_tiles,
  input  logic        width_clear,
  output logic        next_width_valid,
  output logic [2:0]  next_width_index,
  output logic [7:0]  next_width_tiles,
  output logic        next_width_clear,
  output logic [7:0]  part_cfg_width_tiles,

  input  logic        bist_mode,
  input  logic [1:0]  bist_op,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        part_bist_mode,
  output logic [1:0]  part_bist_op,
  output logic [7:0]  part_bist_addr,
  output logic        part_bist_data,

  input  logic        part_bist_fail,
  input  logic [2:0]  part_bist_fail_sram,
  input  logic [7:0]  part_bist_fail_addr,
  output logic        bist_fail,
  output logic [2:0]  bist_fail_sram,
  output logic [7:0]  bist_fail_addr
);

  // skid buffer
  logic        main_valid;
  logic [64:0] main_word;
  logic        skid_valid;
  logic [64:0] skid_word;
  logic        in_ready;
  logic        accept;
  logic        pop;

  assign accept = part_cs_valid & in_ready;
  assign pop = main_valid & link_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (!main_valid || pop) begin
        main_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || pop) begin
      main_word <= skid_valid ? skid_word : {part_cs_last, part_cs_data};
    end
    if (accept && main_valid && !pop) begin
      skid_word <= {part_cs_last, part_cs_data};
    end
  end

  assign part_cs_ready = in_ready;
  assign link_valid = main_valid;
  assign link_data = main_word[63:0];
  assign link_last = main_word[64];

  // width of this partition
  always_ff @(posedge clk) begin
    if (width_clear) begin
      part_cfg_width_tiles <= '0;
    end else if (width_valid && width_index == 3'(PART)) begin
      part_cfg_width_tiles <= width_tiles;
    end
  end

  // width broadcast to the next relay
  if (FORWARD) begin : g_forward
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_width_valid <= 1'b0;
      end else begin
        next_width_valid <= width_valid;
      end
    end

    always_ff @(posedge clk) begin
      next_width_index <= width_index;
      next_width_tiles <= width_tiles;
      next_width_clear <= width_clear;
    end
  end else begin : g_end
    assign next_width_valid = 1'b0;
    assign next_width_index = '0;
    assign next_width_tiles = '0;
    assign next_width_clear = 1'b0;
  end

  // BIST command, two stages out
  logic [11:0] command_stage;
  logic [11:0] command_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_stage <= '0;
      command_out <= '0;
    end else begin
      command_stage <= {bist_mode, bist_op, bist_addr, bist_data};
      command_out <= command_stage;
    end
  end

  assign part_bist_mode = command_out[11];
  assign part_bist_op = command_out[10:9];
  assign part_bist_addr = command_out[8:1];
  assign part_bist_data = command_out[0];

  // BIST results, two stages back
  logic [11:0] result_stage;
  logic [11:0] result_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_stage <= '0;
      result_out <= '0;
    end else begin
      result_stage <= {part_bist_fail, part_bist_fail_sram, part_bist_fail_addr};
      result_out <= result_stage;
    end
  end

  assign bist_fail = result_out[11];
  assign bist_fail_sram = result_out[10:8];
  assign bist_fail_addr = result_out[7:0];

endmodule

// BIST collar in front of the eight partition SRAMs
module refs_pbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bist_mode,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail,
  output logic [2:0]   bist_fail_sram,
  output logic [7:0]   bist_fail_addr,

  input  logic         func_tile0_ce,
  input  logic         func_tile0_we,
  input  logic [5:0]   func_tile0_addr,
  input  logic [255:0] func_tile0_wdata,
  output logic         ram_tile0_ce,
  output logic         ram_tile0_we,
  output logic [5:0]   ram_tile0_addr,
  output logic [255:0] ram_tile0_wdata,
  input  logic [255:0] ram_tile0_rdata,

  input  logic         func_tile1_ce,
  input  logic         func_tile1_we,
  input  logic [5:0]   func_tile1_addr,
  input  logic [255:0] func_tile1_wdata,
  output logic         ram_tile1_ce,
  output logic         ram_tile1_we,
  output logic [5:0]   ram_tile1_addr,
  output logic [255:0] ram_tile1_wdata,
  input  logic [255:0] ram_tile1_rdata,

  input  logic         func_code0_ce,
  input  logic         func_code0_we,
  input  logic [7:0]   func_code0_addr,
  input  logic [63:0] func_code0_wdata,
  output logic         ram_code0_ce,
  output logic         ram_code0_we,
  output logic [7:0]   ram_code0_addr,
  output logic [63:0] ram_code0_wdata,
  input  logic [63:0] ram_code0_rdata,

  input  logic         func_code1_ce,
  input  logic         func_code1_we,
  input  logic [7:0]   func_code1_addr,
  input  logic [63:0] func_code1_wdata,
  output logic         ram_code1_ce,
  output logic         ram_code1_we,
  output logic [7:0]   ram_code1_addr,
  output logic [63:0] ram_code1_wdata,
  input  logic [63:0] ram_code1_rdata,

  input  logic         func_lineq_ce,
  input  logic         func_lineq_we,
  input  logic [7:0]   func_lineq_addr,
  input  logic [63:0] func_lineq_wdata,
  output logic         ram_lineq_ce,
  output logic         ram_lineq_we,
  output logic [7:0]   ram_lineq_addr,
  output logic [63:0] ram_lineq_wdata,
  input  logic [63:0] ram_lineq_rdata,

  input  logic         func_lines_ce,
  input  logic         func_lines_we,
  input  logic [7:0]   func_lines_addr,
  input  logic [31:0] func_lines_wdata,
  output logic         ram_lines_ce,
  output logic         ram_lines_we,
  output logic [7:0]   ram_lines_addr,
  output logic [31:0] ram_lines_wdata,
  input  logic [31:0] ram_lines_rdata,

  input  logic         func_bank0_ce,
  input  logic         func_bank0_we,
  input  logic [7:0]   func_bank0_addr,
  input  logic [127:0] func_bank0_wdata,
  output logic         ram_bank0_ce,
  output logic         ram_bank0_we,
  output logic [7:0]   ram_bank0_addr,
  output logic [127:0] ram_bank0_wdata,
  input  logic [127:0] ram_bank0_rdata,

  input  logic         func_bank1_ce,
  input  logic         func_bank1_we,
  input  logic [7:0]   func_bank1_addr,
  input  logic [127:0] func_bank1_wdata,
  output logic         ram_bank1_ce,
  output logic         ram_bank1_we,
  output logic [7:0]   ram_bank1_addr,
  output logic [127:0] ram_bank1_wdata,
  input  logic [127:0] ram_bank1_rdata
);

  // command registers
  logic       mode;
  logic [1:0] op;
  logic [7:0] addr;
  logic       background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      op <= 2'd0;
    end else begin
      mode <= bist_mode;
      op <= bist_op;
    end
  end

  always_ff @(posedge clk) begin
    addr <= bist_addr;
    background <= bist_data;
  end

  // test access
  // A 64-word SRAM ignores addresses 64 to 255, with no access and no compare.
  logic access_low;
  logic access_high;
  logic write_op;
  logic read_op;

  assign write_op = op == 2'd1;
  assign read_op = op == 2'd2;
  assign access_high = (write_op | read_op) & mode;
  assign access_low = access_high & (addr[7:6] == 2'b00);

  assign ram_tile0_ce = mode ? access_low : func_tile0_ce;
  assign ram_tile0_we = mode ? write_op : func_tile0_we;
  assign ram_tile0_addr = mode ? addr[5:0] : func_tile0_addr;
  assign ram_tile0_wdata = mode ? {256{background}} : func_tile0_wdata;

  assign ram_tile1_ce = mode ? access_low : func_tile1_ce;
  assign ram_tile1_we = mode ? write_op : func_tile1_we;
  assign ram_tile1_addr = mode ? addr[5:0] : func_tile1_addr;
  assign ram_tile1_wdata = mode ? {256{background}} : func_tile1_wdata;

  assign ram_code0_ce = mode ? access_high : func_code0_ce;
  assign ram_code0_we = mode ? write_op : func_code0_we;
  assign ram_code0_addr = mode ? addr : func_code0_addr;
  assign ram_code0_wdata = mode ? {64{background}} : func_code0_wdata;

  assign ram_code1_ce = mode ? access_high : func_code1_ce;
  assign ram_code1_we = mode ? write_op : func_code1_we;
  assign ram_code1_addr = mode ? addr : func_code1_addr;
  assign ram_code1_wdata = mode ? {64{background}} : func_code1_wdata;

  assign ram_lineq_ce = mode ? access_high : func_lineq_ce;
  assign ram_lineq_we = mode ? write_op : func_lineq_we;
  assign ram_lineq_addr = mode ? addr : func_lineq_addr;
  assign ram_lineq_wdata = mode ? {64{background}} : func_lineq_wdata;

  assign ram_lines_ce = mode ? access_high : func_lines_ce;
  assign ram_lines_we = mode ? write_op : func_lines_we;
  assign ram_lines_addr = mode ? addr : func_lines_addr;
  assign ram_lines_wdata = mode ? {32{background}} : func_lines_wdata;

  assign ram_bank0_ce = mode ? access_high : func_bank0_ce;
  assign ram_bank0_we = mode ? write_op : func_bank0_we;
  assign ram_bank0_addr = mode ? addr : func_bank0_addr;
  assign ram_bank0_wdata = mode ? {128{background}} : func_bank0_wdata;

  assign ram_bank1_ce = mode ? access_high : func_bank1_ce;
  assign ram_bank1_we = mode ? write_op : func_bank1_we;
  assign ram_bank1_addr = mode ? addr : func_bank1_addr;
  assign ram_bank1_wdata = mode ? {128{background}} : func_bank1_wdata;

  // compare stage
  // Read data is there one cycle after the access, so the expected value and
  // the address travel one stage with the read.
  logic [7:0] compare_sram;
  logic       compare_clear;
  logic [7:0] compare_addr;
  logic       expected;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_sram <= 8'd0;
      compare_clear <= 1'b0;
    end else begin
      compare_sram <= {{6{access_high & read_op}}, {2{access_low & read_op}}};
      compare_clear <= mode & (op == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    compare_addr <= addr;
    expected <= background;
  end

  assign mismatch[0] = compare_sram[0] & (|(ram_tile0_rdata ^ {256{expected}}));
  assign mismatch[1] = compare_sram[1] & (|(ram_tile1_rdata ^ {256{expected}}));
  assign mismatch[2] = compare_sram[2] & (|(ram_code0_rdata ^ {64{expected}}));
  assign mismatch[3] = compare_sram[3] & (|(ram_code1_rdata ^ {64{expected}}));
  assign mismatch[4] = compare_sram[4] & (|(ram_lineq_rdata ^ {64{expected}}));
  assign mismatch[5] = compare_sram[5] & (|(ram_lines_rdata ^ {32{expected}}));
  assign mismatch[6] = compare_sram[6] & (|(ram_bank0_rdata ^ {128{expected}}));
  assign mismatch[7] = compare_sram[7] & (|(ram_bank1_rdata ^ {128{expected}}));

  // results
  // The first failing compare sets the flag and keeps the lowest failing SRAM
  // and its address until a clear.
  logic [2:0] first_sram;

  always_comb begin
    first_sram = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mismatch[i]) begin
        first_sram = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || compare_clear) begin
      bist_fail <= 1'b0;
      bist_fail_sram <= 3'd0;
      bist_fail_addr <= 8'd0;
    end else if (!bist_fail && mismatch != 8'd0) begin
      bist_fail <= 1'b1;
      bist_fail_sram <= first_sram;
      bist_fail_addr <= compare_addr;
    end
  end

endmodule

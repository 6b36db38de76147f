// Search bank writer. Sixteenth samples of two block rows are gathered into
// one 128-bit word, which is handed to the search port with its bank and
// address once block (2p+1, 7) arrives. The finished word is held apart from
// the gathering, so the next row pair can start at once.
module refs_bank_wr (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sixteenth_valid,
  input  logic [7:0]   sixteenth_data,
  input  logic [2:0]   sixteenth_block_row,
  input  logic [2:0]   sixteenth_block_column,
  input  logic [6:0]   sixteenth_tile_column,

  output logic         write_pending,
  output logic         write_bank,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_done
);

  // gathering
  // Sample (r, c) of the pair sits at byte 8r+c. The last one, (1, 7), goes
  // straight into the finished word.
  logic [119:0] gathered;
  logic [3:0]   slot;
  logic         complete;

  assign slot = {sixteenth_block_row[0], sixteenth_block_column};
  assign complete = sixteenth_valid && slot == 4'd15;

  // One enable per byte, because a shifted part-select of slot was read as
  // slot 0 alone by the mutation front end.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 15; index++) begin
      if (sixteenth_valid && slot == 4'(index)) begin
        gathered[8*index +: 8] <= sixteenth_data;
      end
    end
  end

  // finished word
  always_ff @(posedge clk) begin
    if (complete) begin
      write_data <= {sixteenth_data, gathered};
      write_bank <= sixteenth_block_row[1];
      write_addr <= {sixteenth_tile_column, sixteenth_block_row[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (complete) begin
      write_pending <= 1'b1;
    end else if (write_done) begin
      write_pending <= 1'b0;
    end
  end

endmodule

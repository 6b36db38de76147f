// Quarter and sixteenth means of one 4x4 block, one register stage
module refs_avg (
  input  logic         clk,
  input  logic [159:0] block,
  output logic [31:0]  quarter,
  output logic [7:0]   sixteenth
);

  logic [7:0] quarter_mean [4];
  logic [7:0] sixteenth_mean;

  // quarter level
  // Four white samples round up to 256, so the mean saturates at 255.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        logic [12:0] sum;
        logic [8:0] rounded;
        sum = 13'(block[40*(2*r) + 10*(2*c) +: 10])
            + 13'(block[40*(2*r) + 10*(2*c+1) +: 10])
            + 13'(block[40*(2*r+1) + 10*(2*c) +: 10])
            + 13'(block[40*(2*r+1) + 10*(2*c+1) +: 10]);
        rounded = 9'((sum + 13'd8) >> 4);
        quarter_mean[2*r+c] = rounded[8] ? 8'd255 : rounded[7:0];
      end
    end
  end

  // sixteenth level
  assign sixteenth_mean = 8'((10'(quarter_mean[0]) + 10'(quarter_mean[1])
                            + 10'(quarter_mean[2]) + 10'(quarter_mean[3]) + 10'd2) >> 2);

  always_ff @(posedge clk) begin
    quarter <= {quarter_mean[3], quarter_mean[2], quarter_mean[1], quarter_mean[0]};
    sixteenth <= sixteenth_mean;
  end

endmodule

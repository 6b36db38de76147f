// Core reset synchronizer, bypassed in scan test
module refs_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // These two flops are the only ones in a partition with an asynchronous
  // clear. Assertion is immediate and release waits two clock edges.
  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test-mode bypass as one AND-OR cell, so that with test_mode at 0 the raw
  // reset meets a controlling 0 and reaches nothing past this cell. A mux left
  // to synthesis came out with a consensus term that kept the raw reset live.
  logic test_mode_n;

  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (rst_sync_n)
  );

endmodule

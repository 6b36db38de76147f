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

  assign rst_sync_n = test_mode ? rst_async_n : stage[1];

endmodule

// A multi-bit value crosses clock domains by a toggle request and
// acknowledge. The sender loads a holding register and toggles its request,
// and the receiver, which sees the request through a synchronizer, takes the
// value when its side allows and copies the request into its acknowledge.
// The holding register changes only while request and acknowledge agree, or
// while the sender is in reset, when the user keeps dst_enable low. After its
// own reset the receiver first copies the synchronized request into its
// acknowledge without taking, so that a value it took before the reset is
// never taken again.
module refs_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_enable,
  input  logic             dst_clear,
  output logic             dst_pending,
  output logic             dst_update,
  output logic [WIDTH-1:0] dst_data,

  input  logic             scan_en
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             send;
  logic             take;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;
  logic             receive_clk;
  logic             settled;

  // sender
  refs_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign src_idle = request == acknowledge_sync;
  assign send = src_send & src_idle & src_rst_n;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (send) begin
      request <= ~request;
    end
  end

  // A sender reset clears the holding register with the request. A receiver
  // whose acknowledge then differs takes the cleared value, which is what the
  // sender holds after its reset, and never a value from before it.
  refs_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (send | ~src_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!src_rst_n) begin
      hold <= '0;
    end else begin
      hold <= src_data;
    end
  end

  // receiver
  refs_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_sync)
  );

  assign dst_pending = (request_sync ^ acknowledge) & settled;
  assign take = dst_pending & dst_enable & dst_rst_n;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_update <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (take || !settled) begin
        acknowledge <= request_sync;
      end
      dst_update <= take;
      settled <= 1'b1;
    end
  end

  refs_clock_gate u_receive_gate (
    .clk         (dst_clk),
    .enable      (take | dst_clear | ~dst_rst_n),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    if (!dst_rst_n || dst_clear) begin
      dst_data <= '0;
    end else begin
      dst_data <= hold;
    end
  end

endmodule

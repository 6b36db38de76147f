// Reset of a netlist from X: no control output stays unknown
module reset_x_tb;
  import gate_pkg::*;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real TCK_PERIOD_NS = 20.0;

  // Every register starts unknown. The resets are asserted from time 0 and
  // released together at RELEASE_NS, and the outputs are watched from
  // CHECK_FROM_NS, when the slowest clock has had two edges in reset.
  localparam real CHECK_FROM_NS = 50.0;
  localparam real RELEASE_NS = 100.0;
  localparam real END_NS = 400.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  wire [CONTROLS-1:0] controls;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial #1.1 forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  initial #2.3 forever #(TCK_PERIOD_NS / 2.0) tap_tck = ~tap_tck;

  gate_dut dut (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .tap_tck(tap_tck),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .tap_trst_n(tap_trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(),
    .controls(controls)
  );

  // A reset left out by plusarg (+skip_reset=core, apb or tap) shows that an
  // unknown output is caught.
  string skipped = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped == "core") core_rst_n = 1'b1;
    if (skipped == "apb") apb_rst_n = 1'b1;
    if (skipped == "tap") tap_trst_n = 1'b1;
    #(RELEASE_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b1;
  end

  // last time each output was unknown, checked at every core edge
  realtime last_unknown [CONTROLS];
  int unknown_edges [CONTROLS];

  initial for (int i = 0; i < CONTROLS; i++) begin
    last_unknown[i] = -1.0;
    unknown_edges[i] = 0;
  end

  always @(posedge core_clk)
    if ($realtime >= CHECK_FROM_NS)
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          last_unknown[i] = $realtime;
          unknown_edges[i]++;
        end

  initial begin
    int failures = 0;
    #(END_NS);
    $display("RESET released at %0.1f ns, outputs checked at every core edge from %0.1f to %0.1f ns",
             RELEASE_NS, CHECK_FROM_NS, END_NS);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] == 0) begin
        $display("RESET %-20s known, now %b", CONTROL_NAME[i], controls[i]);
      end else begin
        failures++;
        $display("RESET %-20s unknown at %0d edges, last at %0.3f ns", CONTROL_NAME[i], unknown_edges[i],
                 last_unknown[i]);
      end
    end
    if (failures == 0) $display("RESET PASS: %0d control outputs known", CONTROLS);
    else $error("RESET FAIL: %0d of %0d control outputs unknown", failures, CONTROLS);
    $finish;
  end

endmodule

// Scan shift through every chain of a netlist, against the chain definitions
module scan_shift_tb;
  import gate_pkg::*;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 256;
  localparam int SNAPSHOTS = 16;

  function automatic int longest_chain();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  // Core and APB clocks shift together at 100 MHz. The TAP stays in reset,
  // since its flops are on no chain.
  logic shift_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  initial forever #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  initial forever #(SHIFT_PERIOD_NS) tap_tck = ~tap_tck;

  gate_dut dut (
    .core_clk(shift_clk),
    .apb_clk(shift_clk),
    .tap_tck(tap_tck),
    .core_rst_n(1'b1),
    .apb_rst_n(1'b1),
    .tap_trst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .controls()
  );

  // bits sent and seen, by shift cycle
  logic sent [CHAINS][SHIFT_CYCLES];
  logic seen [CHAINS][SHIFT_CYCLES];

  // The delay after which the output shows the input over a whole pattern,
  // or -1 where no delay fits.
  function automatic int arrival(int chain, bit inverted);
    for (int delay = 1; delay + PATTERN_BITS <= SHIFT_CYCLES; delay++) begin
      bit same = 1;
      for (int n = delay; n < delay + PATTERN_BITS && same; n++)
        if (seen[chain][n] !== (sent[chain][n - delay] ^ inverted)) same = 0;
      if (same) return delay;
    end
    return -1;
  endfunction

  // Over the last cycles of the shift, each flop must hold the bit that the
  // chain definitions put there. A flop out of place matches by chance at
  // each snapshot with a chance of one half.
  int misplaced [CHAINS];
  int first_misplaced [CHAINS];

  task automatic compare_states(int n);
    for (int i = 0; i < CHAINS; i++)
      for (int p = 0; p < CHAIN_FLOPS[i]; p++)
        if (dut.chain_state[i][p] !== (sent[i][n - 1 - p] ^ CHAIN_PARITY[i][p])) begin
          if (misplaced[i] == 0) first_misplaced[i] = p;
          misplaced[i]++;
        end
  endtask

  int seed = 1;
  int failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("SCAN %0d chains, %0d shift cycles, pattern of %0d bits", CHAINS, SHIFT_CYCLES, PATTERN_BITS);
    for (int i = 0; i < CHAINS; i++) begin
      misplaced[i] = 0;
      first_misplaced[i] = -1;
    end

    // Each cycle the output is sampled and the next input bit is set at the
    // falling edge, so the bit set in cycle n leaves the chain in cycle
    // n + length.
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      @(negedge shift_clk);
      if (n >= SHIFT_CYCLES - SNAPSHOTS) compare_states(n);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][n] = scan_out[i];
        sent[i][n] = 1'($urandom_range(0, 1));
      end
      for (int i = 0; i < CHAINS; i++) scan_in[i] = sent[i][n];
    end

    for (int i = 0; i < CHAINS; i++) begin
      int length;
      int unknown;
      int wrong;
      length = CHAIN_LENGTH[i];
      unknown = 0;
      wrong = 0;
      for (int n = length; n < length + PATTERN_BITS; n++) begin
        if ($isunknown(seen[i][n])) unknown++;
        else if (seen[i][n] !== (sent[i][n - length] ^ CHAIN_INVERTS[i])) wrong++;
      end
      if (unknown == 0 && wrong == 0) begin
        $display("SCAN chain %0d: %0d bits arrived after exactly %0d cycles%s", i, PATTERN_BITS, length,
                 CHAIN_INVERTS[i] ? ", inverted" : "");
      end else begin
        int direct;
        int inverse;
        failures++;
        direct = arrival(i, 1'b0);
        inverse = arrival(i, 1'b1);
        $display("SCAN chain %0d: expected after %0d cycles%s, %0d bits wrong and %0d unknown", i, length,
                 CHAIN_INVERTS[i] ? ", inverted" : "", wrong, unknown);
        if (direct >= 0) $display("SCAN chain %0d: the pattern arrives after %0d cycles, not inverted", i, direct);
        if (inverse >= 0) $display("SCAN chain %0d: the pattern arrives after %0d cycles, inverted", i, inverse);
        if (direct < 0 && inverse < 0) $display("SCAN chain %0d: the pattern never arrives", i);
      end
      if (misplaced[i] != 0) begin
        failures++;
        $display("SCAN chain %0d: %0d flop states differ from the chain definitions over %0d snapshots, first at flop %0d",
                 i, misplaced[i], SNAPSHOTS, first_misplaced[i]);
      end else begin
        $display("SCAN chain %0d: all %0d flops hold their bits in the defined order", i, CHAIN_FLOPS[i]);
      end
    end

    if (failures == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule

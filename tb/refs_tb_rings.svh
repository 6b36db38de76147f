// Runs of the rules of the rings: offsets, restarts, read pointer, width and round-robin.
// Included in refs_tb's module body.

task automatic run_ring_test(string name, output bit known);
  known = 1'b1;
  case (name)
    default: known = 1'b0;
  endcase
endtask

// Runs of the rules of the resets, the width after a core reset, the TAP's BIST start and the reset crossings.
// Included in refs_tb's module body.

task automatic run_reset_test(string name, output bit known);
  known = 1'b1;
  case (name)
    default: known = 1'b0;
  endcase
endtask

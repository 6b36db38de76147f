// Simulation model of the fakeram7_64x256 macro (64 words of 256 bits)
module fakeram7_64x256 (
  output reg  [255:0]  rd_out,
  input       [5:0]    addr_in,
  input               we_in,
  input       [255:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] memory [0:63];

  // fault injection
  // +fault_sram=SUFFIX +fault_addr=N +fault_bit=B makes bit B of word N read
  // as 0 in every instance whose path holds SUFFIX followed by ".u_ram".
  reg [255:0] fault_mask;
  reg [5:0] fault_address;

  function automatic integer text_length(input [8*256-1:0] text);
    integer i;
    begin
      text_length = 0;
      for (i = 0; i < 256; i = i + 1) begin
        if (text[8*i +: 8] != 8'd0) begin
          text_length = i + 1;
        end
      end
    end
  endfunction

  // Strings sit right-aligned in a vector, so character k of a string of
  // length n is at byte n-1-k.
  function automatic integer path_matches(input [8*256-1:0] path, input [8*256-1:0] suffix);
    reg [8*256-1:0] pattern;
    integer path_length;
    integer pattern_length;
    integer start;
    integer k;
    integer same;
    begin
      pattern = {suffix[8*250-1:0], ".u_ram"};
      path_length = text_length(path);
      pattern_length = text_length(suffix) + 6;
      path_matches = 0;
      for (start = 0; start + pattern_length <= path_length; start = start + 1) begin
        same = 1;
        for (k = 0; k < pattern_length; k = k + 1) begin
          if (path[8*(path_length-1-start-k) +: 8] != pattern[8*(pattern_length-1-k) +: 8]) begin
            same = 0;
          end
        end
        if (same != 0) begin
          path_matches = 1;
        end
      end
    end
  endfunction

  initial begin : fault_setup
    reg [8*256-1:0] path;
    reg [8*256-1:0] suffix;
    integer fault_word;
    integer fault_bit;
    fault_mask = {256{1'b0}};
    fault_address = 0;
    fault_word = 0;
    fault_bit = 0;
    suffix = 0;
    $sformat(path, "%m");
    if ($value$plusargs("fault_sram=%s", suffix)) begin
      if (path_matches(path, suffix) != 0) begin
        if (!$value$plusargs("fault_addr=%d", fault_word)) begin
          fault_word = 0;
        end
        if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
          fault_bit = 0;
        end
        if (fault_word >= 0 && fault_word <= 63 && fault_bit >= 0 && fault_bit <= 255) begin
          fault_address = fault_word[5:0];
          fault_mask[fault_bit] = 1'b1;
          $display("%m: bit %0d of word %0d reads as 0", fault_bit, fault_word);
        end
      end
    end
  end

  // access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (addr_in == fault_address) begin
        rd_out <= memory[addr_in] & ~fault_mask;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

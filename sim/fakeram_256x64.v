// Simulation model of the fakeram_256x64 macro (256 words of 64 bits)
module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input       [7:0]    addr_in,
  input               we_in,
  input       [63:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0] memory [0:255];

  // fault injection
  // +fault_sram=SUFFIX +fault_addr=N +fault_bit=B makes bit B of word N read
  // as 0 in every instance whose path holds SUFFIX followed by ".u_ram".
  reg [63:0] fault_mask;
  reg [7:0] fault_address;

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

  // Strings sit right-aligned in a vector, so the last character is byte 0.
  function automatic integer ends_with(input [8*256-1:0] text, input [8*256-1:0] tail);
    integer k;
    begin
      ends_with = 1;
      for (k = 0; k < text_length(tail); k = k + 1) begin
        if (text[8*k +: 8] != tail[8*k +: 8]) begin
          ends_with = 0;
        end
      end
    end
  endfunction

  function automatic integer contains(input [8*256-1:0] text, input [8*256-1:0] part);
    integer shift;
    begin
      contains = 0;
      for (shift = 0; shift + text_length(part) <= text_length(text); shift = shift + 1) begin
        if (ends_with(text >> (8 * shift), part) != 0) begin
          contains = 1;
        end
      end
    end
  endfunction

  // SUFFIX is SCOPE.SRAM: the path must hold "SCOPE." and "SRAM.u_ram.",
  // the last dot being the one before this model's own block name. A
  // flattened netlist may put a prefix on the SRAM's name (u_u_code1.u_ram),
  // which still matches.
  function automatic integer path_matches(input [8*256-1:0] path, input [8*256-1:0] suffix);
    integer dot;
    integer k;
    reg [8*256-1:0] scope;
    reg [8*256-1:0] sram;
    begin
      dot = -1;
      for (k = 255; k >= 0; k = k - 1) begin
        if (suffix[8*k +: 8] == ".") begin
          dot = k;
        end
      end
      path_matches = 0;
      if (dot > 0) begin
        scope = {suffix >> (8 * (dot + 1)), "."};
        sram = suffix << (8 * (256 - dot));
        sram = sram >> (8 * (256 - dot));
        sram = {sram[8*249-1:0], ".u_ram."};
        if (contains(path, sram) != 0 && contains(path, scope) != 0) begin
          path_matches = 1;
        end
      end
    end
  endfunction

  // A netlist names the macro as one escaped identifier, so the path can
  // hold a backslash and a trailing space: drop both before matching.
  function automatic [8*256-1:0] plain_path(input [8*256-1:0] text);
    integer i;
    reg [7:0] character;
    begin
      plain_path = 0;
      for (i = 255; i >= 0; i = i - 1) begin
        character = text[8*i +: 8];
        if (character != 8'd0 && character != "\\" && character != " ") begin
          plain_path = {plain_path[8*255-1:0], character};
        end
      end
    end
  endfunction

  initial begin : fault_setup
    reg [8*256-1:0] path;
    reg [8*256-1:0] suffix;
    integer fault_word;
    integer fault_bit;
    fault_mask = {64{1'b0}};
    fault_address = 0;
    fault_word = 0;
    fault_bit = 0;
    suffix = 0;
    $sformat(path, "%m");
    path = plain_path(path);
    if ($value$plusargs("fault_sram=%s", suffix)) begin
      if (path_matches(path, suffix) != 0) begin
        if (!$value$plusargs("fault_addr=%d", fault_word)) begin
          fault_word = 0;
        end
        if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
          fault_bit = 0;
        end
        if (fault_word >= 0 && fault_word <= 255 && fault_bit >= 0 && fault_bit <= 63) begin
          fault_address = fault_word[7:0];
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

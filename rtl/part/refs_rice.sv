// Rice codes a group of LANES residuals a cycle with one parameter k for the group.
// The group's mapped sum is formed and compared with the thresholds of every k in the
// two stages ahead of the loop, so the loop itself is only a register and a select
// by k. Codes are built in two more stages, the quotient first and then the code bits.
module refs_rice
  import refs_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  input  logic                   group_valid,
  input  logic [LANES-1:0][10:0] group_residual,
  input  logic [LANES-1:0]       group_used,
  input  logic [LANES-1:0]       group_block_start,
  input  logic [7:0]             group_raw,
  input  logic                   group_tile_first,
  input  logic                   group_tile_last,

  output logic                   rice_valid,
  output logic [LANES-1:0][22:0] rice_code,
  output logic [LANES-1:0][5:0]  rice_length,
  output logic [LANES-1:0]       rice_block_start,
  output logic [7:0]             rice_raw,
  output logic                   rice_tile_first,
  output logic                   rice_tile_last
);

  localparam int SUM_BITS = 15;

  typedef struct packed {
    logic [LANES-1:0] block_start;
    logic [7:0]       raw;
    logic             tile_first;
    logic             tile_last;
  } side_t;

  // zigzag map and sum
  logic [LANES-1:0][10:0]    map_value;
  logic [SUM_BITS-1:0]       map_sum;
  logic                      map_valid;
  logic [LANES-1:0]          map_used;
  side_t                     map_side;
  logic [LANES-1:0][10:0]    mapped;
  logic [SUM_BITS-1:0]       sum;

  always_comb begin
    sum = '0;
    for (int l = 0; l < LANES; l++) begin
      mapped[l] = {group_residual[l][9:0], 1'b0} ^ {11{group_residual[l][10]}};
      if (!group_used[l])
        mapped[l] = '0;
      sum = sum + SUM_BITS'(mapped[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      map_value <= mapped;
      map_sum <= sum;
      map_used <= group_used;
      map_side <= {group_block_start, group_raw, group_tile_first, group_tile_last};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      map_valid <= 1'b0;
    else if (advance)
      map_valid <= group_valid;
  end

  // thresholds for every k
  // They use LANES even for the short last group of a tile, because the parameter
  // after that group is never used.
  logic [LANES-1:0][10:0] bound_value;
  logic [15:0]            bound_up;
  logic [15:0]            bound_down;
  logic                   bound_valid;
  logic [LANES-1:0]       bound_used;
  side_t                  bound_side;

  always_ff @(posedge clk) begin
    if (advance) begin
      bound_value <= map_value;
      bound_up <= '0;
      bound_down <= '0;
      for (int k = 0; k <= K_MAX; k++) begin
        bound_up[k] <= k < K_MAX && map_sum >= SUM_BITS'(LANES << (k + 1));
        bound_down[k] <= k > 0 && {map_sum, 1'b0} < (SUM_BITS + 1)'(LANES << k);
      end
      bound_used <= map_used;
      bound_side <= map_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bound_valid <= 1'b0;
    else if (advance)
      bound_valid <= map_valid;
  end

  // parameter loop
  logic [3:0]             k_next;
  logic [3:0]             k_group;
  logic [3:0]             k_stage;
  logic [LANES-1:0][10:0] k_value;
  logic                   k_valid;
  logic [LANES-1:0]       k_used;
  side_t                  k_side;

  always_comb begin
    k_group = bound_side.tile_first ? 4'(K_FIRST) : k_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_next <= 4'(K_FIRST);
    end else if (advance && bound_valid) begin
      if (bound_up[k_group])
        k_next <= k_group + 4'd1;
      else if (bound_down[k_group])
        k_next <= k_group - 4'd1;
      else
        k_next <= k_group;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      k_stage <= k_group;
      k_value <= bound_value;
      k_used <= bound_used;
      k_side <= bound_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      k_valid <= 1'b0;
    else if (advance)
      k_valid <= bound_valid;
  end

  // quotient, remainder and escape
  logic [LANES-1:0][10:0] split_value;
  logic [LANES-1:0][3:0]  split_shift;
  logic [LANES-1:0][3:0]  split_ones;
  logic [LANES-1:0][4:0]  split_length;
  logic                   split_valid;
  side_t                  split_side;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        logic [10:0] quotient;
        logic [10:0] remainder;
        quotient = k_value[l] >> k_stage;
        remainder = k_value[l] & ~(11'h7ff << k_stage);
        if (quotient >= 11'(ESCAPE_QUOTIENT)) begin
          split_value[l] <= k_value[l];
          split_shift[l] <= 4'(ESCAPE_QUOTIENT);
          split_ones[l] <= 4'(ESCAPE_QUOTIENT);
          split_length[l] <= 5'(ESCAPE_QUOTIENT + 11);
        end else begin
          split_value[l] <= remainder;
          split_shift[l] <= quotient[3:0] + 4'd1;
          split_ones[l] <= quotient[3:0];
          split_length[l] <= 5'(quotient[3:0]) + 5'd1 + 5'(k_stage);
        end
        if (!k_used[l])
          split_length[l] <= '0;
      end
      split_side <= k_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      split_valid <= 1'b0;
    else if (advance)
      split_valid <= k_valid;
  end

  // code bits, unary part first
  // A lane's length counts the raw sixteenth sample that goes ahead of a block's
  // first code, so the packer adds lengths straight from registers.
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int l = 0; l < LANES; l++) begin
        rice_code[l] <= ~(23'h7fffff << split_ones[l]) | (23'(split_value[l]) << split_shift[l]);
        rice_length[l] <= 6'(split_length[l]) + (split_side.block_start[l] ? 6'd8 : 6'd0);
      end
      rice_block_start <= split_side.block_start;
      rice_raw <= split_side.raw;
      rice_tile_first <= split_side.tile_first;
      rice_tile_last <= split_side.tile_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rice_valid <= 1'b0;
    else if (advance)
      rice_valid <= split_valid;
  end

endmodule

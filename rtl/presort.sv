// Presorter that orders the edges of a check by second-candidate cost and switches the first six into the grid.
module presort
  import ldpc_pkg::*;
(
  input  logic                 clk_compare,   // gated, one load per check
  input  logic                 clk_rank,      // gated
  input  logic                 clk_switch,    // gated
  input  logic [11:0][23:0]    edge_cost,     // M'1..M'3 of each edge
  input  logic [11:0][5:0]     edge_best,     // v0 of each edge
  input  logic [11:0][17:0]    edge_delta,    // v1..v3 each XOR v0
  output logic [5:0]           best_sum,      // S0
  output logic [5:0][2:0][5:0] grid_value,    // S0 ^ delta
  output logic [5:0][2:0][5:0] grid_cost,
  output logic [5:0][3:0]      grid_tag
);

  // MESSAGE COSTS
  logic [11:0][2:0][5:0] clipped_cost;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      for (int k = 0; k < 3; k++) begin
        clipped_cost[j][k] = |edge_cost[j][8*k + 6 +: 2] ? 6'd63 : edge_cost[j][8*k +: 6];
      end
    end
  end

  // KEY COMPARE
  // Pair (j, e) with e < j sits at j*(j-1)/2 + e and is set when edge e sorts before edge j (ties go to the lower edge).
  localparam int PAIRS = COLUMNS * (COLUMNS - 1) / 2;

  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [PAIRS-1:0] ahead;
  logic [5:0]       best_xor;

  always_comb begin
    for (int j = 1; j < COLUMNS; j++) begin
      for (int e = 0; e < j; e++) begin
        ahead[pair(j, e)] = clipped_cost[e][0] <= clipped_cost[j][0];
      end
    end
    best_xor = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      best_xor = best_xor ^ edge_best[j];
    end
  end

  logic [PAIRS-1:0] compare_ahead;

  always_ff @(posedge clk_compare) begin
    compare_ahead <= ahead;
    best_sum <= best_xor;
  end

  // RANK
  logic [5:0][11:0] row_select;

  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      logic [3:0] rank;

      rank = '0;
      for (int e = 0; e < COLUMNS; e++) begin
        if (e < j) begin
          rank = rank + {3'b000, compare_ahead[pair(j, e)]};
        end
        if (e > j) begin
          rank = rank + {3'b000, !compare_ahead[pair(e, j)]};
        end
      end
      for (int row = 0; row < GRID_ROWS; row++) begin
        row_select[row][j] = rank == 4'(row);
      end
    end
  end

  logic [5:0][11:0] rank_select;

  always_ff @(posedge clk_rank) begin
    rank_select <= row_select;
  end

  // SWITCH
  logic [5:0][2:0][5:0] switched_value;
  logic [5:0][2:0][5:0] switched_cost;
  logic [5:0][3:0]      switched_tag;

  always_comb begin
    for (int row = 0; row < GRID_ROWS; row++) begin
      switched_value[row] = '0;
      switched_cost[row] = '0;
      switched_tag[row] = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        switched_value[row] = switched_value[row] | ({18{rank_select[row][j]}} & edge_delta[j]);
        switched_cost[row] = switched_cost[row] | ({18{rank_select[row][j]}} & clipped_cost[j]);
        switched_tag[row] = switched_tag[row] | ({4{rank_select[row][j]}} & 4'(j));
      end
      for (int k = 0; k < 3; k++) begin
        switched_value[row][k] = switched_value[row][k] ^ best_sum;
      end
    end
  end

  always_ff @(posedge clk_switch) begin
    grid_value <= switched_value;
    grid_cost <= switched_cost;
    grid_tag <= switched_tag;
  end

endmodule

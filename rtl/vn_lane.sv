// Variable-node lane that removes the old check message from one posterior word and keeps its best four.
module vn_lane
  import ldpc_pkg::*;
  import ldpc_code_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic         clk_subtract,      // gated, loads with the check
  input  logic         clk_sort,          // gated
  input  logic         clk_rotate,        // gated
  input  logic         layer,
  input  logic         first_iteration,
  input  logic [63:0]  symbol,
  input  logic [127:0] message,
  input  logic         rotate_layer,      // layer of the check in the rotate stage
  output logic [5:0]   hard_check,        // h(l,j) * g0 as read, combinational
  output logic [23:0]  value,             // u0..u3, symbol domain
  output logic [23:0]  cost,              // M'1..M'3
  output logic [5:0]   best_check,        // v0
  output logic [17:0]  delta,             // v1..v3 each XOR v0
  output logic [5:0]   hard_value,        // g0 as read
  output logic [5:0]   other_best         // b of the other layer as read
);

  function automatic logic [5:0] rotate(input logic [5:0] operand, input logic select_layer);
    return select_layer ? gf_mul(operand, COEF[1][COLUMN]) : gf_mul(operand, COEF[0][COLUMN]);
  endfunction

  // WORD FIELDS
  logic [3:0][5:0] candidate;
  logic [3:0][7:0] candidate_cost;
  logic [5:0]      best_sent;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate[i] = symbol[6*i +: 6];
    end
    candidate_cost[0] = '0;
    for (int i = 1; i < CANDIDATES; i++) begin
      candidate_cost[i] = symbol[24 + 8*(i-1) +: 8];
    end
    best_sent = layer ? symbol[59:54] : symbol[53:48];
  end

  assign hard_check = rotate(candidate[0], layer);

  // OLD EXTRINSIC REBUILD
  // Matching is done in the check domain, because gf ^ b equals h * g exactly when hinv * (gf ^ b) equals g.
  logic [SLOTS-1:0][5:0] slot_sum;
  logic [SLOTS-1:0][5:0] slot_cost;
  logic [SLOTS-1:0]      slot_used;
  logic [5:0]            old_default;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_sum[k] = message[16*k +: 6] ^ best_sent;
      slot_cost[k] = message[16*k + 6 +: 6];
      slot_used[k] = message[16*k + 12 +: 4] != 4'(COLUMN) && message[16*k + 12 +: 4] != TAG_EMPTY;
    end
    old_default = message[127:124] != TAG_EMPTY ? message[123:118] : 6'd63;
  end

  // SUBTRACTION
  logic [3:0][8:0] difference;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [5:0]       candidate_sum;
      logic [SLOTS-1:0] match;
      logic [SLOTS-1:0] lowest_match;
      logic [5:0]       matched_cost;
      logic [5:0]       removed;

      candidate_sum = rotate(candidate[i], layer);
      for (int k = 0; k < SLOTS; k++) begin
        match[k] = slot_used[k] && slot_sum[k] == candidate_sum;
      end

      // A well-formed message matches at most once, and otherwise the lowest slot wins.
      for (int k = 0; k < SLOTS; k++) begin
        lowest_match[k] = match[k] && (k == 0 || !(|(match & SLOTS'((1 << k) - 1))));
      end
      matched_cost = '0;
      for (int k = 0; k < SLOTS; k++) begin
        matched_cost = matched_cost | ({6{lowest_match[k]}} & slot_cost[k]);
      end

      if (first_iteration || symbol[60 + i]) begin
        removed = '0;
      end else if (|match) begin
        removed = matched_cost;
      end else begin
        removed = old_default;
      end
      difference[i] = {1'b0, candidate_cost[i]} - {3'b000, removed};
    end
  end

  logic [3:0][5:0] subtract_value;
  logic [3:0][8:0] subtract_difference;
  logic [5:0]      subtract_other;

  always_ff @(posedge clk_subtract) begin
    subtract_value <= candidate;
    subtract_difference <= difference;
    subtract_other <= layer ? symbol[53:48] : symbol[59:54];
  end

  // STABLE SORT OF FOUR
  logic [3:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      rank[i] = '0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < i && $signed(subtract_difference[other]) <= $signed(subtract_difference[i])) begin
          rank[i] = rank[i] + 2'd1;
        end
        if (other > i && $signed(subtract_difference[other]) < $signed(subtract_difference[i])) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  logic [3:0][5:0] sorted_value;
  logic [3:0][8:0] sorted_difference;

  always_comb begin
    for (int position = 0; position < CANDIDATES; position++) begin
      sorted_value[position] = '0;
      sorted_difference[position] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (rank[i] == 2'(position)) begin
          sorted_value[position] = sorted_value[position] | subtract_value[i];
          sorted_difference[position] = sorted_difference[position] | subtract_difference[i];
        end
      end
    end
  end

  logic [3:0][5:0] sort_value;
  logic [3:0][8:0] sort_difference;

  always_ff @(posedge clk_sort) begin
    sort_value <= sorted_value;
    sort_difference <= sorted_difference;
  end

  // NORMALIZE AND ROTATE
  logic [2:0][7:0] normalized;
  logic [2:0][5:0] rotated_delta;

  always_comb begin
    for (int position = 1; position < CANDIDATES; position++) begin
      logic [8:0] offset;

      // Both operands lie in -63..255, so the offset is 0..318 and fits unsigned.
      offset = sort_difference[position] - sort_difference[0];
      normalized[position-1] = offset[8] ? 8'd255 : offset[7:0];
      rotated_delta[position-1] = rotate(sort_value[position] ^ sort_value[0], rotate_layer);
    end
  end

  // The subtract registers still hold the word as read, since they load once per check.
  always_ff @(posedge clk_rotate) begin
    value <= sort_value;
    cost <= normalized;
    best_check <= rotate(sort_value[0], rotate_layer);
    delta <= rotated_delta;
    hard_value <= subtract_value[0];
    other_best <= subtract_other;
  end

endmodule

// Write-back lane that merges the new check message into one edge and forms the new posterior word.
module wb_lane
  import ldpc_pkg::*;
  import ldpc_code_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        clk_merge_hold,    // gated, loads with the check
  input  logic        clk_final_hold,    // gated
  input  logic [23:0] value,             // VN message from the lane
  input  logic [23:0] cost,
  input  logic [5:0]  best_check,
  input  logic [17:0] delta,
  input  logic [5:0]  hard_value,
  input  logic [5:0]  other_best,
  input  logic        layer,             // layer of the check in the final stages
  input  logic        merge,             // a slot is at the top of the message
  input  logic        merge_first,       // that slot is slot 0
  input  logic [15:0] syndrome,
  input  logic [5:0]  default_cost,      // D of the new message
  output logic [63:0] symbol,
  output logic        hard_changed       // combinational, with the last stage
);

  // HELD VN MESSAGE
  logic [2:0][5:0] merge_delta;
  logic [7:0]      merge_cost;

  always_ff @(posedge clk_merge_hold) begin
    merge_delta <= delta;
    merge_cost <= cost[23:16];
  end

  logic [3:0][5:0] final_value;
  logic [2:0][7:0] final_cost;
  logic [5:0]      final_best;
  logic [5:0]      final_hard;
  logic [5:0]      final_other;

  always_ff @(posedge clk_final_hold) begin
    final_value <= value;
    final_cost <= cost;
    final_best <= best_check;
    final_hard <= hard_value;
    final_other <= other_best;
  end

  // SLOT MERGE
  // A slot value equals h * u_i ^ v0 exactly when gf ^ v0 rotates back to u_i, so u0 matches gf = 0.
  logic [5:0] slot_value;
  logic [5:0] slot_cost;
  logic       slot_used;
  logic [3:0] slot_match;
  logic [8:0] slot_extrinsic_cost;

  always_comb begin
    slot_value = syndrome[5:0];
    slot_cost = syndrome[11:6];
    slot_used = syndrome[15:12] != 4'(COLUMN) && syndrome[15:12] != TAG_EMPTY;
    slot_match[0] = slot_value == 6'd0;
    for (int i = 1; i < CANDIDATES; i++) begin
      slot_match[i] = slot_value == merge_delta[i-1];
    end
    slot_extrinsic_cost = {1'b0, merge_cost} + {3'b000, slot_cost};
  end

  logic [3:0]      matched;
  logic [3:0][5:0] matched_cost;
  logic [2:0]      extrinsic_count;
  logic [3:0][5:0] extrinsic_value;
  logic [3:0][8:0] extrinsic_cost;

  logic [3:0]      next_matched;
  logic [3:0][5:0] next_matched_cost;
  logic [2:0]      next_count;
  logic [3:0][5:0] next_extrinsic_value;
  logic [3:0][8:0] next_extrinsic_cost;

  always_comb begin
    next_matched = merge_first ? 4'b0000 : matched;
    next_count = merge_first ? 3'd0 : extrinsic_count;
    next_matched_cost = matched_cost;
    next_extrinsic_value = extrinsic_value;
    next_extrinsic_cost = extrinsic_cost;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (slot_used && slot_match[i] && !next_matched[i]) begin
        next_matched[i] = 1'b1;
        next_matched_cost[i] = slot_cost;
      end
    end
    if (slot_used && !(|slot_match) && next_count < 3'd4) begin
      next_extrinsic_value[next_count[1:0]] = slot_value;
      next_extrinsic_cost[next_count[1:0]] = slot_extrinsic_cost;
      next_count = next_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (merge) begin
      matched <= next_matched;
      matched_cost <= next_matched_cost;
      extrinsic_count <= next_count;
      extrinsic_value <= next_extrinsic_value;
      extrinsic_cost <= next_extrinsic_cost;
    end
  end

  // ENTRY COSTS AND ORDER
  // Entries 0..3 are the VN values and 4..7 the extrinsic ones. A pair bit is set when its lower index goes first.
  localparam int ENTRIES = 8;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [7:0][8:0]  entry_cost;
  logic [7:0]       entry_valid;
  logic [3:0][5:0]  extrinsic_symbol;
  logic [PAIRS-1:0] ahead;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [7:0] vn_cost;
      logic [5:0] removed;

      vn_cost = i == 0 ? 8'd0 : final_cost[i-1];
      removed = matched[i] ? matched_cost[i] : default_cost;
      entry_cost[i] = {1'b0, vn_cost} + {3'b000, removed};
      entry_valid[i] = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      logic [5:0] sum;

      entry_cost[4 + n] = extrinsic_cost[n];
      entry_valid[4 + n] = extrinsic_count > 3'(n);
      sum = extrinsic_value[n] ^ final_best;
      extrinsic_symbol[n] = layer ? gf_mul(sum, COEF_INV[1][COLUMN]) : gf_mul(sum, COEF_INV[0][COLUMN]);
    end
    // Extrinsic entries arrive in slot order with nondecreasing cost, so among them the earlier goes first.
    for (int b = 1; b < ENTRIES; b++) begin
      for (int a = 0; a < b; a++) begin
        if (a >= 4) begin
          ahead[pair(b, a)] = entry_valid[a];
        end else begin
          ahead[pair(b, a)] = entry_valid[a] && (!entry_valid[b] || entry_cost[a] <= entry_cost[b]);
        end
      end
    end
  end

  logic [7:0][8:0]  order_cost;
  logic [3:0][5:0]  order_extrinsic;
  logic [PAIRS-1:0] order_ahead;

  always_ff @(posedge clk) begin
    order_cost <= entry_cost;
    order_extrinsic <= extrinsic_symbol;
    order_ahead <= ahead;
  end

  // BEST FOUR
  logic [3:0][5:0] best_value;
  logic [3:0][8:0] best_cost;
  logic [3:0]      best_flag;

  always_comb begin
    logic [7:0][5:0] order_value;

    for (int i = 0; i < CANDIDATES; i++) begin
      order_value[i] = final_value[i];
      order_value[4 + i] = order_extrinsic[i];
    end
    best_value = '0;
    best_cost = '0;
    best_flag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      logic [2:0] rank;

      rank = '0;
      for (int other = 0; other < ENTRIES; other++) begin
        if (other < e) begin
          rank = rank + {2'b00, order_ahead[pair(e, other)]};
        end
        if (other > e) begin
          rank = rank + {2'b00, !order_ahead[pair(other, e)]};
        end
      end
      for (int position = 0; position < CANDIDATES; position++) begin
        if (rank == 3'(position)) begin
          best_value[position] = best_value[position] | order_value[e];
          best_cost[position] = best_cost[position] | order_cost[e];
          best_flag[position] = best_flag[position] | (e >= 4);
        end
      end
    end
  end

  // NEW POSTERIOR WORD
  logic [2:0][7:0] best_offset;

  always_comb begin
    for (int position = 1; position < CANDIDATES; position++) begin
      logic [8:0] offset;

      offset = best_cost[position] - best_cost[0];
      best_offset[position-1] = offset[8] ? 8'd255 : offset[7:0];
    end
  end

  assign hard_changed = best_value[0] != final_hard;

  always_ff @(posedge clk) begin
    symbol[23:0] <= best_value;
    symbol[47:24] <= best_offset;
    symbol[53:48] <= layer ? final_other : final_best;
    symbol[59:54] <= layer ? final_best : final_other;
    symbol[63:60] <= best_flag;
  end

endmodule

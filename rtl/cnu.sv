// Check-node unit that takes one check every 8 cycles from posterior words read to words written back.
module cnu
  import ldpc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_layer,
  input  logic              in_first_iteration,
  input  logic [11:0][63:0] in_symbol,
  input  logic [127:0]      in_message,
  output logic              wb_valid,
  output logic [11:0][63:0] wb_symbol,
  output logic              message_valid,
  output logic [127:0]      message,
  output logic              check_ok
);

  // STAGE VALIDS
  // stage[s] is set in the cycle that is s cycles after in_valid. Checks must come at least 8 cycles
  // apart, because each stage register loads once per check and the bubble rows stay busy for 8 cycles.
  logic [CNU_LATENCY:0] stage;

  assign stage[0] = in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[CNU_LATENCY:1] <= '0;
    end else begin
      stage[CNU_LATENCY:1] <= stage[CNU_LATENCY-1:0];
    end
  end

  assign wb_valid = stage[CNU_LATENCY];

  // CLOCK GATES
  logic clk_subtract;
  logic clk_sort;
  logic clk_rotate;
  logic clk_compare;
  logic clk_rank;
  logic clk_switch;
  logic clk_merge_hold;
  logic clk_final_hold;

  clk_gate u_gate_subtract (.clk(clk), .enable(stage[0]), .scan_en(scan_en), .gated_clk(clk_subtract));
  clk_gate u_gate_sort (.clk(clk), .enable(stage[1]), .scan_en(scan_en), .gated_clk(clk_sort));
  clk_gate u_gate_rotate (.clk(clk), .enable(stage[2]), .scan_en(scan_en), .gated_clk(clk_rotate));
  clk_gate u_gate_compare (.clk(clk), .enable(stage[3]), .scan_en(scan_en), .gated_clk(clk_compare));
  clk_gate u_gate_rank (.clk(clk), .enable(stage[4]), .scan_en(scan_en), .gated_clk(clk_rank));
  clk_gate u_gate_switch (.clk(clk), .enable(stage[5]), .scan_en(scan_en), .gated_clk(clk_switch));

  // The VN registers reload every 8 cycles, so the merge stages (8 to 15) and the final stages (16, 17)
  // each keep a copy, loaded while the VN registers still hold the check.
  clk_gate u_gate_merge_hold (.clk(clk), .enable(stage[7]), .scan_en(scan_en), .gated_clk(clk_merge_hold));
  clk_gate u_gate_final_hold (.clk(clk), .enable(stage[9]), .scan_en(scan_en), .gated_clk(clk_final_hold));

  // CHECK FLAGS
  logic [11:0][5:0] hard_check;
  logic [5:0]       hard_sum;

  always_comb begin
    hard_sum = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      hard_sum = hard_sum ^ hard_check[j];
    end
  end

  logic subtract_layer;
  logic subtract_hard_zero;
  logic rotate_layer;
  logic rotate_hard_zero;
  logic final_layer;
  logic final_hard_zero;

  always_ff @(posedge clk_subtract) begin
    subtract_layer <= in_layer;
    subtract_hard_zero <= hard_sum == 6'd0;
  end

  always_ff @(posedge clk_rotate) begin
    rotate_layer <= subtract_layer;
    rotate_hard_zero <= subtract_hard_zero;
  end

  always_ff @(posedge clk_final_hold) begin
    final_layer <= rotate_layer;
    final_hard_zero <= rotate_hard_zero;
  end

  // VN LANES
  logic [11:0][23:0] vn_value;
  logic [11:0][23:0] vn_cost;
  logic [11:0][5:0]  vn_best;
  logic [11:0][17:0] vn_delta;
  logic [11:0][5:0]  vn_hard;
  logic [11:0][5:0]  vn_other;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_vn
    vn_lane #(.COLUMN(j)) u_vn_lane (
      .clk_subtract    (clk_subtract),
      .clk_sort        (clk_sort),
      .clk_rotate      (clk_rotate),
      .layer           (in_layer),
      .first_iteration (in_first_iteration),
      .symbol          (in_symbol[j]),
      .message         (in_message),
      .rotate_layer    (subtract_layer),
      .hard_check      (hard_check[j]),
      .value           (vn_value[j]),
      .cost            (vn_cost[j]),
      .best_check      (vn_best[j]),
      .delta           (vn_delta[j]),
      .hard_value      (vn_hard[j]),
      .other_best      (vn_other[j])
    );
  end

  // PRESORT
  logic [5:0]           best_sum;
  logic [5:0][2:0][5:0] grid_value;
  logic [5:0][2:0][5:0] grid_cost;
  logic [5:0][3:0]      grid_tag;

  presort u_presort (
    .clk_compare (clk_compare),
    .clk_rank    (clk_rank),
    .clk_switch  (clk_switch),
    .edge_cost   (vn_cost),
    .edge_best   (vn_best),
    .edge_delta  (vn_delta),
    .best_sum    (best_sum),
    .grid_value  (grid_value),
    .grid_cost   (grid_cost),
    .grid_tag    (grid_tag)
  );

  // BUBBLE CHECK
  logic [5:0] default_cost;

  bubble_cn u_bubble_cn (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (stage[6]),
    .select       (|stage[13:7]),
    .shift        (|stage[14:7]),
    .last         (stage[14]),
    .best_sum     (best_sum),
    .grid_value   (grid_value),
    .grid_cost    (grid_cost),
    .grid_tag     (grid_tag),
    .message      (message),
    .default_cost (default_cost)
  );

  assign message_valid = stage[15];

  // WRITE-BACK LANES
  logic [11:0] hard_changed;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_wb
    wb_lane #(.COLUMN(j)) u_wb_lane (
      .clk            (clk),
      .clk_merge_hold (clk_merge_hold),
      .clk_final_hold (clk_final_hold),
      .value          (vn_value[j]),
      .cost           (vn_cost[j]),
      .best_check     (vn_best[j]),
      .delta          (vn_delta[j]),
      .hard_value     (vn_hard[j]),
      .other_best     (vn_other[j]),
      .layer          (final_layer),
      .merge          (|stage[15:8]),
      .merge_first    (stage[8]),
      .syndrome       (message[127:112]),
      .default_cost   (default_cost),
      .symbol         (wb_symbol[j]),
      .hard_changed   (hard_changed[j])
    );
  end

  always_ff @(posedge clk) begin
    if (stage[CNU_LATENCY-1]) begin
      check_ok <= final_hard_zero && !(|hard_changed);
    end
  end

endmodule

// Intrinsic candidates of one symbol from its six bit LLRs, two pipeline stages.
module llr_gen (
  input  logic        clk,
  input  logic        enable,
  input  logic [23:0] llr,      // bit i at [4i+3:4i], two's complement
  output logic [63:0] word      // initial posterior word
);

  // MAGNITUDES AND HARD BITS
  logic [5:0]      hard;
  logic [5:0][3:0] magnitude;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      hard[i] = llr[4*i+3];
      magnitude[i] = llr[4*i+3] ? 4'(-llr[4*i +: 4]) : llr[4*i +: 4];
    end
  end

  // RANK BY (MAGNITUDE, BIT)
  logic [5:0][2:0] rank;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      rank[i] = '0;
      for (int k = 0; k < 6; k++) begin
        if (k < i && magnitude[k] <= magnitude[i]) begin
          rank[i] = rank[i] + 3'd1;
        end
        if (k > i && magnitude[k] < magnitude[i]) begin
          rank[i] = rank[i] + 3'd1;
        end
      end
    end
  end

  logic [5:0]      hard_stage;
  logic [5:0][3:0] magnitude_stage;
  logic [5:0][2:0] rank_stage;

  always_ff @(posedge clk) begin
    if (enable) begin
      hard_stage <= hard;
      magnitude_stage <= magnitude;
      rank_stage <= rank;
    end
  end

  // THREE LEAST RELIABLE BITS
  logic [2:0][5:0] select;
  logic [2:0][3:0] least;

  always_comb begin
    for (int order = 0; order < 3; order++) begin
      least[order] = '0;
      for (int i = 0; i < 6; i++) begin
        select[order][i] = rank_stage[i] == 3'(order);
        if (rank_stage[i] == 3'(order)) begin
          least[order] = least[order] | magnitude_stage[i];
        end
      end
    end
  end

  // CANDIDATES
  logic [4:0] pair_cost;
  logic       single_third;
  logic [5:0] third_value;
  logic [7:0] third_cost;

  assign pair_cost = 5'(least[0]) + 5'(least[1]);
  assign single_third = 5'(least[2]) < pair_cost;
  assign third_value = single_third ? select[2] : (select[0] | select[1]);
  assign third_cost = single_third ? 8'(least[2]) : 8'(pair_cost);

  logic [5:0] candidate [4];
  logic [7:0] cost [1:3];

  always_ff @(posedge clk) begin
    if (enable) begin
      candidate[0] <= hard_stage;
      candidate[1] <= hard_stage ^ select[0];
      candidate[2] <= hard_stage ^ select[1];
      candidate[3] <= hard_stage ^ third_value;
      cost[1] <= 8'(least[0]);
      cost[2] <= 8'(least[1]);
      cost[3] <= third_cost;
    end
  end

  // Best values sent to the checks and the skip flags start at zero.
  assign word = {16'd0, cost[3], cost[2], cost[1], candidate[3], candidate[2], candidate[1], candidate[0]};

endmodule

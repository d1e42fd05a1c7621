// Bubble check node that removes duplicate deviations and emits the check message one syndrome per cycle.
module bubble_cn
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load,          // grid valid, fills the rows and emits S0
  input  logic                 select,        // one selection per cycle
  input  logic                 shift,         // syndrome register holds a slot
  input  logic                 last,          // syndrome register holds slot 7
  input  logic [5:0]           best_sum,
  input  logic [5:0][2:0][5:0] grid_value,
  input  logic [5:0][2:0][5:0] grid_cost,
  input  logic [5:0][3:0]      grid_tag,
  output logic [127:0]         message,       // newest slot at the top
  output logic [5:0]           default_cost   // D of the last complete message
);

  localparam int ENTRIES = GRID_ROWS * 3;

  // DUPLICATE REMOVAL
  // An entry is removed when another entry has its value and a smaller (cost, row). Entry a sits in row a / 3.
  logic [ENTRIES-1:0] kept;

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      kept[a] = 1'b1;
      for (int b = 0; b < ENTRIES; b++) begin
        if (b != a) begin
          logic same_value;
          logic cheaper;

          same_value = grid_value[b / 3][b % 3] == grid_value[a / 3][a % 3];
          if (b / 3 < a / 3) begin
            cheaper = grid_cost[b / 3][b % 3] <= grid_cost[a / 3][a % 3];
          end else begin
            cheaper = grid_cost[b / 3][b % 3] < grid_cost[a / 3][a % 3];
          end
          if (same_value && cheaper) begin
            kept[a] = 1'b0;
          end
        end
      end
    end
  end

  // ROW COMPACTION
  logic [5:0][2:0][5:0] packed_value;
  logic [5:0][2:0][5:0] packed_cost;
  logic [5:0][2:0]      packed_valid;

  always_comb begin
    for (int row = 0; row < GRID_ROWS; row++) begin
      logic [2:0] row_kept;

      row_kept = kept[3*row +: 3];
      packed_value[row][0] = row_kept[0] ? grid_value[row][0] : row_kept[1] ? grid_value[row][1] : grid_value[row][2];
      packed_cost[row][0] = row_kept[0] ? grid_cost[row][0] : row_kept[1] ? grid_cost[row][1] : grid_cost[row][2];
      packed_value[row][1] = row_kept[0] && row_kept[1] ? grid_value[row][1] : grid_value[row][2];
      packed_cost[row][1] = row_kept[0] && row_kept[1] ? grid_cost[row][1] : grid_cost[row][2];
      packed_value[row][2] = grid_value[row][2];
      packed_cost[row][2] = grid_cost[row][2];
      packed_valid[row][0] = |row_kept;
      packed_valid[row][1] = (row_kept[0] && row_kept[1]) || (row_kept[2] && (row_kept[0] || row_kept[1]));
      packed_valid[row][2] = &row_kept;
    end
  end

  // HEAD SELECTION
  logic [5:0][2:0][5:0] row_value;
  logic [5:0][2:0][5:0] row_cost;
  logic [5:0][2:0]      row_valid;
  logic [5:0][3:0]      row_tag;
  logic [5:0]           win;

  always_comb begin
    for (int row = 0; row < GRID_ROWS; row++) begin
      win[row] = row_valid[row][0];
      for (int other = 0; other < GRID_ROWS; other++) begin
        if (other < row && row_valid[other][0] && row_cost[other][0] <= row_cost[row][0]) begin
          win[row] = 1'b0;
        end
        if (other > row && row_valid[other][0] && row_cost[other][0] < row_cost[row][0]) begin
          win[row] = 1'b0;
        end
      end
    end
  end

  logic [15:0] chosen;

  always_comb begin
    chosen = '0;
    for (int row = 0; row < GRID_ROWS; row++) begin
      chosen = chosen | ({16{win[row]}} & {row_tag[row], row_cost[row][0], row_value[row][0]});
    end
    if (!(|win)) begin
      chosen = {TAG_EMPTY, 6'd63, 6'd0};
    end
  end

  // ROW FIFOS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (load) begin
      row_valid <= packed_valid;
    end else if (select) begin
      for (int row = 0; row < GRID_ROWS; row++) begin
        if (win[row]) begin
          row_valid[row] <= {1'b0, row_valid[row][2:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      row_value <= packed_value;
      row_cost <= packed_cost;
      row_tag <= grid_tag;
    end else if (select) begin
      for (int row = 0; row < GRID_ROWS; row++) begin
        if (win[row]) begin
          row_value[row][1:0] <= row_value[row][2:1];
          row_cost[row][1:0] <= row_cost[row][2:1];
        end
      end
    end
  end

  // SYNDROME REGISTER
  logic [15:0] syndrome;

  always_ff @(posedge clk) begin
    if (load) begin
      syndrome <= {TAG_S0, 6'd0, best_sum};
    end else if (select) begin
      syndrome <= chosen;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (shift) begin
      message <= {syndrome, message[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      default_cost <= syndrome[15:12] != TAG_EMPTY ? syndrome[11:6] : 6'd63;
    end
  end

endmodule

// Input registers of one check-node unit, loaded from the bank read registers.
module cnu_feed #(
  parameter int N_CNU = 2,
  parameter int UNIT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              issue,           // this unit's check leaves the issue register
  input  logic              issue_bank,      // check bank of that check
  input  logic              layer,
  input  logic              first_iteration,
  input  logic [11:0][63:0] symbol_data,
  input  logic [1:0][63:0]  message_data,
  output logic              in_valid,
  output logic              in_layer,
  output logic              in_first_iteration,
  output logic [11:0][63:0] in_symbol,
  output logic [127:0]      in_message
);

  // READ TIMING
  // The lower message half is read one cycle ahead of the symbols and the
  // upper half, so it lands one cycle earlier.
  logic [3:1] issue_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_delay <= '0;
      in_valid <= 1'b0;
    end else begin
      issue_delay <= {issue_delay[2:1], issue};
      in_valid <= issue_delay[3];
    end
  end

  logic lower_bank;
  logic upper_bank;

  if (N_CNU == 1) begin : g_both_banks
    logic [3:1] bank_delay;

    always_ff @(posedge clk) begin
      bank_delay <= {bank_delay[2:1], issue_bank};
    end

    assign lower_bank = bank_delay[2];
    assign upper_bank = bank_delay[3];
  end else begin : g_own_bank
    assign lower_bank = 1'(UNIT);
    assign upper_bank = 1'(UNIT);
  end

  // INPUT REGISTERS
  logic clk_lower;
  logic clk_upper;

  clk_gate u_gate_lower (
    .clk       (clk),
    .enable    (issue_delay[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_lower)
  );

  clk_gate u_gate_upper (
    .clk       (clk),
    .enable    (issue_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_upper)
  );

  logic [63:0] message_lower;
  logic [63:0] message_upper;

  always_ff @(posedge clk_lower) begin
    message_lower <= message_data[lower_bank];
  end

  // Layer flags are copied beside the unit, because they fan out to every lane.
  always_ff @(posedge clk_upper) begin
    message_upper <= message_data[upper_bank];
    in_symbol <= symbol_data;
    in_layer <= layer;
    in_first_iteration <= first_iteration;
  end

  assign in_message = {message_upper, message_lower};

endmodule

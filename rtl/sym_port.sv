// Port selection and row addresses of the twelve symbol banks.
module sym_port
  import ldpc_code_pkg::SHIFT;
#(
  parameter int N_CNU = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         decode_slot,
  input  logic                         issue_valid,
  input  logic [6:0]                   issue_check,          // {layer, c}
  input  logic                         output_read_valid,
  input  logic [6:0]                   output_read_address,
  output logic                         output_read_grant,
  input  logic [N_CNU-1:0]             wb_valid,
  input  logic [N_CNU-1:0][11:0][63:0] wb_symbol,
  input  logic [11:0]                  load_write_enable,
  input  logic [6:0]                   load_write_address,
  input  logic [3:0][63:0]             load_write_data,
  output logic                         load_write_grant,
  output logic [11:0]                  read_enable,
  output logic [11:0][6:0]             read_address,
  output logic [11:0]                  write_enable,
  output logic [11:0][6:0]             write_address,
  output logic [11:0][63:0]            write_data
);

  // WRITE-BACK CHECKS
  // Each unit writes back its checks in issue order, and every iteration runs
  // all 128 checks, so a counter per unit follows the check being written.
  logic [N_CNU-1:0][6:0] wb_check;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < N_CNU; unit++) begin
      if (!rst_n) begin
        wb_check[unit] <= 7'(unit);
      end else if (wb_valid[unit]) begin
        wb_check[unit] <= wb_check[unit] + 7'(N_CNU);
      end
    end
  end

  // Rows are formed per unit ahead of the selection, to keep the adders off
  // the path from the write-back strobe.
  logic [N_CNU-1:0][11:0][5:0] wb_row;
  logic [11:0][5:0]            wb_selected_row;
  logic [11:0][63:0]           wb_selected_symbol;

  always_comb begin
    for (int unit = 0; unit < N_CNU; unit++) begin
      for (int j = 0; j < 12; j++) begin
        wb_row[unit][j] = wb_check[unit][5:0] + SHIFT[wb_check[unit][6]][j];
      end
    end
  end

  always_comb begin
    wb_selected_row = wb_row[0];
    wb_selected_symbol = wb_symbol[0];
    for (int unit = 1; unit < N_CNU; unit++) begin
      if (wb_valid[unit]) begin
        wb_selected_row = wb_row[unit];
        wb_selected_symbol = wb_symbol[unit];
      end
    end
  end

  // PORT SELECTION
  // Check issue and write-back take their fixed cycles, the output reader and
  // the loader take the others.
  logic wb_any;

  assign wb_any = |wb_valid;
  assign output_read_grant = !issue_valid;
  assign load_write_grant = !wb_any;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      read_enable[j] = issue_valid | output_read_valid;
      if (issue_valid) begin
        read_address[j] = {decode_slot, issue_check[5:0] + SHIFT[issue_check[6]][j]};
      end else begin
        read_address[j] = output_read_address;
      end

      write_enable[j] = wb_any | load_write_enable[j];
      if (wb_any) begin
        write_address[j] = {decode_slot, wb_selected_row[j]};
        write_data[j] = wb_selected_symbol[j];
      end else begin
        write_address[j] = load_write_address;
        write_data[j] = load_write_data[j % 4];
      end
    end
  end

endmodule

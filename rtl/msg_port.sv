// Port addresses of the two check banks, with both halves of each message.
module msg_port #(
  parameter int N_CNU = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    message_read_valid,
  input  logic                    message_read_half,
  input  logic [6:0]              message_read_check,
  input  logic [N_CNU-1:0]        message_valid,
  input  logic [N_CNU-1:0][127:0] message,
  output logic [1:0]              read_enable,
  output logic [1:0][6:0]         read_address,
  output logic [1:0]              write_enable,
  output logic [1:0][6:0]         write_address,
  output logic [1:0][63:0]        write_data
);

  // READS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = message_read_valid && (message_read_check[0] == 1'(bank));
      read_address[bank] = {message_read_check[6:1], message_read_half};
    end
  end

  // MESSAGE CHECKS
  // Messages leave each unit in issue order, so a counter per unit names the check.
  logic [N_CNU-1:0][6:0]  message_check;
  logic [N_CNU-1:0]       upper_valid;
  logic [N_CNU-1:0][6:0]  upper_check;
  logic [N_CNU-1:0][63:0] upper_data;

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < N_CNU; unit++) begin
      if (!rst_n) begin
        message_check[unit] <= 7'(unit);
        upper_valid[unit] <= 1'b0;
      end else begin
        upper_valid[unit] <= message_valid[unit];
        if (message_valid[unit]) begin
          message_check[unit] <= message_check[unit] + 7'(N_CNU);
        end
      end
    end
  end

  // The upper half is written one cycle after the lower one.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < N_CNU; unit++) begin
      if (message_valid[unit]) begin
        upper_check[unit] <= message_check[unit];
        upper_data[unit] <= message[unit][127:64];
      end
    end
  end

  // WRITES
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_enable[bank] = 1'b0;
      write_address[bank] = {message_check[0][6:1], 1'b0};
      write_data[bank] = message[0][63:0];
      for (int unit = 0; unit < N_CNU; unit++) begin
        if (message_valid[unit] && message_check[unit][0] == 1'(bank)) begin
          write_enable[bank] = 1'b1;
          write_address[bank] = {message_check[unit][6:1], 1'b0};
          write_data[bank] = message[unit][63:0];
        end
        if (upper_valid[unit] && upper_check[unit][0] == 1'(bank)) begin
          write_enable[bank] = 1'b1;
          write_address[bank] = {upper_check[unit][6:1], 1'b1};
          write_data[bank] = upper_data[unit];
        end
      end
    end
  end

endmodule

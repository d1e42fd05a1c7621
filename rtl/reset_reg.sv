// Registered copy of a synchronous active-low reset port.
module reset_reg (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
  end

endmodule

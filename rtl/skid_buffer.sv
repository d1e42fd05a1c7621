// Two-entry stream buffer with a registered ready toward its source.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_next,   // source may be accepted next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_fire;
  logic             main_load;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;
  assign main_load = out_fire | !out_valid;
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid | in_fire);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next & accept_next;
    end
  end

  // DATA
  // The spare register follows the input while it is empty, so out_ready
  // only enables the output register.
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule

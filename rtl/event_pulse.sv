// Stretches a one-cycle core event into a pulse of exactly two core cycles.
module event_pulse (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,
  output logic pulse
);

  logic first;

  // A pulse that has started is finished even when a reset arrives, so the
  // other clock domain never sees a pulse of one core cycle.
  always_ff @(posedge clk) begin
    first <= event_in & rst_n;
    pulse <= first | (event_in & rst_n);
  end

endmodule

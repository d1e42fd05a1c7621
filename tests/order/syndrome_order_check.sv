// Checker bound into every check-node unit that holds each check's eight syndromes to distinct values and cost order.
module syndrome_order_check
  import ldpc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [CNU_LATENCY:0] stage,
  input logic [15:0]          syndrome,
  input logic [127:0]         message
);

  // EMITTED SYNDROMES
  // The syndrome register holds slot k in the cycle of stage 7 + k, one slot per cycle.
  logic [SLOTS-1:0][15:0] emitted;

  always @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (rst_n && stage[7 + k]) begin
        emitted[k] <= syndrome;
      end
    end
  end

  // CHECK AT MESSAGE VALID
  int checks = 0;
  int failures = 0;
  int shown = 0;

  function automatic string fault(input logic [SLOTS-1:0][15:0] slots, input logic [127:0] stored);
    for (int k = 0; k < SLOTS; k++) begin
      if (stored[16*k +: 16] !== slots[k]) begin
        return $sformatf("slot %0d stored as %04h but emitted as %04h", k, stored[16*k +: 16], slots[k]);
      end
    end

    if (slots[0][15:12] != TAG_S0 || slots[0][11:6] != 6'd0) begin
      return $sformatf("slot 0 is %04h, not S0 at cost 0", slots[0]);
    end

    for (int k = 1; k < SLOTS; k++) begin
      if (slots[k][11:6] < slots[k-1][11:6]) begin
        return $sformatf("slot %0d cost %0d after slot %0d cost %0d", k, slots[k][11:6], k - 1, slots[k-1][11:6]);
      end
    end

    for (int later = 1; later < SLOTS; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (slots[later][15:12] != TAG_EMPTY && slots[earlier][15:12] != TAG_EMPTY
            && slots[later][5:0] == slots[earlier][5:0]) begin
          return $sformatf("slots %0d and %0d both hold gf %0d", earlier, later, slots[later][5:0]);
        end
      end
    end
    return "";
  endfunction

  always @(posedge clk) begin
    if (rst_n && stage[15]) begin
      string text;

      checks++;
      text = fault(emitted, message);
      if (text != "") begin
        failures++;
        if (shown < 10) begin
          shown++;
          $error("SYNDROME ORDER check %0d: %s (message %032h)", checks, text, message);
        end
      end
    end
  end

  // SUMMARY
  // The runner reads this line, and a run that prints none or counts no check fails there.
  final begin
    $display("SYNDROME ORDER %m: %0d checks, %0d failed", checks, failures);
  end

endmodule

bind cnu syndrome_order_check u_syndrome_order_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .stage    (stage),
  .syndrome (u_bubble_cn.syndrome),
  .message  (message)
);

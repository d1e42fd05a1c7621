// Shift-mode testbench that applies one byte a cycle to the eight scan inputs and records the scan outputs.

`ifndef TB_DUT
`define TB_DUT ldpc_dec
`endif

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;    // 100 MHz shift on both clocks

  // CLOCKS
  // Both clocks run at the shift rate with coincident rising edges at 5, 15, 25 ns.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  always #(PERIOD_NS / 2.0) begin
    core_clk = !core_clk;
    axi_clk = !axi_clk;
  end

  // DUT
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] m_axis_dec_tdata;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_bresp;
  logic [1:0] s_axil_rresp;
  logic s_axis_llr_tready, m_axis_dec_tvalid, m_axis_dec_tlast;
  logic s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq;

  `TB_DUT dut (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (1'b0),
    .axi_rst_n         (1'b0),
    .s_axis_llr_tdata  (96'd0),
    .s_axis_llr_tvalid (1'b0),
    .s_axis_llr_tlast  (1'b0),
    .s_axis_llr_tready (s_axis_llr_tready),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .m_axis_dec_tready (1'b0),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b0),
    .irq               (irq),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // SHIFT
  // Each byte is applied at the falling edge and the outputs are sampled 1 ns before the next
  // rising edge, so the zero-delay cell models see no race.
  string stimulus_path;
  string response_path;
  int stimulus_file;
  int response_file;
  int cycles = 0;
  logic [7:0] value;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "scan shift: +stimulus= and +response= are required");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    response_file = $fopen(response_path, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "scan shift: cannot open %s or %s", stimulus_path, response_path);
    end

    while ($fscanf(stimulus_file, "%h\n", value) == 1) begin
      scan_in = value;
      #(PERIOD_NS / 2.0 - 1.0);
      $fwrite(response_file, "%b %b\n", scan_in, scan_out);
      cycles++;
      #(PERIOD_NS / 2.0 + 1.0);
    end

    $fclose(stimulus_file);
    $fclose(response_file);
    $display("scan shift: %0d cycles applied", cycles);
    $finish;
  end

endmodule

// Four-state testbench that resets both domains from an unknown start and checks that no control output is unknown under traffic.

`ifndef TB_DUT
`define TB_DUT ldpc_dec
`endif

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 16;
  localparam int FRAME_BEATS = 192;
  localparam int SHORT_BEATS = 20;
  localparam int DECISION_PACKET = 61;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MAX_REPORTS = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h010;
  localparam logic [11:0] REG_UNMAPPED = 12'hFFC;

  // CLOCKS
  // axi_clk toggles on every core rising edge, so its rising edges fall on core rising edges.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // DUT
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [95:0] s_axis_llr_tdata = '0;
  logic s_axis_llr_tvalid = 1'b0;
  logic s_axis_llr_tlast = 1'b0;
  logic s_axis_llr_tready;
  logic [63:0] m_axis_dec_tdata;
  logic m_axis_dec_tvalid;
  logic m_axis_dec_tlast;
  logic m_axis_dec_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;
  logic [7:0] scan_out;

  `TB_DUT dut (
    .core_clk          (core_clk),
    .axi_clk           (axi_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_n         (axi_rst_n),
    .s_axis_llr_tdata  (s_axis_llr_tdata),
    .s_axis_llr_tvalid (s_axis_llr_tvalid),
    .s_axis_llr_tlast  (s_axis_llr_tlast),
    .s_axis_llr_tready (s_axis_llr_tready),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .m_axis_dec_tready (m_axis_dec_tready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  // RANDOM NUMBERS
  // An own generator keeps the sequence the same in every simulator.
  logic [31:0] random_state = 32'h1F2E_3D4C;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // CONTROL OUTPUTS
  typedef struct packed {
    logic       llr_tready;
    logic       dec_tvalid;
    logic       dec_tlast;
    logic       awready;
    logic       wready;
    logic       bvalid;
    logic [1:0] bresp;
    logic       arready;
    logic       rvalid;
    logic [1:0] rresp;
    logic       irq;
    logic [7:0] scan_out;
  } controls_t;

  function automatic controls_t controls();
    return '{s_axis_llr_tready, m_axis_dec_tvalid, m_axis_dec_tlast, s_axil_awready, s_axil_wready,
             s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq, scan_out};
  endfunction

  typedef string names_t [$];

  function automatic names_t unknown_names(input controls_t value);
    names_t names;
    if ($isunknown(value.llr_tready)) names.push_back("s_axis_llr_tready");
    if ($isunknown(value.dec_tvalid)) names.push_back("m_axis_dec_tvalid");
    if ($isunknown(value.dec_tlast)) names.push_back("m_axis_dec_tlast");
    if ($isunknown(value.awready)) names.push_back("s_axil_awready");
    if ($isunknown(value.wready)) names.push_back("s_axil_wready");
    if ($isunknown(value.bvalid)) names.push_back("s_axil_bvalid");
    if ($isunknown(value.bresp)) names.push_back("s_axil_bresp");
    if ($isunknown(value.arready)) names.push_back("s_axil_arready");
    if ($isunknown(value.rvalid)) names.push_back("s_axil_rvalid");
    if ($isunknown(value.rresp)) names.push_back("s_axil_rresp");
    if ($isunknown(value.irq)) names.push_back("irq");
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(value.scan_out[chain])) names.push_back($sformatf("scan_out[%0d]", chain));
    end
    return names;
  endfunction

  function automatic string joined(input names_t names);
    string text = "";
    foreach (names[i]) text = {text, i ? " " : "", names[i]};
    return text;
  endfunction

  // TRAFFIC PLAN
  // Two whole frames with a short one between them, which is dropped and raises the dropped interrupt.
  int frame_beats [3] = '{FRAME_BEATS, SHORT_BEATS, FRAME_BEATS};
  int frame = 0;
  int beat = 0;

  typedef struct {
    logic       write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t accesses [$];
  logic access_open = 1'b0;          // address or data phase still offered
  logic access_waiting = 1'b0;       // response still due

  initial begin
    accesses.push_back('{1'b0, REG_ID, 32'h0});
    accesses.push_back('{1'b1, REG_CTRL, 32'h0000_0102});
    accesses.push_back('{1'b1, REG_IRQ_ENABLE, 32'h0000_0003});
    accesses.push_back('{1'b1, REG_UNMAPPED, 32'hFFFF_FFFF});
    accesses.push_back('{1'b0, REG_UNMAPPED, 32'h0});
    accesses.push_back('{1'b0, REG_CTRL, 32'h0});
  end

  // COUNTS
  int cycle = 0;
  int checked = 0;
  int unknown_cycles = 0;
  int first_known = -1;
  int beats_taken = 0;
  int decision_beats = 0;
  int packets = 0;
  int writes_done = 0;
  int reads_done = 0;
  int irq_cycles = 0;
  logic reset_done = 1'b0;
  logic finishing = 1'b0;
  controls_t sampled;
  logic axi_edge;
  logic taken;
  logic [31:0] read_data;
  int unknown_count [string];
  int last_unknown [string];

  // STIMULUS AND CHECK
  // Inputs change at the falling core edge. Outputs and handshakes are sampled 0.1 ns before the
  // next rising edge, and a transfer counts if both sides were high at that sample.
  initial begin
    while (cycle < CYCLE_LIMIT) begin
      @(negedge core_clk);
      cycle++;

      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end

      // STREAM IN
      taken = reset_done && s_axis_llr_tvalid && sampled.llr_tready;
      if (taken) begin
        beats_taken++;
        beat++;
        if (beat == frame_beats[frame]) begin
          beat = 0;
          frame++;
        end
      end
      if (!s_axis_llr_tvalid || taken) begin
        s_axis_llr_tvalid = reset_done && frame < 3 && chance(80);
        s_axis_llr_tdata = {next_random(), next_random(), next_random()};
        s_axis_llr_tlast = s_axis_llr_tvalid && beat == frame_beats[frame] - 1;
      end

      // DECISIONS OUT
      if (reset_done && m_axis_dec_tready && sampled.dec_tvalid) begin
        decision_beats++;
        packets += sampled.dec_tlast;
      end
      m_axis_dec_tready = reset_done && chance(70);

      // AXI4-LITE
      // Transfers count only at rising edges of axi_clk, which the next core edge is when axi_clk is low.
      if (axi_edge && reset_done) begin
        if (access_open && (accesses[0].write ? sampled.awready && sampled.wready : sampled.arready)) begin
          access_open = 1'b0;
          access_waiting = 1'b1;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_arvalid = 1'b0;
        end else if (access_waiting && s_axil_bready && sampled.bvalid) begin
          $display("xprop: cycle %0d: write 0x%03h = %08h, response %0d", cycle, accesses[0].address,
                   accesses[0].data, sampled.bresp);
          access_waiting = 1'b0;
          writes_done++;
          void'(accesses.pop_front());
        end else if (access_waiting && s_axil_rready && sampled.rvalid) begin
          $display("xprop: cycle %0d: read 0x%03h = %08h, response %0d", cycle, accesses[0].address,
                   read_data, sampled.rresp);
          access_waiting = 1'b0;
          reads_done++;
          void'(accesses.pop_front());
        end
        if (!access_open && !access_waiting && accesses.size() > 0 && chance(50)) begin
          access_open = 1'b1;
          s_axil_awaddr = accesses[0].address;
          s_axil_araddr = accesses[0].address;
          s_axil_wdata = accesses[0].data;
          s_axil_wstrb = 4'hF;
          s_axil_awvalid = accesses[0].write;
          s_axil_wvalid = accesses[0].write;
          s_axil_arvalid = !accesses[0].write;
        end
        s_axil_bready = chance(60);
        s_axil_rready = chance(60);
      end

      // Once the decisions are out, the status is read and the interrupts are cleared.
      if (!finishing && packets >= 3 && frame == 3 && accesses.size() == 0 && !access_open && !access_waiting) begin
        finishing = 1'b1;
        accesses.push_back('{1'b0, REG_IRQ_STATUS, 32'h0});
        accesses.push_back('{1'b0, REG_FRAMES_DECODED, 32'h0});
        accesses.push_back('{1'b1, REG_IRQ_STATUS, 32'h0000_0003});
        accesses.push_back('{1'b0, REG_IRQ_STATUS, 32'h0});
      end
      if (finishing && accesses.size() == 0) begin
        break;
      end

      #(PERIOD_NS / 2.0 - 0.1);
      axi_edge = (axi_clk == 1'b0);
      sampled = controls();
      read_data = s_axil_rdata;
      if (cycle >= RESET_CYCLES) begin
        reset_done = 1'b1;
        checked++;
        irq_cycles += (sampled.irq === 1'b1);
        if ($isunknown(sampled)) begin
          names_t names = unknown_names(sampled);
          unknown_cycles++;
          foreach (names[i]) begin
            unknown_count[names[i]]++;
            last_unknown[names[i]] = cycle;
          end
          if (unknown_cycles <= MAX_REPORTS) begin
            $display("xprop: cycle %0d: unknown: %s", cycle, joined(names));
          end
        end
      end
      if (first_known < 0 && !$isunknown(sampled)) begin
        first_known = cycle;
      end
    end

    // SUMMARY
    $display("xprop: %0d cycles after reset checked, %0d with an unknown control output", checked, unknown_cycles);
    $display("xprop: all control outputs first known in cycle %0d, reset released after cycle %0d",
             first_known, RESET_CYCLES);
    $display("xprop: %0d soft-input beats taken, %0d decision beats in %0d packets, %0d writes, %0d reads, irq high %0d cycles",
             beats_taken, decision_beats, packets, writes_done, reads_done, irq_cycles);
    foreach (unknown_count[name]) begin
      $display("xprop: %0s unknown in %0d cycles, the last %0d", name, unknown_count[name], last_unknown[name]);
    end
    if (unknown_cycles > 0) begin
      $fatal(1, "xprop: FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    end
    if (!finishing || accesses.size() > 0 || packets < 3 || irq_cycles == 0) begin
      $fatal(1, "xprop: FAIL: the traffic did not complete within %0d cycles", CYCLE_LIMIT);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule

// Testbench of the decoder's round-trip figure with a frame loading behind, and of its drop count around a core reset.
`ifndef TOP_DUT
`define TOP_DUT ldpc_dec_dual
`endif

module top_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h010;
  localparam logic [11:0] REG_FRAMES_DROPPED = 12'h014;
  localparam logic [11:0] REG_PERF_ROUND_TRIP = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
  localparam logic [31:0] CTRL_FOUR = 32'h0000_0004;       // four iterations, early stop off
  localparam logic [31:0] ROUND_TRIP_CYCLES = 32'd22;
  localparam int          FRAME_BEATS = 192;
  localparam int          CASE_LINES = 4096;
  localparam int          WAIT_LIMIT = 20000;

  // CLOCKS
  // Both clocks come from one loop, so every axi edge falls on a core edge.
  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  int unsigned cycle = 0;

  initial begin
    forever begin
      #5;
      cycle++;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #5;
      core_clk = 1'b0;
    end
  end

  // DEVICE
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [95:0] s_axis_llr_tdata = '0;
  logic        s_axis_llr_tvalid = 1'b0;
  logic        s_axis_llr_tlast = 1'b0;
  logic        s_axis_llr_tready;
  logic [63:0] m_axis_dec_tdata;
  logic        m_axis_dec_tvalid;
  logic        m_axis_dec_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic [7:0]  scan_out;

  `TOP_DUT dut (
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
    .m_axis_dec_tready (1'b1),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (4'hF),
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

  // ERRORS
  int checks = 0;
  int failed = 0;

  task automatic bench_stop(input string reason);
    $fatal(1, "top_tb: %s at cycle %0d", reason, cycle);
  endtask

  task automatic expect_value(input string name, input string text, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      failed++;
      $display("MISMATCH %s: %s %0d, expected %0d", name, text, got, want);
    end
  endtask

  // DECISION STREAM
  // Always ready, so a beat seen at the falling edge is taken at the next rising edge. Status
  // beats are counted, so the bench knows when the output is idle.
  int packets;

  initial begin
    packets = 0;
    forever begin
      @(negedge core_clk);
      if (m_axis_dec_tvalid && m_axis_dec_tlast) begin
        packets++;
      end
    end
  end

  // SOFT INPUT
  // Beats are read from a case file of the testbench vectors: bits [99:97] are 0 on a beat and 7
  // on the end mark, bit 96 is tlast.
  logic [99:0] case_in [CASE_LINES];
  int          beats = 0;

  task automatic load_case(input string path);
    for (int n = 0; n < CASE_LINES; n++) begin
      case_in[n] = '1;
    end
    $readmemh(path, case_in);
    while (beats < CASE_LINES && case_in[beats][99:97] === 3'b000) begin
      beats++;
    end
    if (beats == 0) begin
      bench_stop($sformatf("%s holds no beats", path));
    end
    if (beats == CASE_LINES || case_in[beats][99:97] !== 3'b111) begin
      bench_stop($sformatf("%s: line %0d is neither a beat nor the end mark", path, beats));
    end
    for (int frame = 0; frame < 3; frame++) begin
      for (int n = 0; n < FRAME_BEATS; n++) begin
        if (FRAME_BEATS * frame + n >= beats || case_in[FRAME_BEATS * frame + n][96] !== (n == FRAME_BEATS - 1)) begin
          bench_stop($sformatf("%s: frame %0d is not %0d beats long", path, frame, FRAME_BEATS));
        end
      end
    end
  endtask

  // A beat is taken at the rising edge after a falling edge that sees tready high. taken_cycle
  // holds the cycle counter of that edge for every beat sent.
  int unsigned taken_cycle [$];

  task automatic offer(input int line, input logic last);
    s_axis_llr_tdata = case_in[line][95:0];
    s_axis_llr_tlast = last;
    s_axis_llr_tvalid = 1'b1;
  endtask

  task automatic wait_taken();
    int waited = 0;

    while (s_axis_llr_tready !== 1'b1) begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        bench_stop("soft-input beat not taken");
      end
    end
    @(negedge core_clk);
    taken_cycle.push_back(cycle);
  endtask

  task automatic send(input int first, input int count);
    for (int n = 0; n < count; n++) begin
      offer(first + n, case_in[first + n][96]);
      wait_taken();
    end
    s_axis_llr_tvalid = 1'b0;
    s_axis_llr_tlast = 1'b0;
  endtask

  // REGISTER ACCESS
  // Requests change at the falling core edge ahead of an axi edge. The readies are registers, so
  // their level there tells whether that axi edge takes the request.
  task automatic axi_point();
    do begin
      @(negedge core_clk);
    end while (axi_clk);
  endtask

  task automatic axi_wait(input logic ready, input string what);
    int waited = 0;

    while (ready !== 1'b1) begin
      axi_point();
      if (++waited > WAIT_LIMIT) begin
        bench_stop($sformatf("no %s", what));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;

    axi_point();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(s_axil_awready && s_axil_wready)) begin
      axi_point();
      if (++waited > WAIT_LIMIT) begin
        bench_stop("write address not taken");
      end
    end
    axi_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      axi_point();
      if (++waited > WAIT_LIMIT) begin
        bench_stop("no write response");
      end
    end
    if (s_axil_bresp !== 2'b00) begin
      bench_stop($sformatf("write of %03h answered with %b", address, s_axil_bresp));
    end
    axi_point();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;

    axi_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1) begin
      axi_point();
      if (++waited > WAIT_LIMIT) begin
        bench_stop("read address not taken");
      end
    end
    axi_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      axi_point();
      if (++waited > WAIT_LIMIT) begin
        bench_stop("no read data");
      end
    end
    if (s_axil_rresp !== 2'b00) begin
      bench_stop($sformatf("read of %03h answered with %b", address, s_axil_rresp));
    end
    data = s_axil_rdata;
    axi_point();
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_decoded(input logic [31:0] count);
    logic [31:0] decoded;
    int          polls = 0;

    do begin
      read_register(REG_FRAMES_DECODED, decoded);
      if (++polls > WAIT_LIMIT) begin
        bench_stop($sformatf("frame %0d never decoded", count));
      end
    end while (decoded < count);
    if (decoded != count) begin
      bench_stop($sformatf("%0d frames decoded while waiting for frame %0d", decoded, count));
    end
  endtask

  // ROUND TRIP WITH A FRAME LOADING BEHIND
  // Frame 0 starts from an idle decoder and frame 1 follows it without a gap, so the loader writes
  // frame 1 into symbol bank 0 while the first check of frame 0 is on its way round. The figure is
  // read between the two done events, while it still describes frame 0.
  task automatic run_round_trip();
    logic [31:0] value;
    int          first;

    write_register(REG_CTRL, CTRL_FOUR);
    first = taken_cycle.size();
    send(0, 2 * FRAME_BEATS);
    if (taken_cycle[first + FRAME_BEATS] - taken_cycle[first + FRAME_BEATS - 1] > 4
        || taken_cycle[first + 2 * FRAME_BEATS - 1] - taken_cycle[first + FRAME_BEATS - 1] < 60) begin
      bench_stop("frame 1 did not load right behind frame 0");
    end

    wait_decoded(1);
    read_register(REG_PERF_ROUND_TRIP, value);
    expect_value("round trip", "PERF_ROUND_TRIP after frame 0", value, ROUND_TRIP_CYCLES);
    read_register(REG_FRAMES_DECODED, value);
    if (value != 1) begin
      bench_stop("frame 1 was decoded before the figure of frame 0 was read");
    end

    wait_decoded(2);
    read_register(REG_PERF_ROUND_TRIP, value);
    expect_value("round trip", "PERF_ROUND_TRIP after frame 1", value, ROUND_TRIP_CYCLES);
  endtask

  // DROP AROUND A CORE RESET
  // The reset is sampled first at the edge E0 that takes beat 2 of a short frame. The tlast beat is
  // offered in the first cycle of reset and held. The port is not ready then, so the beat is taken
  // only after the release, as a one-beat frame, and exactly one drop is counted. A drop seen
  // inside the core in that first reset cycle must raise no event. Both axi phases of E0 are run,
  // because an event pulse of one core cycle is seen only by an axi edge that happens to meet it.
  task automatic run_reset_drop(input bit axi_edge);
    string       name;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int unsigned release_cycle;
    int          waited;
    int          first;

    name = axi_edge ? "reset drop, E0 on an axi edge" : "reset drop, E0 between axi edges";
    write_register(REG_IRQ_STATUS, 32'h7);
    read_register(REG_FRAMES_DROPPED, dropped_before);

    first = 2 * FRAME_BEATS;
    send(first, 2);
    waited = 0;
    do begin
      @(negedge core_clk);
      if (++waited > WAIT_LIMIT) begin
        bench_stop("soft input never ready ahead of the core reset");
      end
    end while (s_axis_llr_tready !== 1'b1 || (axi_clk == 1'b0) != axi_edge);
    offer(first + 2, 1'b0);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    taken_cycle.push_back(cycle);

    offer(first + 3, 1'b1);
    repeat (3) begin
      if (s_axis_llr_tready !== 1'b0) begin
        bench_stop("soft input ready during the core reset");
      end
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    release_cycle = cycle + 1;
    wait_taken();
    s_axis_llr_tvalid = 1'b0;
    s_axis_llr_tlast = 1'b0;
    if (taken_cycle[$] <= release_cycle) begin
      bench_stop("tlast beat taken before the core reset was released");
    end

    repeat (40) @(negedge core_clk);
    read_register(REG_FRAMES_DROPPED, dropped_after);
    expect_value(name, "FRAMES_DROPPED rose by", dropped_after - dropped_before, 32'd1);
  endtask

  // SEQUENCE
  initial begin
    string       path;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/workload_in.hex";
    end
    load_case(path);
    $display("top_tb: %0d beats from %s", beats, path);

    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    read_register(REG_ID, value);
    if (value !== ID_VALUE) begin
      bench_stop($sformatf("ID reads %08h", value));
    end

    // a reset ends with the aborted status beat, which must be out before the frames
    if (packets != 1) begin
      bench_stop($sformatf("%0d status beats after the reset", packets));
    end
    run_round_trip();
    repeat (200) @(negedge core_clk);
    if (packets != 3) begin
      bench_stop($sformatf("%0d decision packets after two frames", packets - 1));
    end
    run_reset_drop(1'b1);
    run_reset_drop(1'b0);

    $display("top_tb: %0d passed, %0d failed", checks - failed, failed);
    if (checks == 0) begin
      $fatal(1, "top_tb: nothing was checked");
    end
    if (failed != 0) begin
      $fatal(1, "top_tb: %0d failed check(s)", failed);
    end
    $finish;
  end

endmodule

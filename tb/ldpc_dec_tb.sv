// DESIGN UNDER TEST
`ifndef TB_DUT
`define TB_DUT ldpc_dec
`endif
`ifndef TB_ITERATION_CYCLES
`define TB_ITERATION_CYCLES 1054
`endif

module ldpc_dec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES_DECODED = 12'h010;
  localparam logic [11:0] REG_FRAMES_DROPPED = 12'h014;
  localparam logic [11:0] REG_LAST_FRAME = 12'h018;
  localparam logic [11:0] REG_PERF_ITERATION = 12'h01C;
  localparam logic [11:0] REG_PERF_ROUND_TRIP = 12'h020;
  localparam logic [11:0] REG_PERF_CHECK_INTERVAL = 12'h024;
  localparam logic [11:0] REG_FRAMES_FAILED = 12'h028;    // revision 1.1

  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;        // revision 1.1
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_010A;
  localparam logic [31:0] CTRL_PARTIAL = 32'h0000_0102;    // two iterations, early stop on
  localparam logic [31:0] CTRL_MASK = 32'h0000_011F;
  localparam logic [31:0] CTRL_THREE = 32'h0000_0103;      // max_iter 3, early stop on, as the noisy vectors
  localparam logic [31:0] IRQ_MASK = 32'h0000_0007;        // done, dropped and failed
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // STREAM FORMATS
  localparam int FRAME_BEATS = 192;
  localparam int DECISION_BEATS = 60;
  localparam int INFO_BITS = 3840;
  localparam logic [64:0] ABORT_BEAT = {1'b1, 64'h200};
  localparam logic [64:0] ALL_BUT_CONVERGED = {1'b1, 64'hFFFF_FFFF_FFFF_FEFF};

  // PERF REGISTERS OF A DECODED FRAME
  // An iteration takes 2 x (issue span + 22 + 1) cycles. The issue span is 504 cycles with one
  // unit (1,054 per iteration) and 252 with two (550), so a derivative top sets TB_ITERATION_CYCLES.
  localparam logic [31:0] ITERATION_CYCLES = 32'(`TB_ITERATION_CYCLES);
  localparam logic [31:0] ROUND_TRIP_CYCLES = 32'd22;
  localparam logic [31:0] CHECK_INTERVAL_CYCLES = 32'd8;

  localparam int CASE_IN_LINES = 4096;
  localparam int CASE_OUT_LINES = 2048;
  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int MAX_SEQUENCE = 256;
  localparam int MAX_ERRORS = 20;
  localparam int unsigned WATCHDOG_CYCLES = 300000;

  // CLOCKS AND RESETS
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;
  real quarter_ns = 0.278;
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int unsigned cycle = 0;            // core rising edges so far
  int unsigned axi_cycle = 0;        // axi rising edges so far
  logic core_rst_seen = 1'b0;        // core_rst_n at the last core edge
  logic axi_rst_seen = 1'b0;         // axi_rst_n at the last axi edge

  // DUT PORTS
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
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCK GENERATOR
  // Both clocks come from one loop, so every axi edge falls exactly on a core edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = low_ns / 2.0;
    forever begin
      #(low_ns);
      core_rst_seen = core_rst_n;
      if (!axi_clk) begin
        axi_rst_seen = axi_rst_n;
        axi_cycle++;
      end
      cycle++;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // ERRORS
  logic verbose = 1'b0;
  int errors = 0;
  string first_error = "";
  string test_name = "workload";

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL %0s: %0s", test_name, reason);
    $fatal(1, "ldpc_dec_tb stopped at cycle %0d", cycle);
  endtask

  task automatic report_error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("ERROR cycle %0d: %0s", cycle, message);
    if (errors >= MAX_ERRORS)
      bench_fail($sformatf("%0d errors, the first: %0s", errors, first_error));
  endtask

  // RANDOM NUMBERS
  // An own generator keeps the seeded sequence identical in every simulator.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // TEST VECTORS
  string cases_dir = "tests/cases";
  logic [99:0] case_in [0:CASE_IN_LINES-1];
  logic [67:0] case_out [0:CASE_OUT_LINES-1];
  logic [96:0] in_memory [0:IN_DEPTH-1];
  logic [64:0] out_memory [0:OUT_DEPTH-1];
  int in_used = 0;
  int out_used = 0;
  int frame_first [$];
  int frame_length [$];
  string frame_name [$];
  int packet_first [$];
  string packet_name [$];

  int case_first_frame [string];
  int case_frames [string];
  int case_first_packet [string];
  int case_packets [string];

  task automatic load_case(input string name);
    string path;
    int beats;
    int start;
    int first_frame;
    int frames;
    int first_packet;
    int packets;

    for (int i = 0; i < CASE_IN_LINES; i++)
      case_in[i] = '1;
    for (int i = 0; i < CASE_OUT_LINES; i++)
      case_out[i] = '1;

    path = {cases_dir, "/", name, "_in.hex"};
    $readmemh(path, case_in);
    beats = 0;
    while (beats < CASE_IN_LINES && case_in[beats][99:97] === 3'b000)
      beats++;
    if (beats == 0 || beats == CASE_IN_LINES || case_in[beats][99:97] !== 3'b111)
      bench_fail($sformatf("%0s: line %0d is neither a beat nor the end mark", path, beats));

    first_frame = frame_first.size();
    frames = 0;
    start = 0;
    for (int i = 0; i < beats; i++) begin
      in_memory[in_used + i] = case_in[i][96:0];
      if (case_in[i][96]) begin
        frame_first.push_back(in_used + start);
        frame_length.push_back(i + 1 - start);
        frame_name.push_back($sformatf("%0s frame %0d", name, frames));
        frames++;
        start = i + 1;
      end
    end
    if (start != beats)
      bench_fail($sformatf("%0s: the last %0d beats have no tlast", path, beats - start));
    in_used += beats;

    path = {cases_dir, "/", name, "_out.hex"};
    $readmemh(path, case_out);
    beats = 0;
    while (beats < CASE_OUT_LINES && case_out[beats][67:65] === 3'b000)
      beats++;
    if (beats == 0 || beats == CASE_OUT_LINES || case_out[beats][67:65] !== 3'b111)
      bench_fail($sformatf("%0s: line %0d is neither a beat nor the end mark", path, beats));

    first_packet = packet_first.size();
    packets = 0;
    start = 0;
    for (int i = 0; i < beats; i++) begin
      out_memory[out_used + i] = case_out[i][64:0];
      if (case_out[i][64]) begin
        if (i + 1 - start != DECISION_BEATS + 1)
          bench_fail($sformatf("%0s: packet %0d has %0d beats", path, packets, i + 1 - start));
        packet_first.push_back(out_used + start);
        packet_name.push_back($sformatf("%0s frame %0d", name, packets));
        packets++;
        start = i + 1;
      end
    end
    if (start != beats)
      bench_fail($sformatf("%0s: the last %0d beats have no tlast", path, beats - start));
    out_used += beats;
    case_first_frame[name] = first_frame;
    case_frames[name] = frames;
    case_first_packet[name] = first_packet;
    case_packets[name] = packets;
    $display("INFO case %0s: %0d input frames, %0d output packets", name, frames, packets);
  endtask

  task automatic find_case(input string name, output int first_frame, output int frames, output int first_packet,
                           output int packets);
    if (!case_frames.exists(name))
      bench_fail($sformatf("case %0s not loaded", name));
    first_frame = case_first_frame[name];
    frames = case_frames[name];
    first_packet = case_first_packet[name];
    packets = case_packets[name];
  endtask

  function automatic logic [63:0] packet_status(input int packet);
    return out_memory[packet_first[packet] + DECISION_BEATS][63:0];
  endfunction

  // Packets whose status beat in the vectors has converged = 0. Each of their frames sets IRQ_STATUS.failed
  // and counts in FRAMES_FAILED.
  function automatic int failing_packets(input int first, input int count);
    logic [63:0] status;
    int failing;

    failing = 0;
    for (int p = 0; p < count; p++) begin
      status = packet_status(first + p);
      if (!status[8])
        failing++;
    end
    return failing;
  endfunction

  function automatic logic [63:0] make_status(input int frame_number, input int iterations);
    return {32'h0, frame_number[15:0], 11'h0, iterations[4:0]};
  endfunction

  function automatic string status_text(input logic [63:0] status);
    return $sformatf("iterations %0d converged %0d aborted %0d frame %0d",
                     status[4:0], status[8], status[9], status[31:16]);
  endfunction

  // INPUT DRIVER
  logic [96:0] send_beat [$];
  int send_sequence [$];
  int sequences = 0;
  string sequence_name [0:MAX_SEQUENCE-1];
  int sequence_length [0:MAX_SEQUENCE-1];
  int sequence_taken [0:MAX_SEQUENCE-1];
  int unsigned sequence_first_cycle [0:MAX_SEQUENCE-1];
  int unsigned sequence_last_cycle [0:MAX_SEQUENCE-1];
  int sequence_packet [0:MAX_SEQUENCE-1];     // expected packet, or -1 for a dropped frame
  int input_gap_percent = 0;
  int unsigned send_not_before = 0;
  logic input_offered = 1'b0;
  int beats_taken = 0;

  function automatic int send_frame(input int frame, input int beats, input string name);
    int sequence_number;

    sequence_number = sequences;
    sequences++;
    sequence_name[sequence_number] = name;
    sequence_length[sequence_number] = beats;
    sequence_taken[sequence_number] = 0;
    sequence_first_cycle[sequence_number] = 0;
    sequence_last_cycle[sequence_number] = 0;
    sequence_packet[sequence_number] = -1;
    for (int b = 0; b < beats; b++) begin
      logic [96:0] beat;
      beat = in_memory[frame_first[frame] + b];
      beat[96] = (b == beats - 1);
      send_beat.push_back(beat);
      send_sequence.push_back(sequence_number);
    end
    return sequence_number;
  endfunction

  function automatic int send_whole(input int frame);
    return send_frame(frame, frame_length[frame], frame_name[frame]);
  endfunction

  // A run of one-beat frames, each with tlast, under one sequence number.
  function automatic int send_runts(input int frame, input int count);
    int sequence_number;
    logic [96:0] beat;

    sequence_number = sequences;
    sequences++;
    sequence_name[sequence_number] = $sformatf("%0d one-beat frames", count);
    sequence_length[sequence_number] = 1;
    sequence_taken[sequence_number] = 0;
    sequence_first_cycle[sequence_number] = 0;
    sequence_last_cycle[sequence_number] = 0;
    sequence_packet[sequence_number] = -1;
    beat = in_memory[frame_first[frame]];
    beat[96] = 1'b1;
    repeat (count) begin
      send_beat.push_back(beat);
      send_sequence.push_back(sequence_number);
    end
    return sequence_number;
  endfunction

  function automatic void drive_input();
    if (!input_offered && send_beat.size() > 0 && cycle >= send_not_before && !chance(input_gap_percent))
      input_offered = 1'b1;
    s_axis_llr_tvalid = input_offered;
    if (input_offered) begin
      s_axis_llr_tdata = send_beat[0][95:0];
      s_axis_llr_tlast = send_beat[0][96];
    end else begin
      s_axis_llr_tlast = 1'b0;
    end
  endfunction

  // DECISION CHECKER
  logic [64:0] expect_beat [$];
  logic [64:0] expect_mask [$];
  string expect_name [$];
  int expect_index [$];
  int decision_beats = DECISION_BEATS;
  int decision_ready_percent = 100;
  logic hold_decisions = 1'b0;
  logic output_stalled = 1'b0;
  logic [64:0] stalled_beat = '0;
  int packets = 0;
  int packet_beats = 0;
  int unsigned packet_first_cycle [0:MAX_SEQUENCE-1];
  logic [63:0] packet_seen_status [0:MAX_SEQUENCE-1];

  function automatic void expect_one(input logic [64:0] beat, input logic [64:0] mask, input string name,
                                     input int index);
    expect_beat.push_back(beat);
    expect_mask.push_back(mask);
    expect_name.push_back(name);
    expect_index.push_back(index);
  endfunction

  function automatic void expect_none();
    expect_beat.delete();
    expect_mask.delete();
    expect_name.delete();
    expect_index.delete();
  endfunction

  function automatic void expect_packet(input int packet, input int frame_number, input string name);
    logic [64:0] beat;

    for (int b = 0; b < decision_beats; b++)
      expect_one(out_memory[packet_first[packet] + b], '1, name, b);
    beat = out_memory[packet_first[packet] + decision_beats];
    beat[31:16] = frame_number[15:0];
    expect_one(beat, '1, name, decision_beats);
  endfunction

  // Decisions are not compared, only the packet shape and the status fields in mask.
  function automatic void expect_status_only(input logic [63:0] status, input logic [64:0] mask, input string name);
    for (int b = 0; b < decision_beats; b++)
      expect_one('0, {1'b1, 64'h0}, name, b);
    expect_one({1'b1, status}, mask, name, decision_beats);
  endfunction

  task automatic receive_beat(input logic [64:0] beat, input int unsigned stamp);
    logic [64:0] want;
    logic [64:0] mask;
    string name;
    int index;

    if (expect_beat.size() == 0) begin
      report_error($sformatf("decision beat with none expected: tlast %b tdata %h", beat[64], beat[63:0]));
    end else begin
      want = expect_beat.pop_front();
      mask = expect_mask.pop_front();
      name = expect_name.pop_front();
      index = expect_index.pop_front();
      if (((beat ^ want) & mask) !== '0) begin
        if (want[64])
          report_error($sformatf("%0s beat %0d: expected tlast 1, %0s (%h), got tlast %b, %0s (%h)", name, index,
                                 status_text(want[63:0]), want[63:0] & mask[63:0], beat[64],
                                 status_text(beat[63:0]), beat[63:0]));
        else
          report_error($sformatf("%0s beat %0d: expected tlast 0 tdata %h, got tlast %b tdata %h", name, index,
                                 want[63:0], beat[64], beat[63:0]));
      end
    end

    if (packet_beats == 0 && packets < MAX_SEQUENCE)
      packet_first_cycle[packets] = stamp;
    packet_beats++;
    if (beat[64]) begin
      if (verbose)
        $display("INFO cycle %0d: packet %0d out from cycle %0d, %0s", stamp, packets,
                 packets < MAX_SEQUENCE ? packet_first_cycle[packets] : 0, status_text(beat[63:0]));
      if (packets < MAX_SEQUENCE)
        packet_seen_status[packets] = beat[63:0];
      packets++;
      packet_beats = 0;
    end
  endtask

  // CYCLE MONITOR
  // Inputs change on the falling core edge, and outputs are sampled a quarter period later,
  // so a handshake seen here takes place at the next rising edge in every simulator.
  logic x_check_armed = 1'b0;
  logic drop_gap_check = 1'b0;
  logic drop_gap_due = 1'b0;
  logic irq_must_stay_low = 1'b0;
  logic write_busy = 1'b0;
  logic read_busy = 1'b0;
  logic split_write_active = 1'b0;   // awready and wready may differ while one beat waits
  logic irq_was_high = 1'b0;
  int irq_rises = 0;
  int unsigned irq_rise_edge = 0;    // axi edge after which irq last rose
  int unsigned irq_rise_cycle = 0;   // core edge after which irq last rose

  task automatic sample_cycle();
    int unsigned stamp;
    int sequence_number;
    logic [96:0] beat;

    stamp = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      bench_fail($sformatf("watchdog: %0d cycles, %0d beats still to send, %0d decision beats still expected",
                           cycle, send_beat.size(), expect_beat.size()));

    if (x_check_armed && $isunknown({s_axis_llr_tready, m_axis_dec_tvalid, m_axis_dec_tlast, s_axil_awready,
                                     s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq,
                                     s_axil_bresp, s_axil_rresp, scan_out}))
      report_error($sformatf("control output unknown: tready %b tvalid %b tlast %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b bresp %b rresp %b scan_out %b",
                             s_axis_llr_tready, m_axis_dec_tvalid, m_axis_dec_tlast, s_axil_awready, s_axil_wready,
                             s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq, s_axil_bresp, s_axil_rresp, scan_out));

    if (x_check_armed && !split_write_active && s_axil_awready !== s_axil_wready)
      report_error($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));

    // reset windows
    if (cycle >= 2 && !core_rst_seen && (s_axis_llr_tready !== 1'b0 || m_axis_dec_tvalid !== 1'b0))
      report_error($sformatf("core reset in force, but s_axis_llr_tready %b m_axis_dec_tvalid %b",
                             s_axis_llr_tready, m_axis_dec_tvalid));
    if (axi_cycle >= 2 && !axi_rst_seen
        && {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} !== 6'b0)
      report_error($sformatf("axi reset in force, but awready %b wready %b bvalid %b arready %b rvalid %b irq %b",
                             s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq));

    // register responses
    if (s_axil_bvalid === 1'b1 && !write_busy)
      report_error("s_axil_bvalid with no write outstanding");
    if (s_axil_rvalid === 1'b1 && !read_busy)
      report_error("s_axil_rvalid with no read outstanding");
    if (irq_must_stay_low && irq !== 1'b0)
      report_error("irq raised with no event since it was cleared");
    if (irq === 1'b1 && !irq_was_high) begin
      irq_rises++;
      irq_rise_edge = axi_cycle;
      irq_rise_cycle = cycle;
    end
    irq_was_high = irq === 1'b1;

    // soft input
    if (drop_gap_due && s_axis_llr_tready !== 1'b0)
      report_error("s_axis_llr_tready high in the cycle after the tlast of a dropped frame");
    drop_gap_due = 1'b0;
    if (s_axis_llr_tvalid && s_axis_llr_tready === 1'b1) begin
      beat = send_beat.pop_front();
      sequence_number = send_sequence.pop_front();
      if (sequence_taken[sequence_number] == 0)
        sequence_first_cycle[sequence_number] = stamp;
      sequence_taken[sequence_number]++;
      beats_taken++;
      if (beat[96]) begin
        sequence_last_cycle[sequence_number] = stamp;
        if (verbose)
          $display("INFO cycle %0d: %0s taken from cycle %0d", stamp, sequence_name[sequence_number],
                   sequence_first_cycle[sequence_number]);
        drop_gap_due = drop_gap_check && sequence_length[sequence_number] != FRAME_BEATS;
      end
      input_offered = 1'b0;
    end

    // decisions
    if (!core_rst_seen) begin
      output_stalled = 1'b0;
    end else begin
      if (output_stalled && (m_axis_dec_tvalid !== 1'b1 || {m_axis_dec_tlast, m_axis_dec_tdata} !== stalled_beat))
        report_error($sformatf("decision beat changed while stalled: held tlast %b tdata %h, now tvalid %b tlast %b tdata %h",
                               stalled_beat[64], stalled_beat[63:0], m_axis_dec_tvalid, m_axis_dec_tlast,
                               m_axis_dec_tdata));
      output_stalled = m_axis_dec_tvalid === 1'b1 && !m_axis_dec_tready;
      stalled_beat = {m_axis_dec_tlast, m_axis_dec_tdata};
      if (m_axis_dec_tvalid === 1'b1 && m_axis_dec_tready)
        receive_beat({m_axis_dec_tlast, m_axis_dec_tdata}, stamp);
    end
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      drive_input();
      m_axis_dec_tready = !hold_decisions && (decision_ready_percent >= 100 || chance(decision_ready_percent));
      if (cycle >= 6)
        x_check_armed = 1'b1;
      #(quarter_ns);
      sample_cycle();
    end
  end

  // AXI4-LITE MASTER
  // One process serves each channel, and the access tasks only hand over requests. A request made at an
  // axi point is offered in that same axi cycle, a quarter of the low phase later.
  int unsigned write_accept_cycle = 0;
  int unsigned read_accept_cycle = 0;
  int response_delay = 0;
  logic write_pending = 1'b0;
  logic [11:0] posted_write_address = '0;
  logic [31:0] posted_write_data = '0;
  logic [3:0] posted_write_strobe = '0;
  logic [1:0] posted_write_response = '0;
  logic write_check = 1'b0;
  logic [1:0] write_want = '0;
  string write_when = "";
  logic read_pending = 1'b0;
  logic read_check_response = 1'b0;
  logic read_check_data = 1'b0;
  logic [1:0] read_want_response = '0;
  logic [31:0] read_want_data = '0;
  string read_when = "";
  logic [11:0] posted_read_address = '0;
  logic [31:0] posted_read_data = '0;
  logic [1:0] posted_read_response = '0;

  // An axi point is the falling core edge half a core period ahead of an axi rising edge.
  task automatic axi_point();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_points(input int count);
    repeat (count)
      axi_point();
  endtask

  task automatic axi_step();
    axi_point();
    #(quarter_ns / 2.0);
  endtask

  initial begin
    logic address_taken;
    logic data_taken;
    int waited;

    forever begin
      axi_step();
      if (write_pending) begin
        write_busy = 1'b1;
        s_axil_awaddr = posted_write_address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = posted_write_data;
        s_axil_wstrb = posted_write_strobe;
        s_axil_wvalid = 1'b1;
        s_axil_bready = response_delay == 0;
        address_taken = 1'b0;
        data_taken = 1'b0;
        waited = 0;
        while (!(address_taken && data_taken)) begin
          #(quarter_ns / 2.0);
          if (s_axil_awvalid && s_axil_awready === 1'b1) begin
            address_taken = 1'b1;
            write_accept_cycle = axi_cycle + 1;
          end
          if (s_axil_wvalid && s_axil_wready === 1'b1)
            data_taken = 1'b1;
          axi_step();
          if (address_taken)
            s_axil_awvalid = 1'b0;
          if (data_taken)
            s_axil_wvalid = 1'b0;
          waited++;
          if (waited > 200)
            bench_fail($sformatf("write to %h not accepted in 200 axi cycles", posted_write_address));
        end

        forever begin
          #(quarter_ns / 2.0);
          if (s_axil_bvalid === 1'b1)
            break;
          axi_step();
          waited++;
          if (waited > 200)
            bench_fail($sformatf("no write response from %h in 200 axi cycles", posted_write_address));
        end
        posted_write_response = s_axil_bresp;

        if (response_delay > 0) begin
          repeat (response_delay) begin
            axi_step();
            #(quarter_ns / 2.0);
            if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== posted_write_response)
              report_error($sformatf("write response from %h not held: bvalid %b bresp %b", posted_write_address,
                                     s_axil_bvalid, s_axil_bresp));
          end
          axi_step();
          s_axil_bready = 1'b1;
        end
        axi_step();
        s_axil_bready = 1'b0;
        if (write_check && posted_write_response !== write_want)
          report_error($sformatf("%0s: write of %h to %0s answered %b, expected %b", write_when, posted_write_data,
                                 register_name(posted_write_address), posted_write_response, write_want));
        write_busy = 1'b0;
        write_pending = 1'b0;
      end
    end
  end

  initial begin
    int waited;

    forever begin
      axi_step();
      if (read_pending) begin
        read_busy = 1'b1;
        s_axil_araddr = posted_read_address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = response_delay == 0;
        waited = 0;
        forever begin
          #(quarter_ns / 2.0);
          if (s_axil_arready === 1'b1)
            break;
          axi_step();
          waited++;
          if (waited > 200)
            bench_fail($sformatf("read of %h not accepted in 200 axi cycles", posted_read_address));
        end
        read_accept_cycle = axi_cycle + 1;
        axi_step();
        s_axil_arvalid = 1'b0;

        forever begin
          #(quarter_ns / 2.0);
          if (s_axil_rvalid === 1'b1)
            break;
          axi_step();
          waited++;
          if (waited > 200)
            bench_fail($sformatf("no read data from %h in 200 axi cycles", posted_read_address));
        end
        posted_read_data = s_axil_rdata;
        posted_read_response = s_axil_rresp;

        if (response_delay > 0) begin
          repeat (response_delay) begin
            axi_step();
            #(quarter_ns / 2.0);
            if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== posted_read_data || s_axil_rresp !== posted_read_response)
              report_error($sformatf("read data from %h not held: rvalid %b rdata %h rresp %b", posted_read_address,
                                     s_axil_rvalid, s_axil_rdata, s_axil_rresp));
          end
          axi_step();
          s_axil_rready = 1'b1;
        end
        axi_step();
        s_axil_rready = 1'b0;
        if ((read_check_response && posted_read_response !== read_want_response)
            || (read_check_data && posted_read_data !== read_want_data))
          report_error($sformatf("%0s: %0s reads %h (response %b), expected %h (response %b)", read_when,
                                 register_name(posted_read_address), posted_read_data, posted_read_response,
                                 read_want_data, read_want_response));
        read_busy = 1'b0;
        read_pending = 1'b0;
      end
    end
  end

  task automatic post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic check, input logic [1:0] want, input string when);
    posted_write_address = address;
    posted_write_data = data;
    posted_write_strobe = strobe;
    write_check = check;
    write_want = want;
    write_when = when;
    write_pending = 1'b1;
    wait (!write_pending);
  endtask

  task automatic post_read(input logic [11:0] address, input logic check_response, input logic check_data,
                           input logic [1:0] want_response, input logic [31:0] want_data, input string when);
    posted_read_address = address;
    read_check_response = check_response;
    read_check_data = check_data;
    read_want_response = want_response;
    read_want_data = want_data;
    read_when = when;
    read_pending = 1'b1;
    wait (!read_pending);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    post_write(address, data, strobe, 1'b0, RESP_OKAY, "");
    response = posted_write_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    post_read(address, 1'b0, 1'b0, RESP_OKAY, '0, "");
    data = posted_read_data;
    response = posted_read_response;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_FRAMES_DECODED: return "FRAMES_DECODED";
      REG_FRAMES_DROPPED: return "FRAMES_DROPPED";
      REG_LAST_FRAME: return "LAST_FRAME";
      REG_PERF_ITERATION: return "PERF_ITERATION";
      REG_PERF_ROUND_TRIP: return "PERF_ROUND_TRIP";
      REG_PERF_CHECK_INTERVAL: return "PERF_CHECK_INTERVAL";
      REG_FRAMES_FAILED: return "FRAMES_FAILED";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    post_write(address, data, 4'hF, 1'b1, RESP_OKAY, "register write");
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    post_read(address, 1'b1, 1'b0, RESP_OKAY, '0, "register read");
    data = posted_read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string when);
    post_read(address, 1'b1, 1'b1, RESP_OKAY, want, when);
  endtask

  // The PERF registers hold the measurements of the last decoded frame, which are the same for every frame.
  task automatic expect_perf(input string when);
    expect_register(REG_PERF_ITERATION, ITERATION_CYCLES, when);
    expect_register(REG_PERF_ROUND_TRIP, ROUND_TRIP_CYCLES, when);
    expect_register(REG_PERF_CHECK_INTERVAL, CHECK_INTERVAL_CYCLES, when);
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_packets(input int count, input string what);
    int unsigned start;

    start = cycle;
    while (packets < count) begin
      @(negedge core_clk);
      if (cycle - start > 60000)
        bench_fail($sformatf("time-out waiting for %0s: %0d of %0d packets after %0d cycles", what, packets, count,
                             cycle - start));
    end
  endtask

  task automatic wait_taken(input int sequence_number, input int count, input string what);
    int unsigned start;

    start = cycle;
    while (sequence_taken[sequence_number] < count) begin
      @(negedge core_clk);
      if (cycle - start > 60000)
        bench_fail($sformatf("time-out waiting for %0s: %0d of %0d beats of %0s taken", what,
                             sequence_taken[sequence_number], count, sequence_name[sequence_number]));
    end
  endtask

  task automatic wait_drained(input string what);
    int unsigned start;

    start = cycle;
    while (send_beat.size() > 0 || expect_beat.size() > 0) begin
      @(negedge core_clk);
      if (cycle - start > 100000)
        bench_fail($sformatf("time-out waiting for %0s: %0d beats to send, %0d decision beats expected", what,
                             send_beat.size(), expect_beat.size()));
    end
  endtask

  task automatic wait_irq(input logic level, input int limit, input string what);
    int unsigned start;

    start = cycle;
    while (irq !== level) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        bench_fail($sformatf("time-out waiting for irq %b: %0s", level, what));
    end
  endtask

  // RESET
  // Every core reset is followed by one aborted status beat, which the packet count leaves out.
  task automatic reset_all();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(16);
    axi_point();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    expect_one(ABORT_BEAT, '1, "status after reset", 0);
    wait_packets(1, "the status beat after reset");
    packets = 0;
  endtask

  // CASE RUNS
  task automatic run_case(input string name, input logic [31:0] control, input int gap_percent,
                          input int ready_percent);
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int dropped;
    int decoded;
    int failed;

    find_case(name, first_frame, frames, first_packet, count);
    write_register(REG_CTRL, control);
    write_register(REG_IRQ_ENABLE, 32'h3);
    input_gap_percent = gap_percent;
    decision_ready_percent = ready_percent;
    dropped = 0;
    decoded = 0;
    for (int f = 0; f < frames; f++) begin
      void'(send_whole(first_frame + f));
      if (frame_length[first_frame + f] == FRAME_BEATS) begin
        if (decoded >= count)
          bench_fail($sformatf("case %0s has more whole frames than output packets", name));
        expect_packet(first_packet + decoded, decoded, packet_name[first_packet + decoded]);
        decoded++;
      end else begin
        dropped++;
      end
    end
    if (decoded != count)
      bench_fail($sformatf("case %0s has %0d whole frames and %0d output packets", name, decoded, count));
    failed = failing_packets(first_packet, count);

    wait_drained({name, " decisions"});
    wait_irq(1'b1, 200, "event of the last frame");
    expect_register(REG_FRAMES_DECODED, decoded, name);
    expect_register(REG_FRAMES_DROPPED, dropped, name);
    expect_register(REG_FRAMES_FAILED, failed, name);
    expect_register(REG_IRQ_STATUS, {29'h0, failed != 0, dropped != 0, 1'b1}, name);
    expect_register(REG_LAST_FRAME, {23'h0, packet_seen_status[packets - 1][8], 3'h0,
                                     packet_seen_status[packets - 1][4:0]}, name);
    expect_perf(name);
    $display("INFO %0s: %0d frames decoded, %0d dropped, %0d failed", name, decoded, dropped, failed);
  endtask

  task automatic run_nonconverge();
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int extrinsic_count;
    int frame_number;
    logic [63:0] status;

    find_case("noisy", first_frame, frames, first_packet, count);
    for (int p = 0; p < count; p++) begin
      status = packet_status(first_packet + p);
      if (status[9:0] !== 10'h003)
        bench_fail($sformatf("noisy frame %0d is not a 3-iteration miss in the vectors: %0s", p, status_text(status)));
    end
    write_register(REG_CTRL, 32'h0000_0103);
    expect_register(REG_CTRL, 32'h0000_0103, "max_iter 3");
    for (int f = 0; f < frames; f++) begin
      void'(send_whole(first_frame + f));
      expect_packet(first_packet + f, f, packet_name[first_packet + f]);
    end
    wait_drained("noisy decisions");
    for (int p = 0; p < count; p++)
      if (packet_seen_status[p][9:0] !== 10'h003)
        report_error($sformatf("noisy frame %0d: %0s, expected 3 iterations without convergence", p,
                               status_text(packet_seen_status[p])));
    expect_register(REG_LAST_FRAME, 32'h0000_0003, "after the noisy frames");
    expect_register(REG_FRAMES_DECODED, count, "after the noisy frames");
    expect_register(REG_FRAMES_FAILED, count, "after the noisy frames");
    expect_register(REG_IRQ_STATUS, 32'h5, "after the noisy frames");
    expect_perf("after the noisy frames");

    // Frames far below the working point, in which write-backs of every lane keep four extrinsic entries
    // and none of the VN candidates. Stopped after three iterations, the decisions show those values.
    find_case("extrinsic", first_frame, frames, first_packet, extrinsic_count);
    if (extrinsic_count != frames)
      bench_fail("extrinsic input frames and output packets differ in number");
    for (int f = 0; f < frames; f++) begin
      void'(send_whole(first_frame + f));
      expect_packet(first_packet + f, count + f, packet_name[first_packet + f]);
    end
    wait_drained("extrinsic decisions");
    status = packet_status(first_packet + frames - 1);
    expect_register(REG_LAST_FRAME, {23'h0, status[8], 3'h0, status[4:0]}, "after the extrinsic frames");
    expect_register(REG_FRAMES_DECODED, count + frames, "after the extrinsic frames");
    expect_register(REG_FRAMES_FAILED, count + failing_packets(first_packet, frames), "after the extrinsic frames");
    expect_perf("after the extrinsic frames");

    frame_number = count + frames;
    run_failing_and_converging(frame_number);
    run_failed_beside_dropped(frame_number);
  endtask

  // FAILING AND CONVERGING FRAMES BACK TO BACK
  // A failing frame, a converging one and a failing one again, each loaded while the frame ahead decodes, so
  // that the decoder decides them back to back. The registers are read after each done event, and IRQ_STATUS
  // is cleared before the next one. With only failed enabled, irq rises for the first failing frame and stays
  // low for the converging one; with only done enabled, it rises for the second failing frame. A read taken at
  // the axi edge after an irq rise returns the status as that rise left it, so it shows failed set with done
  // at the first rise and done set with failed at the last.
  task automatic run_failing_and_converging(inout int frame_number);
    int noisy_first;
    int noisy_frames;
    int noisy_packet;
    int noisy_count;
    int work_first;
    int work_frames;
    int work_packet;
    int work_count;
    int quick;
    int packets_before;
    int sequence_numbers [0:2];
    logic [31:0] decoded_before;
    logic [31:0] failed_before;
    logic [63:0] status;

    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
    find_case("workload", work_first, work_frames, work_packet, work_count);
    if (noisy_count < 2 || noisy_frames != noisy_count || failing_packets(noisy_packet, noisy_count) != noisy_count)
      bench_fail("the noisy vectors do not hold two whole frames that fail");
    // A frame that converges within 3 iterations gives the same result whichever max_iter it samples.
    quick = -1;
    for (int p = 0; p < work_count && quick < 0; p++) begin
      status = packet_status(work_packet + p);
      if (status[8] && status[4:0] <= 3)
        quick = p;
    end
    if (quick < 0)
      bench_fail("no workload frame converges within 3 iterations");

    write_register(REG_CTRL, CTRL_THREE);
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h4);
    read_register(REG_FRAMES_DECODED, decoded_before);
    read_register(REG_FRAMES_FAILED, failed_before);
    packets_before = packets;
    sequence_numbers[0] = send_whole(noisy_first);
    expect_packet(noisy_packet, frame_number, packet_name[noisy_packet]);
    sequence_numbers[1] = send_whole(work_first + quick);
    expect_packet(work_packet + quick, frame_number + 1, packet_name[work_packet + quick]);
    sequence_numbers[2] = send_whole(noisy_first + 1);
    expect_packet(noisy_packet + 1, frame_number + 2, packet_name[noisy_packet + 1]);
    frame_number += 3;

    // failing frame ahead of a converging one
    wait_irq(1'b1, 20000, "failed event of the failing frame ahead of a converging one");
    expect_register(REG_IRQ_STATUS, 32'h5, "failing frame ahead of a converging one, read at the failed irq");
    if (read_accept_cycle != irq_rise_edge + 1)
      report_error($sformatf("IRQ_STATUS read at axi edge %0d, planned for the edge after the irq rise at %0d",
                             read_accept_cycle, irq_rise_edge));
    expect_register(REG_FRAMES_DECODED, decoded_before + 1, "failing frame ahead of a converging one");
    expect_register(REG_FRAMES_FAILED, failed_before + 1, "failing frame ahead of a converging one");
    expect_register(REG_LAST_FRAME, 32'h0000_0003, "failing frame ahead of a converging one");
    write_register(REG_IRQ_STATUS, 32'h5);
    axi_points(2);
    if (irq !== 1'b0)
      report_error("irq high after IRQ_STATUS done and failed were cleared");
    irq_must_stay_low = 1'b1;

    // converging frame between the two failing ones
    wait_packets(packets_before + 2, "the converging frame between two failing ones");
    expect_register(REG_IRQ_STATUS, 32'h1, "converging frame behind a failing one");
    expect_register(REG_FRAMES_DECODED, decoded_before + 2, "converging frame behind a failing one");
    expect_register(REG_FRAMES_FAILED, failed_before + 1, "converging frame behind a failing one");
    status = packet_status(work_packet + quick);
    expect_register(REG_LAST_FRAME, {23'h0, status[8], 3'h0, status[4:0]}, "converging frame behind a failing one");
    write_register(REG_IRQ_STATUS, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h1);
    axi_points(2);
    irq_must_stay_low = 1'b0;

    // failing frame behind a converging one
    wait_irq(1'b1, 20000, "done event of the failing frame behind a converging one");
    expect_register(REG_IRQ_STATUS, 32'h5, "failing frame behind a converging one, read at the done irq");
    if (read_accept_cycle != irq_rise_edge + 1)
      report_error($sformatf("IRQ_STATUS read at axi edge %0d, planned for the edge after the irq rise at %0d",
                             read_accept_cycle, irq_rise_edge));
    expect_register(REG_FRAMES_DECODED, decoded_before + 3, "failing frame behind a converging one");
    expect_register(REG_FRAMES_FAILED, failed_before + 2, "failing frame behind a converging one");
    expect_register(REG_LAST_FRAME, 32'h0000_0003, "failing frame behind a converging one");
    wait_drained("failing and converging frames back to back");
    for (int i = 1; i < 3; i++)
      if (sequence_last_cycle[sequence_numbers[i]] > packet_first_cycle[packets_before + i - 1])
        report_error($sformatf("%0s finished loading at cycle %0d, after the frame ahead was decided (its decisions from cycle %0d), so the two were not back to back",
                               sequence_name[sequence_numbers[i]], sequence_last_cycle[sequence_numbers[i]],
                               packet_first_cycle[packets_before + i - 1]));
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h0);
    $display("INFO failing, converging and failing frames decided back to back");
  endtask

  // FAILED AND DROPPED EVENTS AT ONE EDGE
  // A frame sent from an idle decoder at one schedule phase decides at the same cycle every time, and a dropped
  // frame raises its event a fixed number of cycles after its tlast. Reference runs of a failing frame and of a
  // one-beat frame give both times. The failing frame is then sent again, and the one-beat frame is offered so
  // that its tlast is taken that number of cycles ahead of the failing frame's done edge. The pair goes twice,
  // with only done and then only dropped enabled, so that irq shows that each event lands at that edge. Each
  // time the failing frame sets done and failed and counts as decoded and failed, and the drop sets dropped and
  // counts as dropped.
  task automatic run_failed_beside_dropped(inout int frame_number);
    int noisy_first;
    int noisy_frames;
    int noisy_packet;
    int noisy_count;
    int sequence_number;
    int short_number;
    int rises;
    int unsigned done_offset;
    int unsigned drop_offset;
    int unsigned done_edge;
    int unsigned tlast_edge;
    logic [31:0] decoded_before;
    logic [31:0] failed_before;
    logic [31:0] dropped_before;
    string enabled;
    string when;

    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
    write_register(REG_CTRL, CTRL_THREE);

    // the failing frame alone: its done edge after its first beat
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h1);
    rises = irq_rises;
    send_aligned(noisy_first, noisy_packet, frame_number, sequence_number);
    frame_number++;
    wait_irq_rises(rises + 1, "done of the failing reference frame");
    done_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
    wait_drained("the failing reference frame");

    // a one-beat frame alone: its dropped edge after its tlast
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h2);
    rises = irq_rises;
    short_number = send_frame(noisy_first + 1, 1, "one-beat reference frame");
    wait_irq_rises(rises + 1, "dropped event of the one-beat reference frame");
    drop_offset = irq_rise_cycle - sequence_last_cycle[short_number];
    $display("INFO failing frame done %0d core edges after its first beat, one-beat frame dropped %0d after its tlast",
             done_offset, drop_offset);

    for (int trial = 0; trial < 2; trial++) begin
      enabled = trial == 0 ? "done" : "dropped";
      when = {"failed and dropped events at one edge, ", enabled, " enabled"};
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      write_register(REG_IRQ_ENABLE, trial == 0 ? 32'h1 : 32'h2);
      read_register(REG_FRAMES_DECODED, decoded_before);
      read_register(REG_FRAMES_FAILED, failed_before);
      read_register(REG_FRAMES_DROPPED, dropped_before);
      rises = irq_rises;
      send_aligned(noisy_first, noisy_packet, frame_number, sequence_number);
      frame_number++;
      done_edge = sequence_first_cycle[sequence_number] + done_offset;
      tlast_edge = done_edge - drop_offset;
      wait_taken(sequence_number, FRAME_BEATS, "the failing frame to load");
      if (cycle + 2 > tlast_edge)
        bench_fail($sformatf("the failing frame loaded by cycle %0d, too late for a tlast at %0d", cycle, tlast_edge));
      send_not_before = tlast_edge - 1;
      short_number = send_frame(noisy_first + 1, 1, {"one-beat frame beside a failing frame, ", enabled, " enabled"});
      wait_irq_rises(rises + 1, {"the ", enabled, " event of the failing and the one-beat frame"});
      send_not_before = 0;
      if (sequence_last_cycle[short_number] != tlast_edge)
        report_error($sformatf("one-beat frame taken at core edge %0d, planned for %0d", sequence_last_cycle[short_number],
                               tlast_edge));
      if (irq_rise_cycle != done_edge)
        report_error($sformatf("%0s event at core edge %0d, the failing frame's done edge is %0d", enabled,
                               irq_rise_cycle, done_edge));
      wait_drained("the failing frame beside a dropped one");
      expect_register(REG_IRQ_STATUS, IRQ_MASK, when);
      expect_register(REG_FRAMES_DECODED, decoded_before + 1, when);
      expect_register(REG_FRAMES_FAILED, failed_before + 1, when);
      expect_register(REG_FRAMES_DROPPED, dropped_before + 1, when);
      if (irq !== 1'b1)
        report_error({"irq low after ", when});
    end
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h0);
    $display("INFO failed and dropped events met at core edge %0d", done_edge);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int first_frame;
    int frames;
    int first_packet;
    int count;
    logic [31:0] perf_iteration;
    logic [31:0] perf_round_trip;
    logic [31:0] perf_check_interval;
    int unsigned start_cycle;
    int unsigned end_cycle;
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real points;
    real slope;
    real intercept;
    real residual;
    real worst;
    real span_us;
    int unsigned reference;
    int unsigned latency;
    int waits;
    int first_wait;
    int iterations;
    int iterations_low;
    int iterations_high;

    find_case("workload", first_frame, frames, first_packet, count);
    if (frames != count)
      bench_fail("workload input frames and output packets differ in number");
    for (int f = 0; f < frames; f++) begin
      void'(send_whole(first_frame + f));
      expect_packet(first_packet + f, f, packet_name[first_packet + f]);
    end
    wait_drained("workload decisions");
    end_cycle = cycle;
    start_cycle = sequence_first_cycle[0];

    read_register(REG_PERF_ITERATION, perf_iteration);
    read_register(REG_PERF_ROUND_TRIP, perf_round_trip);
    read_register(REG_PERF_CHECK_INTERVAL, perf_check_interval);
    expect_register(REG_FRAMES_DECODED, frames, "after the workload");
    expect_register(REG_FRAMES_FAILED, failing_packets(first_packet, frames), "after the workload");
    if (perf_iteration != ITERATION_CYCLES || perf_round_trip != ROUND_TRIP_CYCLES
        || perf_check_interval != CHECK_INTERVAL_CYCLES)
      report_error($sformatf("PERF registers read iteration %0d round trip %0d check interval %0d, expected %0d, %0d and %0d",
                             perf_iteration, perf_round_trip, perf_check_interval, ITERATION_CYCLES,
                             ROUND_TRIP_CYCLES, CHECK_INTERVAL_CYCLES));

    // Frames after the first wait for the decoder, so each is timed from the later of its last beat
    // and the first decision beat of the frame ahead.
    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    points = 0.0;
    iterations_low = 32;
    iterations_high = 0;
    for (int f = 1; f < frames; f++) begin
      reference = sequence_last_cycle[f] > packet_first_cycle[f - 1] ? sequence_last_cycle[f]
                                                                       : packet_first_cycle[f - 1];
      latency = packet_first_cycle[f] - reference;
      iterations = packet_seen_status[f][4:0];
      sum_x += iterations;
      sum_y += latency;
      sum_xx += iterations * iterations;
      sum_xy += real'(iterations) * real'(latency);
      points += 1.0;
      if (iterations < iterations_low)
        iterations_low = iterations;
      if (iterations > iterations_high)
        iterations_high = iterations;
    end
    if (iterations_low == iterations_high)
      bench_fail($sformatf("every workload frame after the first took %0d iterations, so the fit has no slope",
                           iterations_low));
    slope = (points * sum_xy - sum_x * sum_y) / (points * sum_xx - sum_x * sum_x);
    intercept = (sum_y - slope * sum_x) / points;
    worst = 0.0;
    for (int f = 1; f < frames; f++) begin
      reference = sequence_last_cycle[f] > packet_first_cycle[f - 1] ? sequence_last_cycle[f]
                                                                       : packet_first_cycle[f - 1];
      iterations = packet_seen_status[f][4:0];
      residual = real'(packet_first_cycle[f] - reference) - intercept - slope * iterations;
      if (residual < 0.0)
        residual = -residual;
      if (residual > worst)
        worst = residual;
    end
    // Each frame must load while the frame ahead decodes, or the decoder idles between frames.
    waits = 0;
    first_wait = 0;
    for (int f = 1; f < frames; f++)
      if (sequence_last_cycle[f] > packet_first_cycle[f - 1]) begin
        if (waits == 0)
          first_wait = f;
        waits++;
      end
    if (waits != 0)
      report_error($sformatf("%0d of %0d frames finished loading only after the frame ahead had been decoded (first: frame %0d, last beat at cycle %0d, decisions of frame %0d from cycle %0d)",
                             waits, frames - 1, first_wait, sequence_last_cycle[first_wait], first_wait - 1,
                             packet_first_cycle[first_wait - 1]));

    $display("INFO frame latency fit: %0.1f + %0.2f cycles per iteration, worst residual %0.1f cycles, iterations %0d to %0d",
             intercept, slope, worst, iterations_low, iterations_high);
    if (slope - perf_iteration > 8.0 || perf_iteration - slope > 8.0)
      report_error($sformatf("PERF_ITERATION reads %0d cycles, the frame latencies give %0.1f per iteration",
                             perf_iteration, slope));

    span_us = (end_cycle - start_cycle) * period_ns / 1000.0;
    $display("FIGURE iteration_cycles %0d", perf_iteration);
    $display("FIGURE round_trip_cycles %0d", perf_round_trip);
    $display("FIGURE check_interval_cycles %0d", perf_check_interval);
    $display("FIGURE throughput_mbps %0.1f", frames * INFO_BITS / span_us);
  endtask

  // CORE RESET
  function automatic int send_decoded(input int frame, input int packet, input int frame_number);
    int sequence_number;

    sequence_number = send_whole(frame);
    sequence_packet[sequence_number] = packet;
    expect_packet(packet, frame_number, packet_name[packet]);
    return sequence_number;
  endfunction

  // The beat taken at the edge that samples the reset still belongs to the frame in flight. From the next
  // cycle on, the aborted status beat is expected, then the frames not yet begun, counted from 0. A frame
  // cut by the reset ends as a short one.
  task automatic pulse_core_reset(output int unsigned release_cycle, output int restarted, output int cut);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    expect_none();
    expect_one(ABORT_BEAT, '1, "status after the core reset", 0);
    packet_beats = 0;
    restarted = 0;
    cut = 0;
    for (int s = 0; s < sequences; s++) begin
      if (sequence_taken[s] == 0 && sequence_packet[s] >= 0) begin
        expect_packet(sequence_packet[s], restarted, packet_name[sequence_packet[s]]);
        restarted++;
      end
      if (sequence_taken[s] > 0 && sequence_taken[s] < sequence_length[s])
        cut++;
    end
    wait_cycles(7);
    core_rst_n = 1'b1;
    release_cycle = cycle + 1;
    @(negedge core_clk);
  endtask

  // The port is sampled low at exactly one edge, so the core is held in reset for one cycle.
  task automatic one_cycle_core_reset();
    core_rst_n = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_none();
    expect_one(ABORT_BEAT, '1, "status after a one-cycle core reset", 0);
    packet_beats = 0;
  endtask

  task automatic run_reset_core();
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int loading;
    int unsigned release_cycle;
    int restarted;
    int cut;
    int decoded;
    int unsigned start;
    logic [31:0] decoded_before;
    logic [31:0] dropped_before;
    int sequence_number;
    int target;
    int quick;
    int unsigned rise_offset;
    int unsigned reset_edge;
    int rises;
    int first_counted;
    int packets_before;
    logic [31:0] status;
    int noisy_first;
    int noisy_frames;
    int noisy_packet;
    int noisy_count;
    int failed;
    int fail_first_counted;
    int fail_uncounted;

    find_case("workload", first_frame, frames, first_packet, count);
    write_register(REG_IRQ_ENABLE, 32'h3);
    for (int f = 0; f < 4; f++)
      void'(send_decoded(first_frame + f, first_packet + f, f));
    loading = 1;

    // first reset: one frame decoding, the next loading
    wait_taken(loading, 40, "the second frame to load");
    write_register(REG_CTRL, 32'h0000_011F);
    read_register(REG_FRAMES_DECODED, decoded_before);
    axi_points(2);
    irq_must_stay_low = 1'b1;
    wait_taken(loading, 100, "the second frame to load");
    if (packets != 0 || sequence_last_cycle[0] == 0)
      report_error("the first frame was not decoding when the core reset came");
    $display("INFO core reset at cycle %0d with %0d beats of %0s taken, the frame ahead decoding", cycle + 1,
             sequence_taken[loading], sequence_name[loading]);
    pulse_core_reset(release_cycle, restarted, cut);
    if (cut != 1)
      report_error($sformatf("%0d frames cut by the first core reset, expected the loading one", cut));

    expect_register(REG_IRQ_STATUS, 32'h0, "first cycle after the core reset");
    expect_register(REG_CTRL, 32'h0000_011F, "after the core reset");
    expect_register(REG_IRQ_ENABLE, 32'h3, "after the core reset");
    expect_register(REG_FRAMES_DECODED, decoded_before, "after the core reset");
    expect_register(REG_FRAMES_DROPPED, 32'h0, "after the core reset");
    write_register(REG_CTRL, CTRL_DEFAULT);

    wait_taken(loading, sequence_length[loading], "the rest of the interrupted frame");
    if (sequence_first_cycle[loading + 1] != 0)
      report_error("a frame after the reset was taken before the rest of the interrupted one");
    irq_must_stay_low = 1'b0;
    $display("INFO core reset released at cycle %0d, rest of the interrupted frame taken by cycle %0d", release_cycle,
             sequence_last_cycle[loading]);
    wait_drained("decisions after the first core reset");
    wait_irq(1'b1, 200, "events after the first core reset");
    decoded = decoded_before + restarted;
    expect_register(REG_FRAMES_DROPPED, cut, "after the rest of the interrupted frame");
    expect_register(REG_FRAMES_DECODED, decoded, "after the frames that follow the core reset");
    expect_register(REG_IRQ_STATUS, 32'h3, "after the frames that follow the core reset");
    expect_register(REG_FRAMES_FAILED, 32'h0, "after the frames that follow the core reset");

    // second reset: a decision packet half out
    for (int f = 4; f < 7; f++)
      void'(send_decoded(first_frame + f, first_packet + f, restarted + f - 4));
    start = cycle;
    while (packet_beats < 30) begin
      @(negedge core_clk);
      if (cycle - start > 40000)
        bench_fail("time-out waiting for the packet ahead of the second core reset");
    end
    decoded++;
    $display("INFO core reset at cycle %0d with %0d beats of a packet out", cycle + 1, packet_beats);
    pulse_core_reset(release_cycle, restarted, cut);
    wait_drained("decisions after the second core reset");
    decoded += restarted;
    expect_register(REG_FRAMES_DECODED, decoded, "after the second core reset");
    expect_register(REG_FRAMES_DROPPED, 32'h1 + cut, "after the second core reset");

    // resets around the tlast of a short frame
    // The reset is sampled at the edge that takes beat 4 (offset -1), the tlast on beat 5 (offset 0), or one or
    // two edges after the tlast. A tlast taken up to that edge raises its drop before the reset acts, and a
    // frame cut earlier leaves its tlast to a one-beat frame after the release, so each case counts one drop.
    for (int offset = -1; offset <= 2; offset++) begin
      read_register(REG_FRAMES_DROPPED, dropped_before);
      target = offset < 0 ? 4 : 5;
      sequence_number = send_frame(first_frame + 7, 6, $sformatf("short frame, reset offset %0d", offset));
      start = cycle;
      forever begin
        @(negedge core_clk);
        #(quarter_ns / 2.0);
        if (s_axis_llr_tvalid && s_axis_llr_tready === 1'b1 && sequence_taken[sequence_number] == target)
          break;
        if (cycle - start > 2000)
          bench_fail($sformatf("time-out waiting for beat %0d of the short frame", target));
      end
      if (offset > 0)
        wait_cycles(offset);
      pulse_core_reset(release_cycle, restarted, cut);
      if (restarted != 0 || cut != (offset < 0))
        report_error($sformatf("reset offset %0d: %0d frames restarted and %0d cut", offset, restarted, cut));
      wait_drained($sformatf("the short frame around a core reset at offset %0d", offset));
      wait_cycles(10);
      expect_register(REG_FRAMES_DROPPED, dropped_before + 1,
                      $sformatf("short frame around a core reset at offset %0d", offset));
    end
    expect_register(REG_FRAMES_DECODED, decoded, "after the resets around a short frame");

    // one-cycle resets before a done event
    // A frame sent from an idle decoder at one schedule phase decides at the same cycle every time. The first
    // gives the core edge after which irq rises, and the next ones meet a one-cycle reset 8 to 1 edges ahead
    // of it. A frame decided before the reset acts is counted and one that it cuts off is not, so along the
    // sweep the count may switch on once and never off again.
    quick = 0;
    for (int p = 0; p < count; p++)
      if (packet_status(first_packet + p) % 32 < packet_status(first_packet + quick) % 32)
        quick = p;
    write_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    rises = irq_rises;
    send_aligned(first_frame + quick, first_packet + quick, 0, sequence_number);
    wait_irq_rises(rises + 1, "done of the reference frame");
    rise_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
    wait_drained("the reference frame");
    expect_register(REG_IRQ_STATUS, 32'h1, "the converging reference frame");
    decoded++;
    first_counted = 0;
    for (int lead = 8; lead >= 1; lead--) begin
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      packets_before = packets;
      send_aligned(first_frame + quick, first_packet + quick, 0, sequence_number);
      reset_edge = sequence_first_cycle[sequence_number] + rise_offset - lead;
      while (cycle + 1 < reset_edge)
        @(negedge core_clk);
      if (packets != packets_before || packet_beats != 0)
        report_error($sformatf("decisions out before a one-cycle core reset %0d edges ahead of the done event", lead));
      one_cycle_core_reset();
      wait_drained($sformatf("the status beat after a one-cycle core reset %0d edges ahead of the done event", lead));
      wait_cycles(20);
      read_register(REG_IRQ_STATUS, status);
      expect_register(REG_FRAMES_DECODED, decoded + status[0],
                      $sformatf("one-cycle core reset %0d edges ahead of the done event", lead));
      if (status[2] !== 1'b0)
        report_error($sformatf("converging frame set IRQ_STATUS.failed (IRQ_STATUS %h) with a one-cycle core reset %0d edges ahead of its done event",
                               status, lead));
      if (verbose)
        $display("INFO one-cycle core reset at edge %0d, %0d ahead of the done event: counted %0d", reset_edge, lead,
                 status[0]);
      if (first_counted != 0 && !status[0])
        report_error($sformatf("frame not counted with a one-cycle core reset %0d edges ahead of the done event, but counted at %0d",
                               lead, first_counted));
      if (first_counted == 0 && status[0])
        first_counted = lead;
      decoded += status[0];
    end
    if (first_counted == 0 || first_counted == 8)
      report_error($sformatf("one-cycle core resets 8 to 1 edges ahead of the done event: the first counted frame at %0d",
                             first_counted));
    expect_register(REG_FRAMES_FAILED, 32'h0, "after the one-cycle core resets ahead of converging frames");

    // one-cycle resets before the done event of a failing frame
    // The noisy frame decides at max_iter 3 without converging. Its reference run gives the core edge after
    // which irq rises with only failed enabled, and the next runs meet a one-cycle reset from two edges more
    // to one edge less than the lead at which the converging frame first counted. A frame whose done event is
    // raised before the reset acts counts as decoded and as failed and sets both bits, although the pulse ends
    // after the reset; one that the reset cuts off counts in neither and sets neither bit. Along the sweep the
    // count switches on once, and one lead of each kind must come up.
    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
    if (failing_packets(noisy_packet, 1) != 1)
      bench_fail("noisy frame 0 converges in the vectors");
    write_register(REG_CTRL, CTRL_THREE);
    write_register(REG_IRQ_ENABLE, 32'h4);
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    rises = irq_rises;
    send_aligned(noisy_first, noisy_packet, 0, sequence_number);
    wait_irq_rises(rises + 1, "failed event of the failing reference frame");
    rise_offset = irq_rise_cycle - sequence_first_cycle[sequence_number];
    wait_drained("the failing reference frame");
    decoded++;
    failed = 1;
    expect_register(REG_IRQ_STATUS, 32'h5, "the failing reference frame");
    expect_register(REG_FRAMES_DECODED, decoded, "the failing reference frame");
    expect_register(REG_FRAMES_FAILED, failed, "the failing reference frame");
    fail_first_counted = 0;
    fail_uncounted = 0;
    for (int lead = first_counted + 2; lead >= 1 && lead >= first_counted - 1; lead--) begin
      write_register(REG_IRQ_STATUS, IRQ_MASK);
      packets_before = packets;
      send_aligned(noisy_first, noisy_packet, 0, sequence_number);
      reset_edge = sequence_first_cycle[sequence_number] + rise_offset - lead;
      while (cycle + 1 < reset_edge)
        @(negedge core_clk);
      if (packets != packets_before || packet_beats != 0)
        report_error($sformatf("decisions out before a one-cycle core reset %0d edges ahead of a failing frame's done event",
                               lead));
      one_cycle_core_reset();
      wait_drained($sformatf("the status beat after a one-cycle core reset %0d edges ahead of a failing frame's done event",
                             lead));
      wait_cycles(20);
      read_register(REG_IRQ_STATUS, status);
      if (status !== 32'h0 && status !== 32'h5)
        report_error($sformatf("failing frame with a one-cycle core reset %0d edges ahead of its done event: IRQ_STATUS %h, expected 5 (counted) or 0 (cut off)",
                               lead, status));
      expect_register(REG_FRAMES_DECODED, decoded + status[0],
                      $sformatf("failing frame, one-cycle core reset %0d edges ahead of its done event", lead));
      expect_register(REG_FRAMES_FAILED, failed + status[0],
                      $sformatf("failing frame, one-cycle core reset %0d edges ahead of its done event", lead));
      if (irq !== status[0])
        report_error($sformatf("irq %b with IRQ_STATUS %h and only failed enabled, one-cycle core reset %0d edges ahead of a failing frame's done event",
                               irq, status, lead));
      $display("INFO one-cycle core reset %0d edges ahead of a failing frame's done event: IRQ_STATUS %h", lead, status);
      if (fail_first_counted != 0 && !status[0])
        report_error($sformatf("failing frame not counted with a one-cycle core reset %0d edges ahead of its done event, but counted at %0d",
                               lead, fail_first_counted));
      if (fail_first_counted == 0 && status[0])
        fail_first_counted = lead;
      if (!status[0])
        fail_uncounted++;
      decoded += status[0];
      failed += status[0];
    end
    if (fail_first_counted == 0 || fail_uncounted == 0)
      report_error($sformatf("one-cycle core resets ahead of a failing frame's done event: %0d cut off, the first counted at %0d",
                             fail_uncounted, fail_first_counted));
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_CTRL, CTRL_DEFAULT);
  endtask

  // AXI RESET
  task automatic run_reset_axi();
    int noisy_first;
    int noisy_frames;
    int noisy_packet;
    int noisy_count;
    int work_first;
    int work_frames;
    int work_packet;
    int work_count;
    int quick;
    int loading;
    logic [31:0] enable_read;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [63:0] status;
    int unsigned release_edge;
    logic [31:0] failed_read;
    int third;

    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
    find_case("workload", work_first, work_frames, work_packet, work_count);

    // A frame that converges within 3 iterations gives the same result whichever max_iter it samples.
    quick = -1;
    for (int p = 0; p < work_count && quick < 0; p++) begin
      status = packet_status(work_packet + p);
      if (status[8] && status[4:0] <= 3)
        quick = p;
    end
    if (quick < 0)
      bench_fail("no workload frame converges within 3 iterations");

    // The noisy frame decodes across the reset and must keep the max_iter of 3 that it started with.
    write_register(REG_CTRL, 32'h0000_0103);
    write_register(REG_IRQ_ENABLE, 32'h2);
    void'(send_frame(noisy_first, 10, "short frame"));
    void'(send_whole(noisy_first));
    loading = send_whole(work_first + quick);
    expect_packet(noisy_packet, 0, packet_name[noisy_packet]);
    expect_packet(work_packet + quick, 1, packet_name[work_packet + quick]);

    wait_taken(loading, 60, "the frame behind the noisy one to load");
    if (packets != 0)
      report_error("the noisy frame was out before the axi reset");
    if (irq !== 1'b1)
      report_error("irq low before the axi reset with a dropped frame enabled");
    axi_point();
    axi_rst_n = 1'b0;
    $display("INFO axi reset at axi edge %0d, cycle %0d, with %0d beats of %0s taken", axi_cycle + 1, cycle + 1,
             sequence_taken[loading], sequence_name[loading]);
    axi_points(4);
    axi_rst_n = 1'b1;
    release_edge = axi_cycle + 1;
    irq_must_stay_low = 1'b1;

    // read and write of one register offered in the first cycle after the release
    axi_point();
    fork
      axil_read(REG_IRQ_ENABLE, enable_read, read_response);
      axil_write(REG_IRQ_ENABLE, 32'h1, 4'hF, write_response);
    join
    if (read_response !== RESP_OKAY || write_response !== RESP_OKAY)
      report_error($sformatf("first access after the axi reset answered read %b write %b", read_response,
                             write_response));
    $display("INFO axi reset released at axi edge %0d, first read taken at edge %0d, first write at %0d", release_edge,
             read_accept_cycle, write_accept_cycle);
    if (enable_read !== (read_accept_cycle <= write_accept_cycle ? 32'h0 : 32'h1))
      report_error($sformatf("IRQ_ENABLE read beside its write after the axi reset gave %h", enable_read));

    expect_register(REG_CTRL, CTRL_DEFAULT, "after the axi reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "after the axi reset");
    expect_register(REG_FRAMES_DECODED, 32'h0, "after the axi reset");
    expect_register(REG_FRAMES_DROPPED, 32'h0, "after the axi reset");
    expect_register(REG_FRAMES_FAILED, 32'h0, "after the axi reset");
    expect_register(REG_LAST_FRAME, 32'h0, "after the axi reset");
    expect_register(REG_IRQ_ENABLE, 32'h1, "after the axi reset");
    expect_register(REG_ID, ID_VALUE, "after the axi reset");
    irq_must_stay_low = 1'b0;
    if (packets != 0)
      report_error("the noisy frame was out before the registers had been read");

    wait_drained("decisions after the axi reset");
    wait_irq(1'b1, 200, "done after the axi reset");
    expect_register(REG_FRAMES_DECODED, 32'h2, "after the frames that follow the axi reset");
    expect_register(REG_FRAMES_FAILED, 32'h1, "after the frames that follow the axi reset");
    expect_register(REG_IRQ_STATUS, 32'h5, "after the frames that follow the axi reset");
    expect_register(REG_LAST_FRAME, {23'h0, packet_seen_status[1][8], 3'h0, packet_seen_status[1][4:0]},
                    "after the frames that follow the axi reset");

    // FRAMES_FAILED across an axi reset in mid-traffic
    // Two more failing frames are counted, and a third decodes when a second axi reset comes. A read offered
    // in the first cycle after the release is taken at the next edge and finds FRAMES_FAILED at 0, and the
    // third frame, which keeps the max_iter of 3 that it sampled, counts from 0 again.
    write_register(REG_CTRL, CTRL_THREE);
    write_register(REG_IRQ_ENABLE, 32'h4);
    for (int f = 0; f < 3; f++) begin
      third = send_whole(noisy_first + f % noisy_frames);
      expect_packet(noisy_packet + f % noisy_frames, 2 + f, packet_name[noisy_packet + f % noisy_frames]);
    end
    wait_packets(4, "two failing frames ahead of the second axi reset");
    expect_register(REG_FRAMES_FAILED, 32'h3, "ahead of the second axi reset");
    expect_register(REG_IRQ_STATUS, 32'h5, "ahead of the second axi reset");
    if (irq !== 1'b1)
      report_error("irq low ahead of the second axi reset with failed set and enabled");
    if (packets != 4 || sequence_last_cycle[third] == 0)
      report_error("the third failing frame was not decoding when the second axi reset came");
    axi_point();
    axi_rst_n = 1'b0;
    $display("INFO second axi reset at axi edge %0d, cycle %0d, with %0s decoding", axi_cycle + 1, cycle + 1,
             sequence_name[third]);
    axi_points(4);
    axi_rst_n = 1'b1;
    release_edge = axi_cycle + 1;
    irq_must_stay_low = 1'b1;
    axi_point();
    axil_read(REG_FRAMES_FAILED, failed_read, read_response);
    if (read_accept_cycle != release_edge + 1 || failed_read !== 32'h0 || read_response !== RESP_OKAY)
      report_error($sformatf("FRAMES_FAILED read offered in the first cycle after the axi reset released at edge %0d: taken at edge %0d, reads %h (response %b), expected 00000000 (00) at edge %0d",
                             release_edge, read_accept_cycle, failed_read, read_response, release_edge + 1));
    expect_register(REG_IRQ_STATUS, 32'h0, "after the second axi reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "after the second axi reset");
    expect_register(REG_FRAMES_DECODED, 32'h0, "after the second axi reset");
    expect_register(REG_CTRL, CTRL_DEFAULT, "after the second axi reset");
    if (packets != 4)
      report_error("the third failing frame was out before the registers had been read");
    write_register(REG_IRQ_ENABLE, 32'h4);
    irq_must_stay_low = 1'b0;
    wait_drained("the failing frame across the second axi reset");
    wait_irq(1'b1, 200, "failed event after the second axi reset");
    expect_register(REG_FRAMES_FAILED, 32'h1, "after the failing frame that follows the second axi reset");
    expect_register(REG_FRAMES_DECODED, 32'h1, "after the failing frame that follows the second axi reset");
    expect_register(REG_IRQ_STATUS, 32'h5, "after the failing frame that follows the second axi reset");
    expect_register(REG_LAST_FRAME, 32'h0000_0003, "after the failing frame that follows the second axi reset");
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    axi_points(2);
    if (irq !== 1'b0)
      report_error("irq high after IRQ_STATUS was cleared");
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int first_frame;
    int frames;
    int first_packet;
    int count;

    find_case("workload", first_frame, frames, first_packet, count);
    input_gap_percent = 30;
    decision_ready_percent = 45;
    for (int f = 0; f < 6; f++) begin
      void'(send_whole(first_frame + f));
      expect_packet(first_packet + f, f, packet_name[first_packet + f]);
    end

    // one long stall inside a packet
    wait_packets(2, "the second packet");
    wait_cycles(25);
    hold_decisions = 1'b1;
    wait_cycles(300);
    hold_decisions = 1'b0;

    wait_drained("decisions under backpressure");
    expect_register(REG_FRAMES_DECODED, 32'h6, "after backpressure");
  endtask

  // BOTH SLOTS BUSY
  task automatic run_slots_busy();
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int taken;
    int unsigned start;
    int order [0:3];

    // The slowest frame goes first and the quickest second. The second is then decided while the first is
    // held, and a status beat that took the result of the frame behind it would show.
    find_case("workload", first_frame, frames, first_packet, count);
    order = '{0, 1, 2, 3};
    for (int p = 0; p < count; p++)
      if (packet_status(first_packet + p) % 32 > packet_status(first_packet + order[0]) % 32)
        order[0] = p;
    for (int p = 0; p < count; p++)
      if (packet_status(first_packet + p) % 32 < packet_status(first_packet + order[1]) % 32)
        order[1] = p;
    if (packet_status(first_packet + order[0]) % 32 == packet_status(first_packet + order[1]) % 32)
      bench_fail("every workload frame takes the same number of iterations");
    hold_decisions = 1'b1;
    for (int f = 0; f < 4; f++) begin
      void'(send_whole(first_frame + order[f]));
      expect_packet(first_packet + order[f], f, packet_name[first_packet + order[f]]);
    end

    wait_taken(1, FRAME_BEATS, "the second frame to load");
    start = cycle;
    while (m_axis_dec_tvalid !== 1'b1) begin
      @(negedge core_clk);
      if (cycle - start > 40000)
        bench_fail("no decision beat offered while the decisions were held off");
    end
    wait_cycles(3000);
    expect_register(REG_FRAMES_DECODED, 32'h2, "the second frame decided while the first is held");
    if (sequence_taken[2] != 0)
      report_error($sformatf("%0d beats of the third frame taken while both slots were busy", sequence_taken[2]));
    if (m_axis_dec_tvalid !== 1'b1)
      report_error("decision beat withdrawn while the decisions were held off");
    taken = beats_taken;
    hold_decisions = 1'b0;

    // a second stall in mid-packet, while the third frame loads
    wait_packets(1, "the first packet after the release");
    wait_cycles(30);
    hold_decisions = 1'b1;
    wait_cycles(1500);
    hold_decisions = 1'b0;

    wait_drained("decisions after both slots were busy");
    expect_register(REG_FRAMES_DECODED, 32'h4, "after both slots were busy");
    $display("INFO %0d beats had been taken when the decisions were released", taken);
  endtask

  // MALFORMED FRAMES
  task automatic run_malformed();
    drop_gap_check = 1'b1;
    run_case("malformed", CTRL_DEFAULT, 0, 100);
    expect_register(REG_FRAMES_DROPPED, 32'h6, "the malformed case");
    write_register(REG_IRQ_ENABLE, 32'h2);
    axi_points(2);
    if (irq !== 1'b1)
      report_error("irq low with dropped frames and only the dropped interrupt enabled");
    count_dropped_bits(6);
    count_decoded_bits(3, 0, 3);
    check_address_decode();
  endtask

  // COUNTER BITS
  // A counter is read at 2**k - 1 and 2**k for every k it reaches, so each bit is seen as 1 below a 0 and as 0
  // below a 1. One-beat frames are dropped every two core cycles, which takes FRAMES_DROPPED to 2**13.
  localparam int DROPPED_TOP = 8192;
  localparam int DECODED_TOP = 128;

  function automatic int next_target(input int value);
    int target;

    target = 1;
    while (target <= value)
      target *= 2;
    return target - 1 > value ? target - 1 : target;
  endfunction

  task automatic count_dropped_bits(input int dropped);
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int target;

    find_case("malformed", first_frame, frames, first_packet, count);
    while (dropped < DROPPED_TOP) begin
      target = next_target(dropped);
      void'(send_runts(first_frame, target - dropped));
      dropped = target;
      wait_drained("one-beat frames");
      axi_points(4);
      expect_register(REG_FRAMES_DROPPED, dropped, $sformatf("after %0d drops", dropped));
    end
  endtask

  // Every frame of the sweep is cut to one iteration and fails, because the slowest workload frame needs more,
  // so FRAMES_DECODED and FRAMES_FAILED step together from different starting values.
  task automatic count_decoded_bits(input int decoded, input int failed, input int frame_number);
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int slow;
    int batch;
    logic [63:0] status;
    logic [63:0] slow_status;

    find_case("workload", first_frame, frames, first_packet, count);
    slow = 0;
    for (int p = 0; p < count; p++) begin
      status = packet_status(first_packet + p);
      slow_status = packet_status(first_packet + slow);
      if (status[4:0] > slow_status[4:0])
        slow = p;
    end
    slow_status = packet_status(first_packet + slow);
    if (slow_status[4:0] < 2)
      bench_fail("the slowest workload frame converges in one iteration");

    write_register(REG_CTRL, 32'h0000_0101);
    while (decoded < DECODED_TOP) begin
      batch = next_target(decoded) - decoded;
      if (next_target(failed) - failed < batch)
        batch = next_target(failed) - failed;
      repeat (batch) begin
        void'(send_whole(first_frame + slow));
        expect_status_only(make_status(frame_number, 1), '1, "sweep frame");
        frame_number++;
      end
      decoded += batch;
      failed += batch;
      wait_drained("sweep frames");
      axi_points(4);
      expect_register(REG_FRAMES_DECODED, decoded, $sformatf("after %0d decoded frames", decoded));
      expect_register(REG_FRAMES_FAILED, failed, $sformatf("after %0d failed frames", failed));
    end
    expect_register(REG_LAST_FRAME, 32'h1, "after the sweep");
    write_register(REG_CTRL, CTRL_DEFAULT);
  endtask

  // ADDRESS DECODE
  // Every word address is read once the counters hold distinct values, and must return its register or 0 with SLVERR.
  task automatic check_address_decode();
    logic [31:0] value [0:10];
    logic [11:0] address;

    for (int r = 0; r <= 10; r++)
      read_register(12'(4 * r), value[r]);
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (address <= REG_FRAMES_FAILED)
        post_read(address, 1'b1, 1'b1, RESP_OKAY, value[word], "address sweep");
      else
        post_read(address, 1'b1, 1'b1, RESP_SLVERR, 32'h0, "address sweep");
    end
  endtask

  // REGISTERS
  task automatic access_check(input logic [11:0] address, input logic [31:0] write_data, input logic [3:0] strobe,
                              input logic [1:0] response_want, input logic [31:0] read_want, input string what);
    post_write(address, write_data, strobe, 1'b1, response_want, what);
    post_read(address, 1'b1, 1'b1, response_want, read_want, what);
  endtask

  // A read and a write of one address offered in one axi cycle are taken at the same edge, and the
  // read returns the value from before the write.
  task automatic collide(input logic [11:0] address, input logic [31:0] write_data, input logic [3:0] strobe,
                         input logic [1:0] response_want, input logic [31:0] read_want, input string what);
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;

    axi_point();
    fork
      axil_read(address, read_data, read_response);
      axil_write(address, write_data, strobe, write_response);
    join
    if (read_accept_cycle != write_accept_cycle)
      report_error($sformatf("%0s: read and write of %0s offered together were taken at axi edges %0d and %0d", what,
                             register_name(address), read_accept_cycle, write_accept_cycle));
    if (read_data !== read_want || read_response !== response_want || write_response !== response_want)
      report_error($sformatf("%0s: %0s read beside a write of %h gave %h (read %b, write %b), expected %h (%b)",
                             what, register_name(address), write_data, read_data, read_response, write_response,
                             read_want, response_want));
  endtask

  task automatic collide_read_only(input logic [11:0] address, input string what);
    logic [31:0] data;

    read_register(address, data);
    collide(address, ~data, 4'hF, RESP_OKAY, data, what);
    expect_register(address, data, {what, ", after the write"});
  endtask

  // SPLIT WRITES
  // One beat of a write offered alone is held with its ready low until the other arrives, gap axi cycles
  // later. The write takes effect at the edge that takes the second beat, and bvalid rises in the next
  // cycle. A read offered beside the second beat returns the value from before.
  task automatic split_write(input logic address_first, input int gap, input logic [11:0] address,
                             input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] response_want,
                             input logic read_beside, input logic [31:0] after);
    string what;
    logic [31:0] old_value;
    logic address_taken;
    logic data_taken;
    logic read_taken;
    int responses;
    int response_cycle;
    int reads;
    logic [1:0] response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic first_ready;
    logic second_ready;
    logic want_first;
    logic want_second;
    logic want_bvalid;

    what = $sformatf("split write of %h (strobe %h) to %0s, %0s in axi cycle %0d", data, strobe,
                     register_name(address), address_first ? "address first, data" : "data first, address", gap);
    post_read(address, 1'b1, 1'b0, response_want, '0, {what, ", value before"});
    old_value = posted_read_data;

    axi_point();
    split_write_active = 1'b1;
    write_busy = 1'b1;
    read_busy = read_beside;
    address_taken = 1'b0;
    data_taken = 1'b0;
    read_taken = !read_beside;
    responses = 0;
    response_cycle = -1;
    reads = 0;
    response = '0;
    read_data = '0;
    read_response = '0;
    for (int c = 0; c < gap + 400; c++) begin
      axi_step();
      s_axil_awaddr = address;
      s_axil_awvalid = !address_taken && c >= (address_first ? 0 : gap);
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = !data_taken && c >= (address_first ? gap : 0);
      s_axil_araddr = address;
      s_axil_arvalid = !read_taken && c >= gap;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      #(quarter_ns / 2.0);

      // cycle by cycle
      if (c <= gap + 2) begin
        want_first = c == 0 || c == gap + 2;
        want_second = c <= gap || c == gap + 2;
        want_bvalid = c == gap + 1;
        first_ready = address_first ? s_axil_awready : s_axil_wready;
        second_ready = address_first ? s_axil_wready : s_axil_awready;
        if (first_ready !== want_first || second_ready !== want_second || s_axil_bvalid !== want_bvalid
            || (want_bvalid && s_axil_bresp !== response_want))
          report_error($sformatf("%0s: axi cycle %0d: awready %b wready %b bvalid %b bresp %b, expected awready %b wready %b bvalid %b%0s",
                                 what, c, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                 address_first ? want_first : want_second, address_first ? want_second : want_first,
                                 want_bvalid, want_bvalid ? $sformatf(" bresp %b", response_want) : ""));
        if (c == gap && read_beside && s_axil_arready !== 1'b1)
          report_error($sformatf("%0s: arready %b beside the second beat", what, s_axil_arready));
      end

      // handshakes at the coming edge
      if (s_axil_bvalid === 1'b1) begin
        responses++;
        response = s_axil_bresp;
        response_cycle = c;
      end
      if (s_axil_rvalid === 1'b1 && read_taken && read_beside) begin
        reads++;
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_taken = 1'b1;
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        read_taken = 1'b1;
      if (c >= gap + 2 && address_taken && data_taken && responses > 0 && read_taken && (reads > 0 || !read_beside))
        break;
    end
    axi_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;

    if (!address_taken || !data_taken)
      report_error($sformatf("%0s: beats not taken in %0d axi cycles: address %b data %b", what, gap + 400,
                             address_taken, data_taken));
    else if (responses == 0)
      report_error($sformatf("%0s: no write response in %0d axi cycles", what, gap + 400));
    else if (responses != 1 || response !== response_want)
      report_error($sformatf("%0s: %0d write responses, the last %b, expected one %b", what, responses, response,
                             response_want));
    if (read_beside && (reads != 1 || read_data !== old_value || read_response !== response_want))
      report_error($sformatf("%0s: %0d reads beside the second beat, the last %h (%b), expected one of the value from before %h (%b)",
                             what, reads, read_data, read_response, old_value, response_want));
    if (verbose)
      $display("INFO cycle %0d: %0s: response %b in axi cycle %0d, read beside %h (%0d reads)", cycle, what, response,
               response_cycle, read_data, reads);
    split_write_active = 1'b0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    post_read(address, 1'b1, 1'b1, response_want, after, what);
  endtask

  task automatic split_writes();
    logic [31:0] control;
    logic [31:0] enable;

    read_register(REG_CTRL, control);
    read_register(REG_IRQ_ENABLE, enable);
    split_write(1'b1, 1, REG_CTRL, 32'h0000_0105, 4'hF, RESP_OKAY, 1'b0, 32'h0000_0105);
    split_write(1'b0, 1, REG_CTRL, 32'hFFFF_FE07, 4'h1, RESP_OKAY, 1'b1, 32'h0000_0107);
    split_write(1'b0, 2, REG_CTRL, 32'h0000_001F, 4'h2, RESP_OKAY, 1'b0, 32'h0000_0007);
    split_write(1'b1, 3, REG_IRQ_ENABLE, 32'h0000_0002, 4'hF, RESP_OKAY, 1'b1, 32'h0000_0002);
    split_write(1'b0, 3, 12'h02C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 1'b0, 32'h0);
    write_register(REG_CTRL, control);
    write_register(REG_IRQ_ENABLE, enable);
    expect_register(REG_CTRL, control, "after the split writes");
    expect_register(REG_IRQ_ENABLE, enable, "after the split writes");
  endtask

  // Offer one frame at a fixed phase of the core schedule, so that repeated frames see equal timing.
  task automatic send_aligned(input int frame, input int packet, input int frame_number, output int sequence_number);
    wait_cycles(2);
    send_not_before = ((cycle + 16) / 8) * 8;
    sequence_number = send_whole(frame);
    expect_packet(packet, frame_number, packet_name[packet]);
    while (sequence_taken[sequence_number] == 0)
      @(negedge core_clk);
  endtask

  task automatic wait_irq_rises(input int count, input string what);
    int unsigned start;

    start = cycle;
    while (irq_rises < count) begin
      @(negedge core_clk);
      if (cycle - start > 40000)
        bench_fail($sformatf("time-out waiting for irq: %0s", what));
    end
  endtask

  task automatic run_regs();
    int first_frame;
    int frames;
    int first_packet;
    int count;
    int sequence_number;
    int rises;
    int unsigned phase;
    int unsigned first_edge;
    int unsigned offset;
    int unsigned clear_edge;
    int quick;
    int slow;
    logic [63:0] quick_status;
    logic [63:0] slow_status;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [63:0] status;
    logic [11:0] unmapped [0:7];
    int noisy_first;
    int noisy_frames;
    int noisy_packet;
    int noisy_count;
    int failed;

    find_case("workload", first_frame, frames, first_packet, count);

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_CTRL, CTRL_DEFAULT, "reset value");
    expect_register(REG_IRQ_ENABLE, 32'h0, "reset value");
    expect_register(REG_IRQ_STATUS, 32'h0, "reset value");
    expect_register(REG_FRAMES_DECODED, 32'h0, "reset value");
    expect_register(REG_FRAMES_DROPPED, 32'h0, "reset value");
    expect_register(REG_LAST_FRAME, 32'h0, "reset value");
    expect_register(REG_PERF_ITERATION, 32'h0, "reset value");
    expect_register(REG_PERF_ROUND_TRIP, 32'h0, "reset value");
    expect_register(REG_PERF_CHECK_INTERVAL, 32'h0, "reset value");
    expect_register(REG_FRAMES_FAILED, 32'h0, "reset value");
    if (irq !== 1'b0)
      report_error("irq high after reset");

    // write masks and strobes
    access_check(REG_CTRL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, CTRL_MASK, "CTRL mask");
    access_check(REG_CTRL, 32'h0, 4'hF, RESP_OKAY, 32'h0, "CTRL cleared");
    access_check(REG_CTRL, 32'hFFFF_FFFF, 4'h1, RESP_OKAY, 32'h0000_001F, "CTRL byte 0");
    access_check(REG_CTRL, 32'hFFFF_FFFF, 4'h2, RESP_OKAY, CTRL_MASK, "CTRL byte 1");
    access_check(REG_CTRL, 32'h0, 4'hC, RESP_OKAY, CTRL_MASK, "CTRL bytes 2 and 3");
    access_check(REG_CTRL, 32'h0, 4'h2, RESP_OKAY, 32'h0000_001F, "CTRL byte 1 cleared");
    access_check(REG_CTRL, 32'h0000_0055, 4'hF, RESP_OKAY, 32'h0000_0015, "CTRL pattern");
    access_check(REG_CTRL, CTRL_DEFAULT, 4'hF, RESP_OKAY, CTRL_DEFAULT, "CTRL restored");
    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE mask");
    access_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE upper bytes");
    access_check(REG_IRQ_ENABLE, 32'h0, 4'hE, RESP_OKAY, IRQ_MASK, "IRQ_ENABLE upper bytes cleared");
    access_check(REG_IRQ_ENABLE, 32'h4, 4'h1, RESP_OKAY, 32'h4, "IRQ_ENABLE failed alone");
    access_check(REG_IRQ_ENABLE, 32'h2, 4'h1, RESP_OKAY, 32'h2, "IRQ_ENABLE byte 0");
    access_check(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, 32'h0, "IRQ_ENABLE cleared");
    access_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "IRQ_STATUS with nothing set");
    access_check(REG_ID, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, ID_VALUE, "ID is read-only");
    access_check(REG_FRAMES_DECODED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "FRAMES_DECODED is read-only");
    access_check(REG_FRAMES_DROPPED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "FRAMES_DROPPED is read-only");
    access_check(REG_LAST_FRAME, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "LAST_FRAME is read-only");
    access_check(REG_PERF_ITERATION, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_ITERATION is read-only");
    access_check(REG_PERF_ROUND_TRIP, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_ROUND_TRIP is read-only");
    access_check(REG_PERF_CHECK_INTERVAL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "PERF_CHECK_INTERVAL is read-only");
    access_check(REG_FRAMES_FAILED, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, 32'h0, "FRAMES_FAILED is read-only");

    // unmapped addresses: 0x02C is the first unmapped word in revision 1.1
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h404;
    unmapped[3] = 12'h80C;
    unmapped[4] = 12'hFFC;
    unmapped[5] = 12'h03C;
    unmapped[6] = 12'h040;
    unmapped[7] = 12'h804;
    for (int i = 0; i < 8; i++)
      access_check(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped address");
    expect_register(REG_CTRL, CTRL_DEFAULT, "after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h0, "after unmapped writes");
    expect_register(REG_IRQ_STATUS, 32'h0, "after unmapped writes");

    // byte address bits [1:0]
    post_write(REG_CTRL | 12'h2, 32'h0000_0013, 4'hF, 1'b1, RESP_OKAY, "CTRL at byte 2");
    expect_register(REG_CTRL | 12'h3, 32'h0000_0013, "CTRL read at byte 3");
    post_write(REG_IRQ_ENABLE | 12'h1, 32'h0000_0001, 4'hF, 1'b1, RESP_OKAY, "IRQ_ENABLE at byte 1");
    expect_register(REG_IRQ_ENABLE | 12'h2, 32'h0000_0001, "IRQ_ENABLE read at byte 2");
    write_register(REG_IRQ_ENABLE, 32'h0);
    post_read(REG_ID | 12'h3, 1'b1, 1'b1, RESP_OKAY, ID_VALUE, "ID read at byte 3");
    post_read(REG_PERF_CHECK_INTERVAL | 12'h3, 1'b1, 1'b1, RESP_OKAY, 32'h0, "PERF_CHECK_INTERVAL read at byte 3");
    post_read(REG_FRAMES_FAILED | 12'h3, 1'b1, 1'b1, RESP_OKAY, 32'h0, "FRAMES_FAILED read at byte 3");
    post_read(12'h02F, 1'b1, 1'b1, RESP_SLVERR, 32'h0, "unmapped read at byte 3 of 0x02C");
    write_register(REG_CTRL, CTRL_DEFAULT);

    // held responses
    response_delay = 3;
    access_check(REG_CTRL, 32'h0000_0107, 4'hF, RESP_OKAY, 32'h0000_0107, "held responses");
    access_check(12'h030, 32'h0, 4'hF, RESP_SLVERR, 32'h0, "held error responses");
    response_delay = 0;

    // read and write of one register at one edge
    axi_point();
    fork
      axil_read(REG_CTRL, read_data, read_response);
      axil_write(REG_CTRL, CTRL_DEFAULT, 4'hF, write_response);
    join
    if (read_accept_cycle != write_accept_cycle)
      report_error($sformatf("read and write of CTRL offered together were taken at axi edges %0d and %0d",
                             read_accept_cycle, write_accept_cycle));
    if (read_data !== 32'h0000_0107 || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
      report_error($sformatf("CTRL read beside its write gave %h (%b), expected the old value 00000107",
                             read_data, read_response));
    expect_register(REG_CTRL, CTRL_DEFAULT, "after the write beside a read");
    collide(REG_IRQ_ENABLE, 32'h3, 4'hF, RESP_OKAY, 32'h0, "IRQ_ENABLE collision");
    expect_register(REG_IRQ_ENABLE, 32'h3, "after the write beside a read");
    collide(REG_IRQ_ENABLE, 32'h0, 4'h1, RESP_OKAY, 32'h3, "IRQ_ENABLE collision");
    expect_register(REG_IRQ_ENABLE, 32'h0, "after the write beside a read");
    collide(REG_IRQ_STATUS, IRQ_MASK, 4'hF, RESP_OKAY, 32'h0, "IRQ_STATUS collision with nothing set");
    collide(REG_ID, 32'h0, 4'hF, RESP_OKAY, ID_VALUE, "ID collision");
    expect_register(REG_ID, ID_VALUE, "after the write beside a read");
    collide(12'h02C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped collision");
    collide(12'hFFC, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, 32'h0, "unmapped collision");
    expect_register(REG_CTRL, CTRL_DEFAULT, "after the unmapped collisions");
    if (irq !== 1'b0)
      report_error("irq high after the register collisions");

    // address and data beats in different cycles
    split_writes();
    if (irq !== 1'b0)
      report_error("irq high after the split writes");

    // IRQ_STATUS clear against a done event
    // Frames sent from an idle decoder at one schedule phase take equal times. The first gives the axi
    // edge at which irq rises, and the next three clear IRQ_STATUS two edges ahead of it, one edge ahead and
    // at that edge. The status is set at one of these edges, so one clear meets the set, which must win.
    quick = 0;
    for (int p = 0; p < count; p++) begin
      quick_status = packet_status(first_packet + quick);
      status = packet_status(first_packet + p);
      if (status[4:0] < quick_status[4:0])
        quick = p;
    end
    write_register(REG_IRQ_ENABLE, 32'h1);
    for (int trial = 0; trial < 4; trial++) begin
      rises = irq_rises;
      send_aligned(first_frame + quick, first_packet + quick, trial, sequence_number);
      first_edge = (sequence_first_cycle[sequence_number] + 1) / 2;
      if (trial == 0)
        phase = sequence_first_cycle[sequence_number] % 8;
      else if (sequence_first_cycle[sequence_number] % 8 != phase)
        report_error($sformatf("trial frame %0d started at phase %0d, the first at %0d", trial,
                               sequence_first_cycle[sequence_number] % 8, phase));
      if (trial == 0) begin
        wait_irq_rises(rises + 1, "done of a trial frame");
        offset = irq_rise_edge - first_edge;
        $display("INFO irq of trial frame 0 rose at axi edge %0d, %0d after its first beat", irq_rise_edge, offset);
      end else begin
        clear_edge = first_edge + offset + trial - 3;
        axi_point();
        while (axi_cycle + 1 < clear_edge && irq_rises == rises)
          axi_point();
        if (irq_rises != rises)
          bench_fail("irq rose before the planned IRQ_STATUS clear");
        write_register(REG_IRQ_STATUS, 32'h1);
        if (write_accept_cycle != clear_edge)
          report_error($sformatf("IRQ_STATUS clear taken at axi edge %0d, planned for %0d", write_accept_cycle,
                                 clear_edge));
        wait_cycles(40);
        axi_points(1);
        read_register(REG_IRQ_STATUS, data);
        $display("INFO trial frame %0d: IRQ_STATUS cleared %0d axi edges ahead of the irq rise, then reads %h",
                 trial, 3 - trial, data);
        if (irq_rises == rises)
          report_error($sformatf("trial frame %0d: the done event was lost to the IRQ_STATUS clear at axi edge %0d",
                                 trial, clear_edge));
        else if (irq_rise_edge != first_edge + offset)
          report_error($sformatf("trial frame %0d: irq rose at axi edge %0d, %0d expected from the first trial",
                                 trial, irq_rise_edge, first_edge + offset));
        if (data[0] !== irq || (trial == 1 && data !== 32'h1))
          report_error($sformatf("trial frame %0d: IRQ_STATUS %h and irq %b after the clear at axi edge %0d", trial,
                                 data, irq, clear_edge));
      end
      wait_drained("trial frame decisions");
      wait_cycles(100);
      write_register(REG_IRQ_STATUS, 32'h1);
      axi_points(2);
      if (irq !== 1'b0)
        report_error("irq still high after IRQ_STATUS was cleared");
    end
    send_not_before = 0;

    // irq against status and enable
    void'(send_frame(first_frame + 1, 20, "short frame"));
    void'(send_whole(first_frame + 1));
    expect_packet(first_packet + 1, 4, packet_name[first_packet + 1]);
    wait_drained("the frame after the short one");
    axi_points(4);
    expect_register(REG_IRQ_STATUS, 32'h3, "done and dropped");
    expect_register(REG_FRAMES_DROPPED, 32'h1, "after the short frame");
    for (int enable = 0; enable < 8; enable++) begin
      write_register(REG_IRQ_ENABLE, enable);
      axi_points(2);
      if (irq !== ((enable & 3) != 0))
        report_error($sformatf("irq %b with IRQ_STATUS 3 and IRQ_ENABLE %0d", irq, enable));
    end
    post_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, 1'b1, RESP_OKAY, "IRQ_STATUS upper bytes");
    expect_register(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS write with byte 0 off");
    post_write(REG_IRQ_STATUS, 32'h0, 4'hF, 1'b1, RESP_OKAY, "IRQ_STATUS zeros");
    expect_register(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS write of zeros");
    collide(REG_IRQ_STATUS, 32'h1, 4'hF, RESP_OKAY, 32'h3, "IRQ_STATUS clear of done");
    expect_register(REG_IRQ_STATUS, 32'h2, "done cleared alone");
    write_register(REG_IRQ_ENABLE, 32'h1);
    axi_points(2);
    if (irq !== 1'b0)
      report_error("irq high with only dropped set and only done enabled");
    write_register(REG_IRQ_ENABLE, 32'h2);
    axi_points(2);
    if (irq !== 1'b1)
      report_error("irq low with dropped set and enabled");
    write_register(REG_IRQ_STATUS, 32'h2);
    axi_points(2);
    expect_register(REG_IRQ_STATUS, 32'h0, "dropped cleared");
    if (irq !== 1'b0)
      report_error("irq high with IRQ_STATUS clear");

    // max_iter 0 and early stop off
    quick = 0;
    slow = 0;
    for (int p = 0; p < count; p++) begin
      quick_status = packet_status(first_packet + quick);
      slow_status = packet_status(first_packet + slow);
      status = packet_status(first_packet + p);
      if (status[4:0] < quick_status[4:0])
        quick = p;
      if (status[4:0] > slow_status[4:0])
        slow = p;
    end
    quick_status = packet_status(first_packet + quick);
    write_register(REG_CTRL, 32'h0000_0100);
    void'(send_whole(first_frame + slow));
    expect_status_only(make_status(5, 1), ALL_BUT_CONVERGED, {packet_name[first_packet + slow], " with max_iter 0"});
    wait_drained("the frame with max_iter 0");
    write_register(REG_CTRL, quick_status[4:0] + 2);
    void'(send_whole(first_frame + quick));
    expect_status_only(make_status(6, quick_status[4:0] + 2), ALL_BUT_CONVERGED,
                       {packet_name[first_packet + quick], " without early stop"});
    wait_drained("the frame without early stop");
    write_register(REG_CTRL, CTRL_DEFAULT);

    // counters
    expect_register(REG_FRAMES_DECODED, 32'h7, "after seven frames");
    expect_register(REG_FRAMES_DROPPED, 32'h1, "after one short frame");
    expect_register(REG_LAST_FRAME, {23'h0, packet_seen_status[6][8], 3'h0, packet_seen_status[6][4:0]},
                    "after the last frame");
    read_register(REG_PERF_ITERATION, data);
    if (data == 0)
      report_error("PERF_ITERATION still 0 after seven frames");
    collide_read_only(REG_FRAMES_DECODED, "FRAMES_DECODED collision");
    collide_read_only(REG_FRAMES_DROPPED, "FRAMES_DROPPED collision");
    collide_read_only(REG_LAST_FRAME, "LAST_FRAME collision");
    collide_read_only(REG_PERF_ITERATION, "PERF_ITERATION collision");
    collide_read_only(REG_PERF_ROUND_TRIP, "PERF_ROUND_TRIP collision");
    collide_read_only(REG_PERF_CHECK_INTERVAL, "PERF_CHECK_INTERVAL collision");
    collide(REG_CTRL, 32'h0000_0005, 4'h1, RESP_OKAY, CTRL_DEFAULT, "CTRL collision, byte 0");
    expect_register(REG_CTRL, 32'h0000_0105, "after the byte 0 write beside a read");
    write_register(REG_CTRL, CTRL_DEFAULT);

    // The slowest frame needs more than one iteration in the vectors, so with max_iter 0 it ends unconverged and
    // counts as failed. The frame without early stop reports its last iteration, and its converged flag, which
    // the vectors do not give, is taken as it came out.
    slow_status = packet_status(first_packet + slow);
    if (slow_status[4:0] < 2)
      bench_fail("the slowest workload frame converges in one iteration");
    if (packet_seen_status[5][8] !== 1'b0)
      report_error($sformatf("frame with max_iter 0: %0s, expected no convergence after one iteration",
                             status_text(packet_seen_status[5])));
    failed = packet_seen_status[6][8] ? 1 : 2;
    expect_register(REG_FRAMES_FAILED, failed, "after seven frames");

    // IRQ_STATUS clear of failed against a failed event
    // A failing frame sent at the schedule phase of the trial frames gives the axi edge at which irq rises
    // with only failed enabled, which is the edge that sets done and failed. The frame is sent again with
    // dropped set, and IRQ_STATUS is read and written with 7 at that edge. The read returns the status before
    // the edge, the set of done and failed wins over the clear, and dropped clears as written.
    find_case("noisy", noisy_first, noisy_frames, noisy_packet, noisy_count);
    if (failing_packets(noisy_packet, 1) != 1)
      bench_fail("noisy frame 0 converges in the vectors");
    write_register(REG_CTRL, CTRL_THREE);
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h4);
    rises = irq_rises;
    send_aligned(noisy_first, noisy_packet, 7, sequence_number);
    if (sequence_first_cycle[sequence_number] % 8 != phase)
      report_error($sformatf("failing reference frame started at phase %0d, the trial frames at %0d",
                             sequence_first_cycle[sequence_number] % 8, phase));
    first_edge = (sequence_first_cycle[sequence_number] + 1) / 2;
    wait_irq_rises(rises + 1, "failed event of the failing reference frame");
    offset = irq_rise_edge - first_edge;
    $display("INFO irq of the failing reference frame rose at axi edge %0d, %0d after its first beat", irq_rise_edge,
             offset);
    wait_drained("the failing reference frame");
    expect_register(REG_IRQ_STATUS, 32'h5, "the failing reference frame");
    expect_register(REG_FRAMES_FAILED, failed + 1, "the failing reference frame");
    write_register(REG_IRQ_STATUS, 32'h5);
    void'(send_frame(first_frame + 2, 20, "short frame"));
    wait_drained("the short frame");
    axi_points(4);
    expect_register(REG_IRQ_STATUS, 32'h2, "dropped alone, ahead of the clear of failed");
    rises = irq_rises;
    send_aligned(noisy_first, noisy_packet, 8, sequence_number);
    first_edge = (sequence_first_cycle[sequence_number] + 1) / 2;
    clear_edge = first_edge + offset;
    axi_point();
    while (axi_cycle + 2 < clear_edge && irq_rises == rises)
      axi_point();
    if (irq_rises != rises)
      bench_fail("irq rose before the planned IRQ_STATUS clear of failed");
    collide(REG_IRQ_STATUS, IRQ_MASK, 4'hF, RESP_OKAY, 32'h2, "IRQ_STATUS clear of failed at the edge that sets it");
    if (write_accept_cycle != clear_edge)
      report_error($sformatf("IRQ_STATUS clear of failed taken at axi edge %0d, planned for %0d", write_accept_cycle,
                             clear_edge));
    wait_cycles(40);
    axi_points(1);
    if (irq_rises == rises)
      report_error($sformatf("the failed event was lost to the IRQ_STATUS clear at axi edge %0d", clear_edge));
    else if (irq_rise_edge != clear_edge)
      report_error($sformatf("irq rose at axi edge %0d with only failed enabled, %0d expected from the reference frame",
                             irq_rise_edge, clear_edge));
    expect_register(REG_IRQ_STATUS, 32'h5, "after the clear of all bits at the edge that sets done and failed");
    if (irq !== 1'b1)
      report_error("irq low after the clear of failed at the edge that sets it");
    wait_drained("the failing frame against the clear");
    expect_register(REG_FRAMES_DECODED, 32'h9, "after two failing frames");
    expect_register(REG_FRAMES_FAILED, failed + 2, "after two failing frames");
    expect_register(REG_FRAMES_DROPPED, 32'h2, "after two short frames");
    collide_read_only(REG_FRAMES_FAILED, "FRAMES_FAILED collision");
    write_register(REG_IRQ_STATUS, IRQ_MASK);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_CTRL, CTRL_DEFAULT);
  endtask

  // MAIN
  initial begin
    string needed [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 32'h9E37_79B9;
    decision_ready_percent = 100;
    case (test_name)
      "reset_axi": needed = '{"noisy", "workload"};
      "reset_core": needed = '{"workload", "noisy"};
      "regs": needed = '{"workload", "noisy"};
      "nonconverge": needed = '{"noisy", "extrinsic", "workload"};
      "fullscale": needed = '{"fullscale"};
      "duplicate": needed = '{"duplicate"};
      "malformed": needed = '{"malformed", "workload"};
      "partial": needed = '{"partial"};
      "saturate": needed = '{"saturate"};
      default: needed = '{"workload"};
    endcase
    foreach (needed[i])
      load_case(needed[i]);
    reset_all();

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "backpressure": run_backpressure();
      "nonconverge": run_nonconverge();
      "regs": run_regs();
      "fullscale": run_case("fullscale", CTRL_DEFAULT, 0, 100);
      "duplicate": run_case("duplicate", CTRL_DEFAULT, 0, 100);
      "malformed": run_malformed();
      "partial": run_case("partial", CTRL_PARTIAL, 0, 100);
      "saturate": run_case("saturate", CTRL_DEFAULT, 10, 80);
      "slots_busy": run_slots_busy();
      default: bench_fail("unknown test");
    endcase

    wait_cycles(20);
    if (send_beat.size() != 0 || expect_beat.size() != 0)
      report_error($sformatf("%0d beats not taken, %0d decision beats missing", send_beat.size(), expect_beat.size()));
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      bench_fail($sformatf("%0d errors, the first: %0s", errors, first_error));
    $display("BENCH PASS");
    $finish;
  end

endmodule

// GF(64) layered NB-LDPC decoder with soft-input and decision streams and an AXI4-Lite register block.
module ldpc_dec #(
  parameter int N_CNU = 1
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic [95:0] s_axis_llr_tdata,
  input  logic        s_axis_llr_tvalid,
  input  logic        s_axis_llr_tlast,
  output logic        s_axis_llr_tready,
  output logic [63:0] m_axis_dec_tdata,
  output logic        m_axis_dec_tvalid,
  output logic        m_axis_dec_tlast,
  input  logic        m_axis_dec_tready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // Logic and ports take separate registered copies, so the port copy can be
  // placed beside the handshake outputs.
  logic core_reset_n;
  logic core_port_reset_n;
  logic axi_reset_n;
  logic axi_port_reset_n;

  reset_reg u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_n    (core_reset_n)
  );

  reset_reg u_core_port_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_n    (core_port_reset_n)
  );

  reset_reg u_axi_reset (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_n    (axi_reset_n)
  );

  reset_reg u_axi_port_reset (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_n    (axi_port_reset_n)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // SOFT INPUT
  logic             llr_ready;
  logic [1:0]       slot_free;
  logic             load_write_grant;
  logic [11:0]      load_write_enable;
  logic [6:0]       load_write_address;
  logic [3:0][63:0] load_write_data;
  logic             load_done;
  logic             load_done_slot;
  logic             frame_dropped;

  load_ctrl u_load_ctrl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .llr_data       (s_axis_llr_tdata),
    .llr_valid      (s_axis_llr_tvalid),
    .llr_last       (s_axis_llr_tlast),
    .llr_ready      (llr_ready),
    .slot_free      (slot_free),
    .write_grant    (load_write_grant),
    .write_enable   (load_write_enable),
    .write_address  (load_write_address),
    .write_data     (load_write_data),
    .load_done      (load_done),
    .load_done_slot (load_done_slot),
    .dropped        (frame_dropped)
  );

  assign s_axis_llr_tready = llr_ready & core_port_reset_n;

  // SCHEDULE
  logic [4:0]             max_iter;
  logic                   early_stop_en;
  logic                   output_done;
  logic                   output_done_slot;
  logic [N_CNU-1:0]       wb_valid;
  logic [N_CNU-1:0]       check_ok;
  logic [N_CNU-1:0]       message_valid;
  logic [N_CNU-1:0][11:0][63:0] wb_symbol;
  logic [N_CNU-1:0][127:0] message;
  logic [13:0]            bank_read_strobe;     // macro enables, bank 0 is measured
  logic [13:0]            bank_write_strobe;
  logic [1:0]             slot_done;
  logic [1:0][4:0]        result_iterations;
  logic [1:0]             result_converged;
  logic                   decode_slot;
  logic                   issue_valid;
  logic [N_CNU-1:0]       issue_unit;
  logic [6:0]             issue_check;
  logic                   message_read_valid;
  logic                   message_read_half;
  logic [6:0]             message_read_check;
  logic                   layer;
  logic                   first_iteration;
  logic                   frame_done;
  logic [4:0]             last_iterations;
  logic                   last_converged;
  logic [11:0]            perf_iteration;
  logic [7:0]             perf_round_trip;
  logic [7:0]             perf_check_interval;

  sched #(
    .N_CNU (N_CNU)
  ) u_sched (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .max_iter            (max_iter),
    .early_stop_en       (early_stop_en),
    .load_done           (load_done),
    .load_done_slot      (load_done_slot),
    .output_done         (output_done),
    .output_done_slot    (output_done_slot),
    .wb_valid            (wb_valid),
    .check_ok            (check_ok),
    .bank_read_strobe    (bank_read_strobe[0]),
    .bank_write_strobe   (bank_write_strobe[0]),
    .slot_free           (slot_free),
    .slot_done           (slot_done),
    .result_iterations   (result_iterations),
    .result_converged    (result_converged),
    .decode_slot         (decode_slot),
    .issue_valid         (issue_valid),
    .issue_unit          (issue_unit),
    .issue_check         (issue_check),
    .message_read_valid  (message_read_valid),
    .message_read_half   (message_read_half),
    .message_read_check  (message_read_check),
    .layer               (layer),
    .first_iteration     (first_iteration),
    .frame_done          (frame_done),
    .last_iterations     (last_iterations),
    .last_converged      (last_converged),
    .perf_iteration      (perf_iteration),
    .perf_round_trip     (perf_round_trip),
    .perf_check_interval (perf_check_interval)
  );

  // SYMBOL BANKS
  logic              output_read_valid;
  logic [6:0]        output_read_address;
  logic              output_read_grant;
  logic [11:0]       symbol_read_enable;
  logic [11:0][6:0]  symbol_read_address;
  logic [11:0]       symbol_write_enable;
  logic [11:0][6:0]  symbol_write_address;
  logic [11:0][63:0] symbol_write_data;
  logic [11:0][63:0] symbol_read_data;

  sym_port #(
    .N_CNU (N_CNU)
  ) u_sym_port (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .decode_slot         (decode_slot),
    .issue_valid         (issue_valid),
    .issue_check         (issue_check),
    .output_read_valid   (output_read_valid),
    .output_read_address (output_read_address),
    .output_read_grant   (output_read_grant),
    .wb_valid            (wb_valid),
    .wb_symbol           (wb_symbol),
    .load_write_enable   (load_write_enable),
    .load_write_address  (load_write_address),
    .load_write_data     (load_write_data),
    .load_write_grant    (load_write_grant),
    .read_enable         (symbol_read_enable),
    .read_address        (symbol_read_address),
    .write_enable        (symbol_write_enable),
    .write_address       (symbol_write_address),
    .write_data          (symbol_write_data)
  );

  // Bank instance names are fixed, because constraints and the floorplan find the macros by them.
  ram_1r1w_128x64 u_sym_bank_0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[0]),
    .read_address  (symbol_read_address[0]),
    .write_enable  (symbol_write_enable[0]),
    .write_address (symbol_write_address[0]),
    .write_data    (symbol_write_data[0]),
    .read_data     (symbol_read_data[0]),
    .read_strobe   (bank_read_strobe[0]),
    .write_strobe  (bank_write_strobe[0])
  );

  ram_1r1w_128x64 u_sym_bank_1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[1]),
    .read_address  (symbol_read_address[1]),
    .write_enable  (symbol_write_enable[1]),
    .write_address (symbol_write_address[1]),
    .write_data    (symbol_write_data[1]),
    .read_data     (symbol_read_data[1]),
    .read_strobe   (bank_read_strobe[1]),
    .write_strobe  (bank_write_strobe[1])
  );

  ram_1r1w_128x64 u_sym_bank_2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[2]),
    .read_address  (symbol_read_address[2]),
    .write_enable  (symbol_write_enable[2]),
    .write_address (symbol_write_address[2]),
    .write_data    (symbol_write_data[2]),
    .read_data     (symbol_read_data[2]),
    .read_strobe   (bank_read_strobe[2]),
    .write_strobe  (bank_write_strobe[2])
  );

  ram_1r1w_128x64 u_sym_bank_3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[3]),
    .read_address  (symbol_read_address[3]),
    .write_enable  (symbol_write_enable[3]),
    .write_address (symbol_write_address[3]),
    .write_data    (symbol_write_data[3]),
    .read_data     (symbol_read_data[3]),
    .read_strobe   (bank_read_strobe[3]),
    .write_strobe  (bank_write_strobe[3])
  );

  ram_1r1w_128x64 u_sym_bank_4 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[4]),
    .read_address  (symbol_read_address[4]),
    .write_enable  (symbol_write_enable[4]),
    .write_address (symbol_write_address[4]),
    .write_data    (symbol_write_data[4]),
    .read_data     (symbol_read_data[4]),
    .read_strobe   (bank_read_strobe[4]),
    .write_strobe  (bank_write_strobe[4])
  );

  ram_1r1w_128x64 u_sym_bank_5 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[5]),
    .read_address  (symbol_read_address[5]),
    .write_enable  (symbol_write_enable[5]),
    .write_address (symbol_write_address[5]),
    .write_data    (symbol_write_data[5]),
    .read_data     (symbol_read_data[5]),
    .read_strobe   (bank_read_strobe[5]),
    .write_strobe  (bank_write_strobe[5])
  );

  ram_1r1w_128x64 u_sym_bank_6 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[6]),
    .read_address  (symbol_read_address[6]),
    .write_enable  (symbol_write_enable[6]),
    .write_address (symbol_write_address[6]),
    .write_data    (symbol_write_data[6]),
    .read_data     (symbol_read_data[6]),
    .read_strobe   (bank_read_strobe[6]),
    .write_strobe  (bank_write_strobe[6])
  );

  ram_1r1w_128x64 u_sym_bank_7 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[7]),
    .read_address  (symbol_read_address[7]),
    .write_enable  (symbol_write_enable[7]),
    .write_address (symbol_write_address[7]),
    .write_data    (symbol_write_data[7]),
    .read_data     (symbol_read_data[7]),
    .read_strobe   (bank_read_strobe[7]),
    .write_strobe  (bank_write_strobe[7])
  );

  ram_1r1w_128x64 u_sym_bank_8 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[8]),
    .read_address  (symbol_read_address[8]),
    .write_enable  (symbol_write_enable[8]),
    .write_address (symbol_write_address[8]),
    .write_data    (symbol_write_data[8]),
    .read_data     (symbol_read_data[8]),
    .read_strobe   (bank_read_strobe[8]),
    .write_strobe  (bank_write_strobe[8])
  );

  ram_1r1w_128x64 u_sym_bank_9 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[9]),
    .read_address  (symbol_read_address[9]),
    .write_enable  (symbol_write_enable[9]),
    .write_address (symbol_write_address[9]),
    .write_data    (symbol_write_data[9]),
    .read_data     (symbol_read_data[9]),
    .read_strobe   (bank_read_strobe[9]),
    .write_strobe  (bank_write_strobe[9])
  );

  ram_1r1w_128x64 u_sym_bank_10 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[10]),
    .read_address  (symbol_read_address[10]),
    .write_enable  (symbol_write_enable[10]),
    .write_address (symbol_write_address[10]),
    .write_data    (symbol_write_data[10]),
    .read_data     (symbol_read_data[10]),
    .read_strobe   (bank_read_strobe[10]),
    .write_strobe  (bank_write_strobe[10])
  );

  ram_1r1w_128x64 u_sym_bank_11 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (symbol_read_enable[11]),
    .read_address  (symbol_read_address[11]),
    .write_enable  (symbol_write_enable[11]),
    .write_address (symbol_write_address[11]),
    .write_data    (symbol_write_data[11]),
    .read_data     (symbol_read_data[11]),
    .read_strobe   (bank_read_strobe[11]),
    .write_strobe  (bank_write_strobe[11])
  );

  // CHECK BANKS
  logic [1:0]       message_read_enable;
  logic [1:0][6:0]  message_read_address;
  logic [1:0]       message_write_enable;
  logic [1:0][6:0]  message_write_address;
  logic [1:0][63:0] message_write_data;
  logic [1:0][63:0] message_read_data;

  msg_port #(
    .N_CNU (N_CNU)
  ) u_msg_port (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .message_read_valid (message_read_valid),
    .message_read_half  (message_read_half),
    .message_read_check (message_read_check),
    .message_valid      (message_valid),
    .message            (message),
    .read_enable        (message_read_enable),
    .read_address       (message_read_address),
    .write_enable       (message_write_enable),
    .write_address      (message_write_address),
    .write_data         (message_write_data)
  );

  ram_1r1w_128x64 u_msg_bank_0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (message_read_enable[0]),
    .read_address  (message_read_address[0]),
    .write_enable  (message_write_enable[0]),
    .write_address (message_write_address[0]),
    .write_data    (message_write_data[0]),
    .read_data     (message_read_data[0]),
    .read_strobe   (bank_read_strobe[12]),
    .write_strobe  (bank_write_strobe[12])
  );

  ram_1r1w_128x64 u_msg_bank_1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (message_read_enable[1]),
    .read_address  (message_read_address[1]),
    .write_enable  (message_write_enable[1]),
    .write_address (message_write_address[1]),
    .write_data    (message_write_data[1]),
    .read_data     (message_read_data[1]),
    .read_strobe   (bank_read_strobe[13]),
    .write_strobe  (bank_write_strobe[13])
  );

  // CHECK-NODE UNITS
  for (genvar unit = 0; unit < N_CNU; unit++) begin : g_cnu
    logic              in_valid;
    logic              in_layer;
    logic              in_first_iteration;
    logic [11:0][63:0] in_symbol;
    logic [127:0]      in_message;

    cnu_feed #(
      .N_CNU (N_CNU),
      .UNIT  (unit)
    ) u_feed (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .issue              (issue_unit[unit]),
      .issue_bank         (issue_check[0]),
      .layer              (layer),
      .first_iteration    (first_iteration),
      .symbol_data        (symbol_read_data),
      .message_data       (message_read_data),
      .in_valid           (in_valid),
      .in_layer           (in_layer),
      .in_first_iteration (in_first_iteration),
      .in_symbol          (in_symbol),
      .in_message         (in_message)
    );

    cnu u_cnu (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .in_valid           (in_valid),
      .in_layer           (in_layer),
      .in_first_iteration (in_first_iteration),
      .in_symbol          (in_symbol),
      .in_message         (in_message),
      .wb_valid           (wb_valid[unit]),
      .wb_symbol          (wb_symbol[unit]),
      .message_valid      (message_valid[unit]),
      .message            (message[unit]),
      .check_ok           (check_ok[unit])
    );
  end

  // DECISIONS
  logic dec_valid;

  dec_out u_dec_out (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .slot_done         (slot_done),
    .result_iterations (result_iterations),
    .result_converged  (result_converged),
    .read_valid        (output_read_valid),
    .read_address      (output_read_address),
    .read_grant        (output_read_grant),
    .read_data         (symbol_read_data),
    .output_done       (output_done),
    .output_done_slot  (output_done_slot),
    .dec_data          (m_axis_dec_tdata),
    .dec_valid         (dec_valid),
    .dec_last          (m_axis_dec_tlast),
    .dec_ready         (m_axis_dec_tready)
  );

  assign m_axis_dec_tvalid = dec_valid & core_port_reset_n;

  // CORE EVENTS
  logic done_pulse;
  logic dropped_pulse;

  event_pulse u_done_pulse (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .event_in (frame_done),
    .pulse    (done_pulse)
  );

  event_pulse u_dropped_pulse (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .event_in (frame_dropped),
    .pulse    (dropped_pulse)
  );

  // REGISTERS
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic irq_level;

  axil_regs u_axil_regs (
    .clk                 (axi_clk),
    .rst_n               (axi_reset_n),
    .awaddr              (s_axil_awaddr),
    .awvalid             (s_axil_awvalid),
    .awready             (awready),
    .wdata               (s_axil_wdata),
    .wstrb               (s_axil_wstrb),
    .wvalid              (s_axil_wvalid),
    .wready              (wready),
    .bresp               (s_axil_bresp),
    .bvalid              (bvalid),
    .bready              (s_axil_bready),
    .araddr              (s_axil_araddr),
    .arvalid             (s_axil_arvalid),
    .arready             (arready),
    .rdata               (s_axil_rdata),
    .rresp               (s_axil_rresp),
    .rvalid              (rvalid),
    .rready              (s_axil_rready),
    .irq                 (irq_level),
    .done_pulse          (done_pulse),
    .dropped_pulse       (dropped_pulse),
    .last_iterations     (last_iterations),
    .last_converged      (last_converged),
    .perf_iteration      (perf_iteration),
    .perf_round_trip     (perf_round_trip),
    .perf_check_interval (perf_check_interval),
    .max_iter            (max_iter),
    .early_stop_en       (early_stop_en)
  );

  assign s_axil_awready = awready & axi_port_reset_n;
  assign s_axil_wready = wready & axi_port_reset_n;
  assign s_axil_bvalid = bvalid & axi_port_reset_n;
  assign s_axil_arready = arready & axi_port_reset_n;
  assign s_axil_rvalid = rvalid & axi_port_reset_n;
  assign irq = irq_level & axi_port_reset_n;

endmodule

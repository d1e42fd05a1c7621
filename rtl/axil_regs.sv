// AXI4-Lite register block and interrupt of the decoder, on axi_clk.
module axil_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [11:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        irq,
  input  logic        done_pulse,            // core events, two core cycles long
  input  logic        dropped_pulse,
  input  logic [4:0]  last_iterations,       // core levels, stable around done_pulse
  input  logic        last_converged,
  input  logic [11:0] perf_iteration,
  input  logic [7:0]  perf_round_trip,
  input  logic [7:0]  perf_check_interval,
  output logic [4:0]  max_iter,
  output logic        early_stop_en
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] IRQ_ENABLE = 4'd2;
  localparam logic [3:0] IRQ_STATUS = 4'd3;
  localparam logic [3:0] FRAMES_DECODED = 4'd4;
  localparam logic [3:0] FRAMES_DROPPED = 4'd5;
  localparam logic [3:0] LAST_FRAME = 4'd6;
  localparam logic [3:0] PERF_ITERATION = 4'd7;
  localparam logic [3:0] PERF_ROUND_TRIP = 4'd8;
  localparam logic [3:0] PERF_CHECK_INTERVAL = 4'd9;
  localparam logic [3:0] FRAMES_FAILED = 4'd10;

  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic [31:0] frames_decoded;
  logic [31:0] frames_dropped;
  logic [31:0] frames_failed;
  logic [4:0]  frame_iterations;
  logic        frame_converged;
  logic [11:0] iteration_cycles;
  logic [7:0]  round_trip_cycles;
  logic [7:0]  check_interval_cycles;

  // WRITE CHANNEL
  // The address and data beats are taken on their own handshakes, and the first to arrive is
  // held until the other is in. The write takes effect at the edge that takes the second beat.
  // Byte address bits [1:0] are ignored, and words 11 and up are unmapped.
  logic        address_take;
  logic        data_take;
  logic        address_waiting;
  logic        data_waiting;
  logic [11:2] held_address;
  logic [5:0]  held_data;                // wdata[8] and wdata[4:0], the bits that fields use
  logic [1:0]  held_strobe;
  logic        address_in;
  logic        data_in;
  logic        write_accept;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic [3:0]  write_index;
  logic        address_waiting_next;
  logic        data_waiting_next;
  logic        bvalid_next;

  assign address_take = awvalid & awready;
  assign data_take = wvalid & wready;
  assign address_in = address_waiting | address_take;
  assign data_in = data_waiting | data_take;
  assign write_accept = address_in & data_in;
  assign write_address = address_waiting ? {held_address, 2'b00} : awaddr;
  assign write_data = data_waiting ? {23'd0, held_data[5], 3'd0, held_data[4:0]} : wdata;
  assign write_strobe = data_waiting ? {2'b00, held_strobe} : wstrb;
  assign write_mapped = (write_address[11:6] == 6'd0) && (write_address[5:2] <= FRAMES_FAILED);
  assign write_index = write_address[5:2];
  assign address_waiting_next = address_in & !write_accept;
  assign data_waiting_next = data_in & !write_accept;
  assign bvalid_next = write_accept | (bvalid & !bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready <= 1'b1;
      wready <= 1'b1;
      address_waiting <= 1'b0;
      data_waiting <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
    end else begin
      awready <= !address_waiting_next & !bvalid_next;
      wready <= !data_waiting_next & !bvalid_next;
      address_waiting <= address_waiting_next;
      data_waiting <= data_waiting_next;
      bvalid <= bvalid_next;
      if (write_accept) begin
        bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  // Beats waiting for their partner
  always_ff @(posedge clk) begin
    if (address_take) begin
      held_address <= awaddr[11:2];
    end
    if (data_take) begin
      held_data <= {wdata[8], wdata[4:0]};
      held_strobe <= wstrb[1:0];
    end
  end

  // READ CHANNEL
  // Read data is taken before this edge's write, so a read and a write of one
  // register at the same edge return the old value.
  logic       read_accept;
  logic       read_mapped;
  logic       rvalid_next;
  logic [31:0] read_value;

  assign read_accept = arvalid & arready;
  assign read_mapped = (araddr[11:6] == 6'd0) && (araddr[5:2] <= FRAMES_FAILED);
  assign rvalid_next = read_accept | (rvalid & !rready);

  always_comb begin
    read_value = '0;
    case (araddr[5:2])
      ID: read_value = ID_VALUE;
      CTRL: begin
        read_value[4:0] = max_iter;
        read_value[8] = early_stop_en;
      end
      IRQ_ENABLE: read_value[2:0] = irq_enable;
      IRQ_STATUS: read_value[2:0] = irq_status;
      FRAMES_DECODED: read_value = frames_decoded;
      FRAMES_DROPPED: read_value = frames_dropped;
      LAST_FRAME: begin
        read_value[4:0] = frame_iterations;
        read_value[8] = frame_converged;
      end
      PERF_ITERATION: read_value[11:0] = iteration_cycles;
      PERF_ROUND_TRIP: read_value[7:0] = round_trip_cycles;
      PERF_CHECK_INTERVAL: read_value[7:0] = check_interval_cycles;
      FRAMES_FAILED: read_value = frames_failed;
      default: read_value = '0;
    endcase
    if (!read_mapped) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b1;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      arready <= !rvalid_next;
      rvalid <= rvalid_next;
      if (read_accept) begin
        rresp <= read_mapped ? OKAY : SLVERR;
        rdata <= read_value;
      end
    end
  end

  // CONTROL REGISTERS
  logic write_ctrl;
  logic write_irq_enable;
  logic write_irq_status;

  assign write_ctrl = write_accept && write_mapped && write_index == CTRL;
  assign write_irq_enable = write_accept && write_mapped && write_index == IRQ_ENABLE;
  assign write_irq_status = write_accept && write_mapped && write_index == IRQ_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_iter <= 5'd10;
      early_stop_en <= 1'b1;
      irq_enable <= '0;
    end else begin
      if (write_ctrl && write_strobe[0]) begin
        max_iter <= write_data[4:0];
      end
      if (write_ctrl && write_strobe[1]) begin
        early_stop_en <= write_data[8];
      end
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  // INTERRUPT
  // A hardware event wins over a clear of the same bit at the same edge.
  // last_converged is held through a core reset, so a done pulse that
  // finishes after the reset still reports its own frame.
  logic       failed_pulse;
  logic [2:0] status_clear;
  logic [2:0] status_next;
  logic [2:0] enable_next;

  assign failed_pulse = done_pulse & !last_converged;
  assign status_clear = (write_irq_status && write_strobe[0]) ? write_data[2:0] : 3'b000;
  assign status_next = (irq_status & ~status_clear) | {failed_pulse, dropped_pulse, done_pulse};
  assign enable_next = (write_irq_enable && write_strobe[0]) ? write_data[2:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq <= |(status_next & enable_next);
    end
  end

  // CORE EVENTS
  // Each core pulse spans exactly one axi_clk edge, which counts it once and
  // takes the frame figures that the core holds steady around it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_decoded <= '0;
      frames_dropped <= '0;
      frames_failed <= '0;
      frame_iterations <= '0;
      frame_converged <= 1'b0;
      iteration_cycles <= '0;
      round_trip_cycles <= '0;
      check_interval_cycles <= '0;
    end else begin
      if (done_pulse) begin
        frames_decoded <= frames_decoded + 32'd1;
        frame_iterations <= last_iterations;
        frame_converged <= last_converged;
        iteration_cycles <= perf_iteration;
        round_trip_cycles <= perf_round_trip;
        check_interval_cycles <= perf_check_interval;
      end
      if (dropped_pulse) begin
        frames_dropped <= frames_dropped + 32'd1;
      end
      if (failed_pulse) begin
        frames_failed <= frames_failed + 32'd1;
      end
    end
  end

endmodule

// Frame slots, iterations, layers and check issue of the decoder core.
module sched #(
  parameter int N_CNU = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       max_iter,            // register level, sampled at frame start
  input  logic             early_stop_en,
  input  logic             load_done,
  input  logic             load_done_slot,
  input  logic             output_done,
  input  logic             output_done_slot,
  input  logic [N_CNU-1:0] wb_valid,
  input  logic [N_CNU-1:0] check_ok,
  input  logic             bank_read_strobe,    // symbol bank 0 macro pins
  input  logic             bank_write_strobe,
  output logic [1:0]       slot_free,
  output logic [1:0]       slot_done,
  output logic [1:0][4:0]  result_iterations,
  output logic [1:0]       result_converged,
  output logic             decode_slot,
  output logic             issue_valid,
  output logic [N_CNU-1:0] issue_unit,
  output logic [6:0]       issue_check,         // {layer, c}
  output logic             message_read_valid,
  output logic             message_read_half,
  output logic [6:0]       message_read_check,
  output logic             layer,
  output logic             first_iteration,
  output logic             frame_done,
  output logic [4:0]       last_iterations,
  output logic             last_converged,
  output logic [11:0]      perf_iteration,
  output logic [7:0]       perf_round_trip,
  output logic [7:0]       perf_check_interval
);

  localparam int STEP = ldpc_pkg::PHASES / N_CNU;
  localparam int LATENCY = ldpc_pkg::CNU_LATENCY;
  localparam logic [5:0] DRAIN_START = 6'(LATENCY + 2);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FULL = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;

  state_t     state;
  logic [2:0] step;             // cycle within one check's issue period
  logic [5:0] check;
  logic [4:0] iteration;
  logic       boundary;         // first step after an iteration's last layer
  logic [5:0] drain_count;
  logic [4:0] max_iter_frame;
  logic       early_stop_frame;
  logic       all_ok;
  logic [1:0][1:0] slot_state;

  // ISSUE DECODE
  logic iteration_ok;
  logic start;
  logic decide;
  logic stop;

  assign issue_valid = (state == ISSUE) && (step == 3'd1);
  assign issue_check = {layer, check};
  assign message_read_valid = (state == ISSUE) && (step <= 3'd1);
  assign message_read_half = step[0];
  assign message_read_check = {layer, check};

  for (genvar unit = 0; unit < N_CNU; unit++) begin : g_unit
    if (N_CNU == 1) begin : g_single
      assign issue_unit[unit] = issue_valid;
    end else begin : g_pair
      assign issue_unit[unit] = issue_valid && (check[0] == 1'(unit));
    end
  end

  // An iteration's last check writes back in the cycle of the decision, so
  // its flag is taken straight from the unit.
  assign iteration_ok = all_ok & !(|(wb_valid & ~check_ok));
  assign start = (state == IDLE) && (slot_state[decode_slot] == SLOT_FULL);
  assign decide = (state == ISSUE) && (step == 3'd0) && boundary;
  assign stop = decide && ((early_stop_frame && iteration_ok) || (iteration == max_iter_frame));

  // SCHEDULE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      check <= '0;
      layer <= 1'b0;
      iteration <= '0;
      first_iteration <= 1'b0;
      boundary <= 1'b0;
      drain_count <= '0;
      max_iter_frame <= 5'd1;
      early_stop_frame <= 1'b0;
      all_ok <= 1'b1;
      decode_slot <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= stop;
      all_ok <= iteration_ok;

      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            step <= '0;
            check <= '0;
            layer <= 1'b0;
            iteration <= 5'd1;
            first_iteration <= 1'b1;
            boundary <= 1'b0;
            max_iter_frame <= (max_iter == 5'd0) ? 5'd1 : max_iter;
            early_stop_frame <= early_stop_en;
            all_ok <= 1'b1;
          end
        end

        ISSUE: begin
          if (stop) begin
            state <= IDLE;
            boundary <= 1'b0;
            decode_slot <= !decode_slot;
          end else if (decide) begin
            step <= 3'd1;
            boundary <= 1'b0;
            iteration <= iteration + 5'd1;
            first_iteration <= 1'b0;
            all_ok <= 1'b1;
          end else if (step == 3'd1 && check == 6'd63) begin
            state <= DRAIN;
            drain_count <= DRAIN_START;
          end else if (step == 3'(STEP - 1)) begin
            step <= '0;
            check <= check + 6'd1;
          end else begin
            step <= step + 3'd1;
          end
        end

        DRAIN: begin
          if (drain_count == 6'd0) begin
            state <= ISSUE;
            step <= '0;
            check <= '0;
            layer <= !layer;
            boundary <= layer;
          end else begin
            drain_count <= drain_count - 6'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_state <= {SLOT_FREE, SLOT_FREE};
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load_done && load_done_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FULL;
        end
        if (stop && decode_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_DONE;
        end
        if (output_done && output_done_slot == 1'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_free[slot] = slot_state[slot] == SLOT_FREE;
      slot_done[slot] = slot_state[slot] == SLOT_DONE;
    end
  end

  // FRAME RESULTS
  // Kept per slot, so a result waits while the other slot is still being sent.
  always_ff @(posedge clk) begin
    if (stop) begin
      result_iterations[decode_slot] <= iteration;
      result_converged[decode_slot] <= iteration_ok;
      last_iterations <= iteration;
      last_converged <= iteration_ok;
    end
  end

  // ITERATION LENGTH
  // Counted from the first issue of layer 0 to the cycle in which the next
  // iteration issues its first check, or would issue it. The counter starts
  // at 2 so that it holds the length in the cycle of the decision.
  logic [11:0] iteration_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iteration_cycles <= '0;
    end else if (issue_valid && !layer && check == 6'd0) begin
      iteration_cycles <= 12'd2;
    end else begin
      iteration_cycles <= iteration_cycles + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      perf_iteration <= iteration_cycles;
    end
  end

  // CHECK INTERVAL OF UNIT 0
  logic [7:0] interval_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_cycles <= '0;
    end else if (issue_unit[0]) begin
      interval_cycles <= 8'd1;
    end else begin
      interval_cycles <= interval_cycles + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_unit[0] && check != 6'd0) begin
      perf_check_interval <= interval_cycles;
    end
  end

  // ROUND TRIP OF THE FIRST CHECK
  // Counted between the macro strobes of symbol bank 0. The markers only tell
  // which strobe belongs to check 0 of the frame's first iteration.
  logic       first_read_marker;
  logic       unit0_write_marker;
  logic       round_trip_running;
  logic [7:0] round_trip_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read_marker <= 1'b0;
      unit0_write_marker <= 1'b0;
      round_trip_running <= 1'b0;
      round_trip_cycles <= '0;
    end else begin
      first_read_marker <= issue_valid && first_iteration && !layer && check == 6'd0;
      unit0_write_marker <= wb_valid[0];
      if (first_read_marker && bank_read_strobe) begin
        round_trip_running <= 1'b1;
        round_trip_cycles <= 8'd1;
      end else if (round_trip_running && unit0_write_marker && bank_write_strobe) begin
        round_trip_running <= 1'b0;
      end else begin
        round_trip_cycles <= round_trip_cycles + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_trip_running && unit0_write_marker && bank_write_strobe) begin
      perf_round_trip <= round_trip_cycles;
    end
  end

endmodule

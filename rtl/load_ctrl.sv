// Soft-input frame assembly and candidate writes into the free frame slot.
module load_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [95:0]      llr_data,
  input  logic             llr_valid,
  input  logic             llr_last,
  output logic             llr_ready,
  input  logic [1:0]       slot_free,
  input  logic             write_grant,      // no write-back in this cycle
  output logic [11:0]      write_enable,
  output logic [6:0]       write_address,    // {slot, row}
  output logic [3:0][63:0] write_data,       // bank j takes word j % 4
  output logic             load_done,
  output logic             load_done_slot,
  output logic             dropped
);

  localparam logic [7:0] LAST_BEAT = 8'(ldpc_pkg::BEATS_PER_FRAME - 1);

  // FRAME LENGTH AT THE PORT
  logic [7:0] beat_count;
  logic       long_frame;
  logic       port_slot;
  logic       handshake;
  logic       good_end;
  logic       port_slot_next;

  assign handshake = llr_valid & llr_ready;
  assign good_end = handshake & llr_last & (beat_count == LAST_BEAT) & !long_frame;
  assign dropped = handshake & llr_last & !good_end;
  assign port_slot_next = port_slot ^ good_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      long_frame <= 1'b0;
      port_slot <= 1'b0;
    end else begin
      if (handshake) begin
        beat_count <= llr_last ? 8'd0 : beat_count + 8'd1;
        long_frame <= !llr_last & (long_frame | (beat_count == LAST_BEAT));
      end
      port_slot <= port_slot_next;
    end
  end

  // INPUT BUFFER
  // tready drops for a cycle after a dropped frame's tlast, so drop events
  // stay at least two core cycles apart.
  logic        accept_next;
  logic        beat_valid;
  logic        beat_ready;
  logic [97:0] beat;

  assign accept_next = slot_free[port_slot_next] & !dropped;

  skid_buffer #(
    .WIDTH (98)
  ) u_input_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept_next (accept_next),
    .in_valid    (llr_valid),
    .in_ready    (llr_ready),
    .in_data     ({good_end, llr_last, llr_data}),
    .out_valid   (beat_valid),
    .out_ready   (beat_ready),
    .out_data    (beat)
  );

  // BEAT POSITION
  logic       advance;
  logic       pop;
  logic [5:0] pop_row;
  logic [1:0] pop_group;
  logic       pop_slot;

  assign pop = beat_valid & advance;
  assign beat_ready = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_row <= '0;
      pop_group <= '0;
      pop_slot <= 1'b0;
    end else if (pop) begin
      if (beat[96]) begin
        pop_row <= '0;
        pop_group <= '0;
        pop_slot <= pop_slot ^ beat[97];
      end else if (pop_group == 2'd2) begin
        pop_row <= pop_row + 6'd1;
        pop_group <= '0;
      end else begin
        pop_group <= pop_group + 2'd1;
      end
    end
  end

  // CANDIDATE PIPELINE
  // The whole pipeline holds while its last stage waits for a free write cycle.
  logic       stage_a_valid;
  logic [5:0] stage_a_row;
  logic [1:0] stage_a_group;
  logic       stage_a_slot;
  logic       stage_a_end;
  logic       stage_b_valid;
  logic [5:0] stage_b_row;
  logic [1:0] stage_b_group;
  logic       stage_b_slot;
  logic       stage_b_end;

  assign advance = !(stage_b_valid & !write_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else if (advance) begin
      stage_a_valid <= beat_valid;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_a_row <= pop_row;
      stage_a_group <= pop_group;
      stage_a_slot <= pop_slot;
      stage_a_end <= beat[97];
      stage_b_row <= stage_a_row;
      stage_b_group <= stage_a_group;
      stage_b_slot <= stage_a_slot;
      stage_b_end <= stage_a_end;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    llr_gen u_llr_gen (
      .clk    (clk),
      .enable (advance),
      .llr    (beat[24*lane +: 24]),
      .word   (write_data[lane])
    );
  end

  // BANK WRITES
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      write_enable[j] = stage_b_valid & (stage_b_group == 2'(j / 4));
    end
  end

  assign write_address = {stage_b_slot, stage_b_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= stage_b_valid & write_grant & stage_b_end;
    end
  end

  always_ff @(posedge clk) begin
    load_done_slot <= stage_b_slot;
  end

endmodule

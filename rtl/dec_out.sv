// Decision stream: reads the decoded slot, packs the information symbols and appends the status beat.
module dec_out (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        slot_done,
  input  logic [1:0][4:0]   result_iterations,
  input  logic [1:0]        result_converged,
  output logic              read_valid,
  output logic [6:0]        read_address,      // {slot, row}
  input  logic              read_grant,
  input  logic [11:0][63:0] read_data,
  output logic              output_done,
  output logic              output_done_slot,
  output logic [63:0]       dec_data,
  output logic              dec_valid,
  output logic              dec_last,
  input  logic              dec_ready
);

  localparam int FIFO_DEPTH = 4;
  localparam int ROW_BITS = ldpc_pkg::INFO_COLUMNS * ldpc_pkg::GF_BITS;
  localparam int PACK_BITS = 2 * ROW_BITS;
  localparam logic [5:0] LAST_BEAT = 6'(ldpc_pkg::DECISION_BEATS - 1);

  typedef enum logic [1:0] {
    ABORT,
    IDLE,
    FRAME,
    STATUS
  } state_t;

  state_t      state;
  logic        output_slot;
  logic [4:0]  frame_iterations;
  logic        frame_converged;
  logic [15:0] frame_number;
  logic        push_ready;

  // ROW READS
  // A read is requested only while its row has a place in the buffer, so
  // returning rows never wait.
  logic       read_active;
  logic [5:0] read_row;
  logic [2:0] reserved;
  logic       read_fire;
  logic [3:1] read_delay;
  logic       take;

  assign read_valid = read_active && (reserved < 3'(FIFO_DEPTH));
  assign read_address = {output_slot, read_row};
  assign read_fire = read_valid & read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_row <= '0;
      reserved <= '0;
      read_delay <= '0;
      output_slot <= 1'b0;
      output_done <= 1'b0;
      output_done_slot <= 1'b0;
    end else begin
      read_delay <= {read_delay[2:1], read_fire};
      reserved <= reserved + 3'(read_fire) - 3'(take);
      output_done <= read_fire && read_row == 6'd63;
      output_done_slot <= output_slot;
      if (state == IDLE && slot_done[output_slot]) begin
        read_active <= 1'b1;
        read_row <= '0;
      end else if (read_fire) begin
        read_row <= read_row + 6'd1;
        if (read_row == 6'd63) begin
          read_active <= 1'b0;
          output_slot <= !output_slot;
        end
      end
    end
  end

  // ROW BUFFER
  logic [FIFO_DEPTH-1:0][ROW_BITS-1:0] row_buffer;
  logic [1:0]                          write_pointer;
  logic [1:0]                          read_pointer;
  logic [2:0]                          row_count;
  logic [ROW_BITS-1:0]                 row_in;

  always_comb begin
    for (int j = 0; j < ldpc_pkg::INFO_COLUMNS; j++) begin
      row_in[6*j +: 6] = read_data[j][5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      row_count <= '0;
    end else begin
      if (read_delay[3]) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      row_count <= row_count + 3'(read_delay[3]) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[3]) begin
      row_buffer[write_pointer] <= row_in;
    end
  end

  // BEAT PACKING
  // Rows of 60 bits are appended above the bits still waiting, and a beat
  // leaves from the bottom once 64 are there. Fill is counted in nibbles.
  // Fill never passes 30 nibbles, so a row fits whenever a beat leaves. Row k
  // always lands at nibble (-k) mod 16, so its shift comes from a row count
  // and not from the fill.
  localparam logic [4:0] ROW_NIBBLES = 5'(ROW_BITS / 4);

  logic [PACK_BITS-1:0] pack;
  logic [4:0]           fill;
  logic [3:0]           row_offset;
  logic [5:0]           beat_count;
  logic                 emit;
  logic [4:0]           fill_after;
  logic [PACK_BITS-1:0] pack_after;
  logic [PACK_BITS-1:0] row_placed;

  assign emit = (state == FRAME) && (fill >= 5'd16) && push_ready;
  assign fill_after = emit ? fill - 5'd16 : fill;
  assign pack_after = emit ? (pack >> 64) : pack;
  assign take = (state == FRAME) && (row_count != 3'd0) && (emit || fill < 5'd16);
  assign row_placed = PACK_BITS'(row_buffer[read_pointer]) << {row_offset, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack <= '0;
      fill <= '0;
      row_offset <= '0;
    end else if (take) begin
      pack <= pack_after | row_placed;
      fill <= fill_after + ROW_NIBBLES;
      row_offset <= row_offset - 4'd1;
    end else begin
      pack <= pack_after;
      fill <= fill_after;
    end
  end

  // FRAME SEQUENCE
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ABORT;
      beat_count <= '0;
      frame_number <= '0;
    end else begin
      case (state)
        ABORT: begin
          if (push_ready) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (slot_done[output_slot]) begin
            state <= FRAME;
            beat_count <= '0;
          end
        end

        FRAME: begin
          if (emit) begin
            beat_count <= beat_count + 6'd1;
            if (beat_count == LAST_BEAT) begin
              state <= STATUS;
            end
          end
        end

        STATUS: begin
          if (push_ready) begin
            state <= IDLE;
            frame_number <= frame_number + 16'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && slot_done[output_slot]) begin
      frame_iterations <= result_iterations[output_slot];
      frame_converged <= result_converged[output_slot];
    end
  end

  // STREAM
  always_comb begin
    push = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    case (state)
      ABORT: begin
        push = 1'b1;
        push_data[9] = 1'b1;
        push_last = 1'b1;
      end
      FRAME: begin
        push = emit;
        push_data = pack[63:0];
      end
      STATUS: begin
        push = 1'b1;
        push_data[4:0] = frame_iterations;
        push_data[8] = frame_converged;
        push_data[31:16] = frame_number;
        push_last = 1'b1;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  skid_buffer #(
    .WIDTH (65)
  ) u_output_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept_next (1'b1),
    .in_valid    (push),
    .in_ready    (push_ready),
    .in_data     ({push_last, push_data}),
    .out_valid   (dec_valid),
    .out_ready   (dec_ready),
    .out_data    ({dec_last, dec_data})
  );

endmodule

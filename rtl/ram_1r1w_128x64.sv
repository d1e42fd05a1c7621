// One 128 x 64 memory macro with registered ports on the bank side.
module ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_strobe,    // read enable at the macro pin
  output logic        write_strobe    // write enable at the macro pin
);

  // INPUT REGISTERS
  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // MACRO
  // Scan shift loads random values into the input registers, so the enables
  // are held off at the pins while scan_en is high.
  logic [63:0] macro_data;

  assign read_strobe = read_enable_q & !scan_en;
  assign write_strobe = write_enable_q & !scan_en;

  fakeregfile_128x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_strobe),
    .wen_in    (write_strobe),
    .raddr_in  (read_address_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{write_strobe}}),
    .rdata_out (macro_data)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // COLLISION CHECK
  // Armed by the first reset, so gate-level runs from arbitrary states and
  // scan shift do not trip it.
  logic reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && read_strobe && write_strobe) begin
      assert (read_address_q != write_address_q);
    end
  end

endmodule

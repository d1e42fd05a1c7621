// Unit testbench of the memory wrapper's registered ports, macro strobes and read data.

module bank_tb;

  // CLOCK AND DEVICE
  logic        clk;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic        read_strobe;
  logic        write_strobe;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  ram_1r1w_128x64 u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data),
    .read_strobe   (read_strobe),
    .write_strobe  (write_strobe)
  );

  // REFERENCE
  // The enables and addresses are registered at one edge and reach the macro pins in the next
  // cycle. A read returns the word as it stood before the write of the same edge, and the macro
  // output holds between reads.
  logic [63:0] memory [128];
  logic        enable_read_q;
  logic        enable_write_q;
  logic [6:0]  address_read_q;
  logic [6:0]  address_write_q;
  logic [63:0] data_write_q;
  logic [63:0] macro_word;
  logic [63:0] expected_data;
  bit          macro_loaded;
  bit          data_loaded;
  int          reads;
  int          writes;
  int          idle_reads;

  initial begin
    enable_read_q = 1'b0;
    enable_write_q = 1'b0;
    macro_loaded = 1'b0;
    data_loaded = 1'b0;
    reads = 0;
    writes = 0;
    idle_reads = 0;
    forever begin
      logic strobe_read;
      logic strobe_write;

      @(posedge clk);
      strobe_read = enable_read_q & !scan_en;
      strobe_write = enable_write_q & !scan_en;
      expected_data = macro_word;
      data_loaded = macro_loaded;
      if (strobe_read) begin
        macro_word = memory[address_read_q];
        macro_loaded = 1'b1;
        reads++;
      end else begin
        idle_reads++;
      end
      if (strobe_write) begin
        memory[address_write_q] = data_write_q;
        writes++;
      end

      enable_read_q = rst_n & read_enable;
      enable_write_q = rst_n & write_enable;
      address_read_q = read_address;
      address_write_q = write_address;
      data_write_q = write_data;
    end
  end

  // CHECKING
  int compared = 0;
  int failed = 0;
  int strobe_errors = 0;
  int data_errors = 0;

  task automatic compare();
    logic strobe_read;
    logic strobe_write;
    int   earlier;

    strobe_read = enable_read_q & !scan_en;
    strobe_write = enable_write_q & !scan_en;
    earlier = strobe_errors + data_errors;
    compared++;
    if (read_strobe !== strobe_read || write_strobe !== strobe_write) begin
      strobe_errors++;
      if (strobe_errors <= 10) begin
        $display("MISMATCH at %0t: read strobe %b, write strobe %b, expected %b and %b", $time, read_strobe,
                 write_strobe, strobe_read, strobe_write);
      end
    end
    if (data_loaded && read_data !== expected_data) begin
      data_errors++;
      if (data_errors <= 10) begin
        $display("MISMATCH at %0t: read data %016h, expected %016h", $time, read_data, expected_data);
      end
    end
    if (strobe_errors + data_errors != earlier) begin
      failed++;
    end
  endtask

  // STIMULUS
  // Inputs change at the falling edge. A write never shares its address with the read address of
  // the same cycle, whether or not the read is enabled, so the wrapper's collision assertion
  // stays quiet even if a read strobe appears where none was asked for.
  task automatic drive(input int read_percent, input int write_percent);
    read_enable = $urandom_range(99) < read_percent;
    write_enable = $urandom_range(99) < write_percent;
    write_address = 7'($urandom);
    write_data = {$urandom, $urandom};
    do begin
      read_address = 7'($urandom);
    end while (read_address == write_address);
  endtask

  task automatic traffic(input int cycles, input int read_percent, input int write_percent, input int scan_percent);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      compare();
      drive(read_percent, write_percent);
      scan_en = $urandom_range(99) < scan_percent;
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // fill every word, then mixed traffic with long idle stretches on the read port
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      compare();
      read_enable = 1'b0;
      read_address = 7'(address + 64);
      write_enable = 1'b1;
      write_address = 7'(address);
      write_data = {$urandom, $urandom};
    end
    traffic(2000, 50, 50, 0);
    traffic(2000, 10, 50, 0);

    // scan shift holds both strobes low, and the words written before it can still be read
    traffic(400, 50, 50, 30);
    traffic(200, 60, 0, 0);

    // the enables restart from zero after a reset in the middle of traffic
    @(negedge clk);
    compare();
    rst_n = 1'b0;
    drive(100, 100);
    traffic(3, 100, 100, 0);
    @(negedge clk);
    compare();
    rst_n = 1'b1;
    traffic(1000, 30, 30, 0);

    @(negedge clk);
    compare();
    write_enable = 1'b0;
    read_enable = 1'b0;
    repeat (4) begin
      @(negedge clk);
      compare();
    end

    $display("bank_tb: %0d cycles compared, %0d reads, %0d writes, %0d cycles without a read", compared, reads,
             writes, idle_reads);
    $display("bank_tb: %0d passed, %0d failed", compared - failed, failed);
    if (reads == 0 || writes == 0 || idle_reads == 0) begin
      $fatal(1, "bank_tb: reads, writes and cycles without a read must all occur");
    end
    if (strobe_errors + data_errors != 0) begin
      $fatal(1, "bank_tb: %0d strobe mismatch(es), %0d read data mismatch(es)", strobe_errors, data_errors);
    end
    $finish;
  end

endmodule

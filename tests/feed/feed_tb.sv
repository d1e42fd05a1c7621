// Unit testbench of the check-node unit's input registers and their clock gates.

module feed_tb;

  // CLOCK AND DEVICE
  logic              clk;
  logic              rst_n = 1'b0;
  logic              issue = 1'b0;
  logic              issue_bank = 1'b0;
  logic              layer = 1'b0;
  logic              first_iteration = 1'b0;
  logic [11:0][63:0] symbol_data = '0;
  logic [1:0][63:0]  message_data = '0;
  logic              in_valid;
  logic              in_layer;
  logic              in_first_iteration;
  logic [11:0][63:0] in_symbol;
  logic [127:0]      in_message;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  cnu_feed #(.N_CNU(1), .UNIT(0)) u_feed (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .issue              (issue),
    .issue_bank         (issue_bank),
    .layer              (layer),
    .first_iteration    (first_iteration),
    .symbol_data        (symbol_data),
    .message_data       (message_data),
    .in_valid           (in_valid),
    .in_layer           (in_layer),
    .in_first_iteration (in_first_iteration),
    .in_symbol          (in_symbol),
    .in_message         (in_message)
  );

  // STIMULUS
  // The data inputs change shortly after both clock edges, so a register that loads at the falling
  // edge takes a value that the rising edge never saw.
  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  task automatic new_data();
    issue_bank = 1'($urandom);
    layer = 1'($urandom);
    first_iteration = 1'($urandom);
    for (int j = 0; j < 12; j++) begin
      symbol_data[j] = noise();
    end
    message_data[0] = noise();
    message_data[1] = noise();
  endtask

  // REFERENCE
  // Each register is loaded at the rising edge that follows the cycle in which its delayed issue
  // bit is set, from the inputs as they stand at that edge.
  logic [3:1]        issue_delay;
  logic [3:1]        bank_delay;
  logic              expected_valid;
  logic [63:0]       expected_lower;
  logic [63:0]       expected_upper;
  logic [11:0][63:0] expected_symbol;
  logic              expected_layer;
  logic              expected_first;
  bit                lower_loaded;
  bit                upper_loaded;
  int                lower_loads;
  int                upper_loads;

  always @(posedge clk) begin
    if (issue_delay[2]) begin
      expected_lower <= message_data[bank_delay[2]];
      lower_loaded <= 1'b1;
      lower_loads <= lower_loads + 1;
    end
    if (issue_delay[3]) begin
      expected_upper <= message_data[bank_delay[3]];
      expected_symbol <= symbol_data;
      expected_layer <= layer;
      expected_first <= first_iteration;
      upper_loaded <= 1'b1;
      upper_loads <= upper_loads + 1;
    end
    bank_delay <= {bank_delay[2:1], issue_bank};
    if (!rst_n) begin
      issue_delay <= '0;
      expected_valid <= 1'b0;
      lower_loaded <= 1'b0;
      upper_loaded <= 1'b0;
      lower_loads <= 0;
      upper_loads <= 0;
    end else begin
      issue_delay <= {issue_delay[2:1], issue};
      expected_valid <= issue_delay[3];
    end
  end

  // CHECKING
  int compared = 0;
  int errors = 0;
  int edge_errors;
  bit checking = 1'b0;

  task automatic compare(input string phase);
    string text;

    text = "";
    if (in_valid !== expected_valid) begin
      text = {text, $sformatf(" in_valid %0d, expected %0d;", in_valid, expected_valid)};
    end
    if (lower_loaded && in_message[63:0] !== expected_lower) begin
      text = {text, $sformatf(" lower half %016h, expected %016h;", in_message[63:0], expected_lower)};
    end
    if (upper_loaded) begin
      if (in_message[127:64] !== expected_upper) begin
        text = {text, $sformatf(" upper half %016h, expected %016h;", in_message[127:64], expected_upper)};
      end
      if (in_symbol !== expected_symbol) begin
        text = {text, " symbols differ;"};
      end
      if (in_layer !== expected_layer || in_first_iteration !== expected_first) begin
        text = {text, " layer flags differ;"};
      end
    end
    compared++;
    if (text != "") begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH at %0t, end of the %s phase:%s", $time, phase, text);
      end
    end
  endtask

  // A gated register that changes while the clock is low has loaded at the falling edge.
  initial begin
    edge_errors = 0;
    forever begin
      @(in_symbol or in_message or in_layer or in_first_iteration);
      if (checking && clk === 1'b0) begin
        edge_errors++;
        if (edge_errors <= 10) begin
          $display("MISMATCH at %0t: an input register changed while the clock is low", $time);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    int cycles;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cycles = 2000;
    void'($value$plusargs("cycles=%d", cycles));

    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      issue = $urandom_range(2) == 0;
      new_data();
      #3 compare("high");
      @(negedge clk);
      #1 new_data();
      #3 compare("low");
    end

    $display("feed_tb: %0d comparisons, %0d lower and %0d upper loads", compared, lower_loads, upper_loads);
    $display("feed_tb: %0d passed, %0d failed", compared - errors, errors + edge_errors);
    if (lower_loads == 0 || upper_loads == 0) begin
      $fatal(1, "feed_tb: no load of the input registers was seen");
    end
    if (errors + edge_errors != 0) begin
      $fatal(1, "feed_tb: %0d comparison(s) failed, %0d change(s) while the clock is low", errors, edge_errors);
    end
    $finish;
  end

endmodule

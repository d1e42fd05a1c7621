// Unit testbench of the check-node unit against a trace of reference checks.

module cnu_tb;
  import ldpc_pkg::*;

  // CLOCK AND DEVICE
  logic              clk;
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_layer = 1'b0;
  logic              in_first_iteration = 1'b0;
  logic [11:0][63:0] in_symbol = '0;
  logic [127:0]      in_message = '0;
  logic              wb_valid;
  logic [11:0][63:0] wb_symbol;
  logic              message_valid;
  logic [127:0]      message;
  logic              check_ok;

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  cnu u_cnu (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .in_valid           (in_valid),
    .in_layer           (in_layer),
    .in_first_iteration (in_first_iteration),
    .in_symbol          (in_symbol),
    .in_message         (in_message),
    .wb_valid           (wb_valid),
    .wb_symbol          (wb_symbol),
    .message_valid      (message_valid),
    .message            (message),
    .check_ok           (check_ok)
  );

  // TRACE
  typedef struct {
    int                line;
    logic              layer;
    logic              first_iteration;
    logic [7:0]        check;
    logic [127:0]      message_in;
    logic [11:0][63:0] symbol_in;
    logic [11:0][63:0] symbol_out;
    logic [127:0]      message_out;
    logic              check_ok;
  } record_t;

  record_t records[$];
  int      load_errors = 0;

  localparam int RECORD_FIELDS = 30;

  // Splits a line at blanks. A field that is not lowercase hexadecimal makes the line unreadable.
  function automatic int split_fields(input string line, output logic [127:0] field [RECORD_FIELDS]);
    int    count;
    string token;

    count = 0;
    token = "";
    for (int n = 0; n <= line.len(); n++) begin
      byte character;

      character = n < line.len() ? line[n] : 8'h20;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d) begin
        if (token.len() > 0) begin
          if (count < RECORD_FIELDS) begin
            for (int position = 0; position < token.len(); position++) begin
              if (!((token[position] >= "0" && token[position] <= "9") || (token[position] >= "a" && token[position] <= "f"))) begin
                return -1;
              end
            end
            if (token.len() > 32) begin
              return -1;
            end
            void'($sscanf(token, "%h", field[count]));
          end
          count++;
          token = "";
        end
      end else begin
        token = {token, string'(character)};
      end
    end
    return count;
  endfunction

  task automatic load_trace(input string path);
    int           file;
    int           line_number;
    string        line;
    record_t      entry;
    logic [127:0] field [RECORD_FIELDS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cnu_tb: cannot open trace %s", path);
      load_errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      int count;

      line_number++;
      if (line.len() > 0 && line[0] == "#") begin
        continue;
      end
      count = split_fields(line, field);
      if (count == 0) begin
        continue;
      end
      if (count != RECORD_FIELDS || field[0] > 1 || field[1] > 1 || field[2] > 127 || field[RECORD_FIELDS-1] > 1) begin
        $display("cnu_tb: %s line %0d: cannot read the record (%0d fields, %0d expected)", path, line_number, count, RECORD_FIELDS);
        load_errors++;
        continue;
      end
      entry.line = line_number;
      entry.layer = field[0][0];
      entry.first_iteration = field[1][0];
      entry.check = field[2][7:0];
      entry.message_in = field[3];
      for (int j = 0; j < COLUMNS; j++) begin
        entry.symbol_in[j] = field[4 + j][63:0];
        entry.symbol_out[j] = field[16 + j][63:0];
      end
      entry.message_out = field[28];
      entry.check_ok = field[29][0];
      records.push_back(entry);
    end
    $fclose(file);
  endtask

  // FIELD NAMES
  localparam int WORD_FIELDS = 10;
  localparam string WORD_NAME [WORD_FIELDS] = '{"g0", "g1", "g2", "g3", "c1", "c2", "c3", "b0", "b1", "f"};
  localparam int WORD_LOW [WORD_FIELDS] = '{0, 6, 12, 18, 24, 32, 40, 48, 54, 60};
  localparam int WORD_WIDTH [WORD_FIELDS] = '{6, 6, 6, 6, 8, 8, 8, 6, 6, 4};
  localparam string SLOT_NAME [3] = '{"gf", "cost", "tag"};
  localparam int SLOT_LOW [3] = '{0, 6, 12};
  localparam int SLOT_WIDTH [3] = '{6, 6, 4};

  function automatic logic [63:0] bits(input logic [127:0] word, input int low, input int width);
    return 64'((word >> low) & ((128'd1 << width) - 1'b1));
  endfunction

  // CHECKING
  // A record passes when its message, words, check_ok and timing all match. Each kind of
  // mismatch is shown field by field the first time (+details=N for more).
  string run_name = "";
  int    passed;
  int    failed;
  int    strays;
  int    shown_words;
  int    shown_message;
  int    shown_lines;
  int    detail_limit = 1;
  int    line_limit = 20;
  bit    record_failed[int];

  function automatic string where(input int index);
    record_t entry;

    entry = records[index];
    return $sformatf("run %s, record %0d (trace line %0d, check %0d, layer %0d, first iteration %0d)",
                     run_name, index, entry.line, entry.check, entry.layer, entry.first_iteration);
  endfunction

  function automatic int word_mismatches(input logic [63:0] expected, input logic [63:0] actual,
                                         input string prefix, input bit verbose);
    int count;

    count = 0;
    for (int n = 0; n < WORD_FIELDS; n++) begin
      logic [63:0] want;
      logic [63:0] got;

      want = bits({64'd0, expected}, WORD_LOW[n], WORD_WIDTH[n]);
      got = bits({64'd0, actual}, WORD_LOW[n], WORD_WIDTH[n]);
      if (want !== got) begin
        count++;
        if (verbose) begin
          $display("    %s field %s expected %0d (0x%0h) got %0d (0x%0h)", prefix, WORD_NAME[n], want, want, got, got);
        end
      end
    end
    return count;
  endfunction

  function automatic int message_mismatches(input logic [127:0] expected, input logic [127:0] actual,
                                            input bit verbose);
    int count;

    count = 0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int n = 0; n < 3; n++) begin
        logic [63:0] want;
        logic [63:0] got;

        want = bits(expected, 16*k + SLOT_LOW[n], SLOT_WIDTH[n]);
        got = bits(actual, 16*k + SLOT_LOW[n], SLOT_WIDTH[n]);
        if (want !== got) begin
          count++;
          if (verbose) begin
            $display("    message slot %0d field %s expected %0d (0x%0h) got %0d (0x%0h)", k, SLOT_NAME[n], want, want, got, got);
          end
        end
      end
    end
    return count;
  endfunction

  task automatic report_failure(input int index, input string text);
    record_failed[index] = 1'b1;
    if (shown_lines < line_limit) begin
      $display("MISMATCH %s: %s", where(index), text);
    end
    shown_lines++;
  endtask

  task automatic check_message(input int index);
    record_t entry;

    entry = records[index];
    if (message === entry.message_out) begin
      return;
    end
    report_failure(index, $sformatf("message expected %032h got %032h", entry.message_out, message));
    if (shown_message < detail_limit) begin
      void'(message_mismatches(entry.message_out, message, 1'b1));
      $display("  message in %032h", entry.message_in);
    end
    shown_message++;
  endtask

  task automatic check_write_back(input int index);
    record_t entry;
    int      columns;

    entry = records[index];
    columns = 0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (wb_symbol[j] !== entry.symbol_out[j]) begin
        columns++;
      end
    end
    if (check_ok !== entry.check_ok) begin
      report_failure(index, $sformatf("check_ok expected %0d got %0d", entry.check_ok, check_ok));
    end
    if (columns != 0) begin
      report_failure(index, $sformatf("%0d write-back word(s) differ", columns));
      if (shown_words < detail_limit) begin
        for (int j = 0; j < COLUMNS; j++) begin
          if (wb_symbol[j] !== entry.symbol_out[j]) begin
            $display("  column %0d: input %016h expected %016h got %016h", j, entry.symbol_in[j], entry.symbol_out[j], wb_symbol[j]);
            void'(word_mismatches(entry.symbol_out[j], wb_symbol[j], $sformatf("column %0d", j), 1'b1));
          end
        end
        $display("  message in %032h", entry.message_in);
      end
      shown_words++;
    end
    if (record_failed[index]) begin
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic report_stray(input string text);
    strays++;
    $display("MISMATCH run %s: %s", run_name, text);
  endtask

  // MONITOR
  // Outputs are sampled at the clock edge, so in_valid and the results are seen as the registers hold them.
  int cycle;
  int in_index;
  int issue_index[$];
  int issue_cycle[$];
  int message_index[$];
  int message_issue[$];
  int message_offset;

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    strays = 0;
    shown_words = 0;
    shown_message = 0;
    shown_lines = 0;
    message_offset = -1;
    forever begin
      @(posedge clk);
      cycle++;
      if (rst_n && in_valid) begin
        record_failed[in_index] = 1'b0;
        issue_index.push_back(in_index);
        issue_cycle.push_back(cycle);
        message_index.push_back(in_index);
        message_issue.push_back(cycle);
      end
      if (rst_n && message_valid) begin
        if (message_index.size() == 0) begin
          report_stray($sformatf("message_valid at cycle %0d with no check in flight", cycle));
        end else begin
          int index;
          int offset;

          index = message_index.pop_front();
          offset = cycle - message_issue.pop_front();
          if (message_offset < 0) begin
            message_offset = offset;
          end
          if (offset != message_offset || offset > CNU_LATENCY) begin
            report_failure(index, $sformatf("message_valid %0d cycles after in_valid, earlier checks %0d", offset, message_offset));
          end
          check_message(index);
        end
      end
      if (rst_n && wb_valid) begin
        if (issue_index.size() == 0) begin
          report_stray($sformatf("wb_valid at cycle %0d with no check in flight", cycle));
        end else begin
          int index;
          int latency;

          index = issue_index.pop_front();
          latency = cycle - issue_cycle.pop_front();
          if (latency != CNU_LATENCY) begin
            report_failure(index, $sformatf("wb_valid %0d cycles after in_valid, expected %0d", latency, CNU_LATENCY));
          end
          check_write_back(index);
        end
      end
    end
  end

  // MESSAGE HOLD
  // The message register shifts only in stages 7 to 14. Outside them it must keep the last message,
  // although the ports read it only at stage 15, so this looks at the unit's own stage register.
  int held_cycles;
  int hold_errors;

  initial begin
    logic [127:0] previous;
    logic         shifting;

    held_cycles = 0;
    hold_errors = 0;
    @(negedge clk iff rst_n);
    forever begin
      previous = message;
      shifting = |u_cnu.stage[14:7];
      @(negedge clk);
      if (!shifting) begin
        held_cycles++;
        if (message !== previous) begin
          hold_errors++;
          if (hold_errors <= line_limit) begin
            $display("MISMATCH run %s: message changed from %032h to %032h at %0t with no shift", run_name,
                     previous, message, $time);
          end
        end
      end
    end
  end

  // DRIVER
  // Inputs change at the falling edge, so the unit sees them as if they came from registers.
  // Between checks they carry noise, because the unit must take them only with in_valid.
  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_layer = 1'($urandom);
    in_first_iteration = 1'($urandom);
    for (int j = 0; j < COLUMNS; j++) begin
      in_symbol[j] = {$urandom, $urandom};
    end
    in_message = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic issue(input int index);
    @(negedge clk);
    in_valid = 1'b1;
    in_index = index;
    in_layer = records[index].layer;
    in_first_iteration = records[index].first_iteration;
    in_symbol = records[index].symbol_in;
    in_message = records[index].message_in;
  endtask

  task automatic drain();
    for (int n = 0; n < CNU_LATENCY + 4; n++) begin
      idle_cycle();
    end
    if (issue_index.size() != 0 || message_index.size() != 0) begin
      report_stray($sformatf("%0d write-back(s) and %0d message(s) never came", issue_index.size(), message_index.size()));
      issue_index.delete();
      issue_cycle.delete();
      message_index.delete();
      message_issue.delete();
    end
  endtask

  // Gap 0 draws the interval per check from 8..12.
  task automatic run(input string name, input int gap);
    run_name = name;
    for (int index = 0; index < records.size(); index++) begin
      int interval;

      interval = gap > 0 ? gap : PHASES + int'($urandom_range(4));
      issue(index);
      for (int n = 1; n < interval; n++) begin
        idle_cycle();
      end
    end
    drain();
  endtask

  // SEQUENCE
  initial begin
    string path;
    int    seed;

    if (!$value$plusargs("trace=%s", path)) begin
      path = "tests/cases/cnu_trace.txt";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("details=%d", detail_limit));
    void'($value$plusargs("lines=%d", line_limit));
    load_trace(path);
    $display("cnu_tb: %0d records from %s", records.size(), path);

    repeat (4) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) idle_cycle();

    if (records.size() > 0) begin
      run("spaced", CNU_LATENCY + 6);
      run("interval", PHASES);
      run("irregular", 0);
    end

    $display("cnu_tb: message held through %0d cycles without a shift, %0d changed", held_cycles, hold_errors);
    $display("cnu_tb: %0d passed, %0d failed", passed, failed + strays + load_errors + hold_errors);
    if (records.size() == 0) begin
      $fatal(1, "cnu_tb: no records, so nothing was checked");
    end
    if (held_cycles == 0) begin
      $fatal(1, "cnu_tb: no cycle without a shift, so the message hold was not checked");
    end
    if (failed + strays + load_errors + hold_errors != 0) begin
      $fatal(1, "cnu_tb: %0d failed record(s), %0d stray or missing output(s), %0d unreadable line(s), %0d message change(s) without a shift",
             failed, strays, load_errors, hold_errors);
    end
    $finish;
  end

endmodule

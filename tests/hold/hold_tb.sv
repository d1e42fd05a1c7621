// Unit testbench that holds the check-node unit's outputs to the cycles in which its pipeline loads them.

module hold_tb;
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
  // The unit test's trace supplies the checks. Only their inputs are used here, but every line
  // must still be a whole record.
  localparam int RECORD_FIELDS = 30;

  typedef struct {
    logic              layer;
    logic              first_iteration;
    logic [127:0]      message_in;
    logic [11:0][63:0] symbol_in;
  } record_t;

  record_t records[$];
  int      load_errors = 0;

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
          if (token.len() > 32) begin
            return -1;
          end
          for (int position = 0; position < token.len(); position++) begin
            byte digit;

            digit = token[position];
            if (!((digit >= "0" && digit <= "9") || (digit >= "a" && digit <= "f"))) begin
              return -1;
            end
          end
          if (count < RECORD_FIELDS) begin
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
      $display("hold_tb: cannot open trace %s", path);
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
      if (count != RECORD_FIELDS || field[0] > 1 || field[1] > 1) begin
        $display("hold_tb: %s line %0d: cannot read the record (%0d fields, %0d expected)", path, line_number, count,
                 RECORD_FIELDS);
        load_errors++;
        continue;
      end
      entry.layer = field[0][0];
      entry.first_iteration = field[1][0];
      entry.message_in = field[3];
      for (int j = 0; j < COLUMNS; j++) begin
        entry.symbol_in[j] = field[4 + j][63:0];
      end
      records.push_back(entry);
    end
    $fclose(file);
  endtask

  // HOLD RULES
  // Sampled at the falling edge against the unit's own stage register. check_ok loads only at the
  // edge after stage 17. The message shifts only after stages 7 to 14. A write-back word follows
  // the lanes' merge state, which moves only after stages 8 to 15, through two register levels, so
  // it may change only two or three cycles after such a stage.
  int line_limit = 10;
  int flag_held = 0;
  int flag_errors = 0;
  int word_held = 0;
  int word_errors = 0;
  int message_held = 0;
  int message_errors = 0;
  int write_backs = 0;
  int messages = 0;

  initial begin
    logic              previous_flag;
    logic [11:0][63:0] previous_word;
    logic [127:0]      previous_message;
    logic              loading;
    logic              shifting;
    logic [2:0]        merging;

    merging = '0;
    @(negedge clk iff rst_n);
    forever begin
      previous_flag = check_ok;
      previous_word = wb_symbol;
      previous_message = message;
      loading = u_cnu.stage[CNU_LATENCY-1];
      shifting = |u_cnu.stage[14:7];
      merging = {merging[1:0], |u_cnu.stage[15:8]};
      @(negedge clk);
      write_backs += int'(wb_valid);
      messages += int'(message_valid);

      if (!loading) begin
        flag_held++;
        if (check_ok !== previous_flag) begin
          flag_errors++;
          if (flag_errors <= line_limit) begin
            $display("MISMATCH at %0t: check_ok changed from %b to %b outside the write-back", $time, previous_flag,
                     check_ok);
          end
        end
      end

      if (!merging[1] && !merging[2]) begin
        word_held++;
        if (wb_symbol !== previous_word) begin
          word_errors++;
          if (word_errors <= line_limit) begin
            for (int j = 0; j < COLUMNS; j++) begin
              if (wb_symbol[j] !== previous_word[j]) begin
                $display("MISMATCH at %0t: write-back word %0d changed from %016h to %016h outside the merge", $time, j,
                         previous_word[j], wb_symbol[j]);
                break;
              end
            end
          end
        end
      end

      if (!shifting) begin
        message_held++;
        if (message !== previous_message) begin
          message_errors++;
          if (message_errors <= line_limit) begin
            $display("MISMATCH at %0t: message changed from %032h to %032h with no shift", $time, previous_message,
                     message);
          end
        end
      end
    end
  end

  // DRIVER
  // Inputs change at the falling edge and carry noise between checks.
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
    in_layer = records[index].layer;
    in_first_iteration = records[index].first_iteration;
    in_symbol = records[index].symbol_in;
    in_message = records[index].message_in;
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      idle_cycle();
    end
  endtask

  // Checks follow each other at 8 to 30 cycles, so some overlap in the pipeline and some leave it
  // idle before the next one.
  task automatic run_spaced();
    for (int index = 0; index < records.size(); index++) begin
      issue(index);
      idle(PHASES - 1 + int'($urandom_range(22)));
    end
    idle(CNU_LATENCY + 4);
  endtask

  // A reset cuts every other check short, with the check in stage 7 to 17 at the first reset
  // cycle. The one after it runs through.
  int cut = 0;

  task automatic run_cut();
    for (int index = 0; index < records.size(); index++) begin
      issue(index);
      if (index % 2 == 0) begin
        idle(PHASES - 1 + int'($urandom_range(4)));
        continue;
      end
      idle(6 + int'($urandom_range(10)));
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = 1'b0;
      idle(int'($urandom_range(2)));
      @(negedge clk);
      rst_n = 1'b1;
      cut++;
      idle(4 + int'($urandom_range(12)));
    end
    idle(CNU_LATENCY + 4);
  endtask

  // SEQUENCE
  initial begin
    string path;
    int    seed;
    int    errors;
    int    held;

    if (!$value$plusargs("trace=%s", path)) begin
      path = "tests/cases/cnu_trace.txt";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("lines=%d", line_limit));
    load_trace(path);
    $display("hold_tb: %0d records from %s", records.size(), path);

    repeat (4) idle_cycle();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) idle_cycle();

    if (records.size() > 0) begin
      run_spaced();
      run_cut();
    end

    errors = flag_errors + word_errors + message_errors + load_errors;
    held = flag_held + word_held + message_held;
    $display("hold_tb: %0d write-backs and %0d messages, %0d checks cut by a reset", write_backs, messages, cut);
    $display("hold_tb: check_ok held through %0d cycles, write-back words through %0d, message through %0d", flag_held,
             word_held, message_held);
    $display("hold_tb: %0d passed, %0d failed", held - flag_errors - word_errors - message_errors, errors);
    if (records.size() == 0) begin
      $fatal(1, "hold_tb: no records, so nothing was checked");
    end
    if (write_backs == 0 || messages == 0 || flag_held == 0 || word_held == 0 || message_held == 0 || cut == 0) begin
      $fatal(1, "hold_tb: a hold rule was never exercised");
    end
    if (errors != 0) begin
      $fatal(1, "hold_tb: %0d check_ok change(s) outside the write-back, %0d write-back word change(s) outside the merge, %0d message change(s) without a shift, %0d unreadable line(s)",
             flag_errors, word_errors, message_errors, load_errors);
    end
    $finish;
  end

endmodule

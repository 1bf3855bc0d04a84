// Unit testbench of error_collector against a cycle model of the collector rules
module error_collector_tb;

  localparam logic [12:0] COUNT_MAX = 13'h1FFF;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             log_rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic [3:0]       err_valid = '0;
  logic [3:0]       err_uncorrectable = '0;
  logic [3:0][3:0]  err_bank = '0;
  logic [3:0][13:0] err_row = '0;
  logic [3:0][4:0]  err_beat = '0;
  logic [3:0][5:0]  err_symbol = '0;
  logic             retired_valid = 1'b0;
  logic [3:0]       retired_bank = '0;
  logic [13:0]      retired_row = '0;
  logic             retired_direction = 1'b0;
  logic             clear_counters = 1'b0;
  logic             clear_overflow = 1'b0;
  logic             log_ready = 1'b0;
  logic             log_write;
  logic [45:0]      log_entry;
  logic             overflow;

  error_collector u_collector (
    .clk              (clk),
    .rst_n            (rst_n),
    .log_rst_n        (log_rst_n),
    .test_mode        (test_mode),
    .err_valid        (err_valid),
    .err_uncorrectable(err_uncorrectable),
    .err_bank         (err_bank),
    .err_row          (err_row),
    .err_beat         (err_beat),
    .err_symbol       (err_symbol),
    .retired_valid    (retired_valid),
    .retired_bank     (retired_bank),
    .retired_row      (retired_row),
    .retired_direction(retired_direction),
    .clear_counters   (clear_counters),
    .clear_overflow   (clear_overflow),
    .log_ready        (log_ready),
    .log_write        (log_write),
    .log_entry        (log_entry),
    .overflow         (overflow)
  );

  always #0.625 clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Reference model
  // Held report 0 to 3 are the partitions', 4 the retired job's. A held report keeps its log
  // entry without the count, which is taken when it is written.

  logic [12:0] model_counter[4][4];
  bit          model_held_valid[5];
  logic [45:0] model_held_entry[5];
  bit          model_overflow;

  int          entries_written = 0;
  int          reports_lost = 0;
  int          kind_written[3] = '{0, 0, 0};
  int          saturated_entries = 0;

  function automatic logic [45:0] partition_entry(input int pc);
    return {1'b0, err_uncorrectable[pc], 2'(pc), err_bank[pc], err_row[pc], err_beat[pc], err_symbol[pc], 13'd0};
  endfunction

  function automatic logic [45:0] retired_entry();
    return {2'd2, 2'd0, retired_bank, retired_row, 4'd0, retired_direction, 6'd0, 13'd0};
  endfunction

  // The source written in this cycle, or -1
  function automatic int model_writer();
    if (!log_ready)
      return -1;
    for (int pc = 0; pc < 4; pc++)
      if (model_held_valid[pc] && model_held_entry[pc][44])
        return pc;
    if (model_held_valid[4])
      return 4;
    for (int pc = 0; pc < 4; pc++)
      if (model_held_valid[pc] && !model_held_entry[pc][44])
        return pc;
    return -1;
  endfunction

  function automatic logic [45:0] model_written_entry(input int source);
    logic [45:0] entry;
    entry = model_held_entry[source];
    if (source < 4)
      entry[12:0] = model_counter[source][entry[41:40]];
    return entry;
  endfunction

  task automatic model_reset_collector();
    foreach (model_counter[pc, bg])
      model_counter[pc][bg] = '0;
    foreach (model_held_valid[source])
      model_held_valid[source] = 1'b0;
  endtask

  // Compares this cycle's outputs, then loads the model's registers for the next cycle
  task automatic check_and_step();
    int          writer;
    bit          offer[5];
    logic [45:0] offered[5];
    bit          lost;

    writer = model_writer();
    if (log_write !== (writer >= 0))
      fail($sformatf("log_write %b, expected %b", log_write, writer >= 0));
    else if (writer >= 0) begin
      if (log_entry !== model_written_entry(writer))
        fail($sformatf("entry %h, expected %h", log_entry, model_written_entry(writer)));
      entries_written++;
      kind_written[model_written_entry(writer)[45:44]]++;
      if (model_written_entry(writer)[12:0] == COUNT_MAX)
        saturated_entries++;
    end
    if (overflow !== model_overflow)
      fail($sformatf("overflow %b, expected %b", overflow, model_overflow));

    // Offers of this cycle, with the counters at its start
    for (int pc = 0; pc < 4; pc++) begin
      offer[pc] = err_valid[pc] && (err_uncorrectable[pc] || model_counter[pc][err_bank[pc][3:2]] == 0);
      offered[pc] = partition_entry(pc);
    end
    offer[4] = retired_valid;
    offered[4] = retired_entry();

    lost = 1'b0;
    for (int source = 0; source < 5; source++) begin
      bit written;
      written = writer == source;
      if (offer[source] && (!model_held_valid[source] || written)) begin
        model_held_valid[source] = 1'b1;
        model_held_entry[source] = offered[source];
      end else if (offer[source]) begin
        lost = 1'b1;
        reports_lost++;
      end else if (written) begin
        model_held_valid[source] = 1'b0;
      end
    end

    for (int pc = 0; pc < 4; pc++) begin
      if (clear_counters) begin
        foreach (model_counter[pc, bg])
          model_counter[pc][bg] = '0;
      end else if (err_valid[pc] && !err_uncorrectable[pc] && model_counter[pc][err_bank[pc][3:2]] != COUNT_MAX)
        model_counter[pc][err_bank[pc][3:2]]++;
    end

    if (!log_rst_n)
      model_overflow = 1'b0;
    else if (lost)
      model_overflow = 1'b1;
    else if (clear_overflow)
      model_overflow = 1'b0;

    if (!rst_n)
      model_reset_collector();
  endtask

  // Stimulus, changed just after the falling edge

  int report_percent = 10;
  int uncorrectable_percent = 20;
  int retired_percent = 2;
  int ready_percent = 80;
  int clear_percent = 1;
  int group_spread = 4;

  task automatic random_inputs();
    for (int pc = 0; pc < 4; pc++) begin
      err_valid[pc] = $urandom_range(99) < report_percent;
      err_uncorrectable[pc] = $urandom_range(99) < uncorrectable_percent;
      err_bank[pc] = {2'($urandom_range(group_spread - 1)), 2'($urandom())};
      err_row[pc] = 14'($urandom());
      err_beat[pc] = 5'($urandom());
      err_symbol[pc] = err_uncorrectable[pc] ? 6'd0 : 6'($urandom_range(35));
    end
    retired_valid = $urandom_range(99) < retired_percent;
    retired_bank = 4'($urandom());
    retired_row = 14'($urandom());
    retired_direction = 1'($urandom());
    log_ready = $urandom_range(99) < ready_percent;
    clear_counters = $urandom_range(999) < 10 * clear_percent;
    clear_overflow = $urandom_range(999) < 10 * clear_percent;
  endtask

  // Inputs of a cycle are set after the falling edge, and the model is stepped once they settle
  task automatic run(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      random_inputs();
      #0.1;
      check_and_step();
    end
  endtask

  task automatic begin_cycle();
    @(negedge clk);
    random_inputs();
  endtask

  task automatic end_cycle();
    #0.1;
    check_and_step();
  endtask

  // Watchdog
  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Reset, with the model's registers in their reset state
    model_reset_collector();
    model_overflow = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    log_rst_n = 1'b1;

    // Light traffic, then storms with a stalled log
    run(3000);
    report_percent = 60;
    ready_percent = 30;
    run(3000);
    report_percent = 100;
    ready_percent = 5;
    clear_percent = 0;
    run(1000);

    // Storm in all four partitions at once: one uncorrectable among corrected reports
    report_percent = 0;
    retired_percent = 0;
    ready_percent = 100;
    clear_percent = 0;
    run(50);
    begin_cycle();
    err_valid = 4'hF;
    err_uncorrectable = 4'b0100;
    retired_valid = 1'b1;
    log_ready = 1'b1;
    end_cycle();
    for (int n = 0; n < 8; n++) begin
      begin_cycle();
      log_ready = 1'b1;
      end_cycle();
    end
    run(20);

    // Saturation of one counter
    clear_percent = 0;
    report_percent = 0;
    run(5);
    begin_cycle();
    clear_counters = 1'b1;
    end_cycle();
    repeat (8300) begin
      begin_cycle();
      err_valid[1] = 1'b1;
      err_uncorrectable[1] = 1'b0;
      err_bank[1][3:2] = 2'd2;
      end_cycle();
    end
    // An uncorrectable report in that group carries the saturated count
    begin_cycle();
    err_valid[1] = 1'b1;
    err_uncorrectable[1] = 1'b1;
    err_bank[1][3:2] = 2'd2;
    log_ready = 1'b1;
    end_cycle();
    run(10);
    if (u_collector.g_counters[1].g_group[2].count !== COUNT_MAX)
      fail("counter did not saturate");
    if (saturated_entries == 0)
      fail("no log entry carried the saturated count");

    // Resets: the core reset clears everything, the log reset only the overflow flag
    report_percent = 60;
    ready_percent = 10;
    clear_percent = 1;
    run(200);
    begin_cycle();
    log_rst_n = 1'b0;
    end_cycle();
    run(20);
    begin_cycle();
    log_rst_n = 1'b1;
    end_cycle();
    run(500);
    begin_cycle();
    rst_n = 1'b0;
    log_rst_n = 1'b0;
    end_cycle();
    run(5);
    begin_cycle();
    rst_n = 1'b1;
    log_rst_n = 1'b1;
    end_cycle();
    report_percent = 20;
    ready_percent = 70;
    group_spread = 2;
    run(3000);

    // Shift mode clocks every gated register
    @(negedge clk);
    err_valid = '0;
    retired_valid = 1'b0;
    clear_counters = 1'b0;
    clear_overflow = 1'b0;
    log_ready = 1'b0;
    test_mode = 1'b1;
    retired_row = 14'h1234;
    @(negedge clk);
    if (u_collector.retired_held_row !== 14'h1234)
      fail("retired report register not clocked in shift mode");
    test_mode = 1'b0;

    $display("entries written %0d (corrected %0d, uncorrectable %0d, retired %0d), reports lost %0d",
             entries_written, kind_written[0], kind_written[1], kind_written[2], reports_lost);
    if (kind_written[0] == 0 || kind_written[1] == 0 || kind_written[2] == 0 || reports_lost == 0)
      fail("a kind of entry or a loss never happened");
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule

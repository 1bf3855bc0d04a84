// Unit testbench of wrapper_1500 with a behavioural error log
module wrapper_1500_tb;

  localparam logic [1:0] BYPASS = 2'd0;
  localparam logic [1:0] LOG_READ = 2'd1;

  logic        wrck = 1'b0;
  logic        rst_n = 1'b0;
  logic        data_rst_n = 1'b0;
  logic        wsp_select_wir = 1'b0;
  logic        wsp_capture_wr = 1'b0;
  logic        wsp_shift_wr = 1'b0;
  logic        wsp_update_wr = 1'b0;
  logic        wsp_si = 1'b0;
  logic        wsp_so;
  logic        log_valid;
  logic [45:0] log_entry;
  logic        log_overflow = 1'b0;
  logic        log_read;

  wrapper_1500 u_wrapper (
    .wrck          (wrck),
    .rst_n         (rst_n),
    .data_rst_n    (data_rst_n),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture_wr(wsp_capture_wr),
    .wsp_shift_wr  (wsp_shift_wr),
    .wsp_update_wr (wsp_update_wr),
    .wsp_si        (wsp_si),
    .wsp_so        (wsp_so),
    .log_valid     (log_valid),
    .log_entry     (log_entry),
    .log_overflow  (log_overflow),
    .log_read      (log_read)
  );

  always #10 wrck = ~wrck;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // Behavioural log: a queue whose head is presented, removed at an edge with log_read
  logic [45:0] log_queue[$];
  int          removed = 0;
  int          next_tag = 1;

  assign log_valid = log_queue.size() > 0;
  assign log_entry = log_queue.size() > 0 ? log_queue[0] : 46'h0;

  // The entry leaves just after the edge, once the wrapper and the model have sampled it
  always @(posedge wrck) begin
    bit read_now;
    read_now = log_read;
    #0.001;
    if (read_now) begin
      if (log_queue.size() == 0)
        fail("log_read with an empty log");
      else
        void'(log_queue.pop_front());
      removed++;
    end
  end

  task automatic add_entries(input int count);
    repeat (count) begin
      log_queue.push_back({14'h1A5, 32'($urandom())} ^ 46'(next_tag));
      next_tag++;
    end
  endtask

  // Reference model of the wrapper registers, stepped at each rising edge
  logic [1:0]  model_instruction;
  logic [1:0]  model_instruction_shift;
  logic        model_bypass;
  logic [47:0] model_log_register;
  logic        model_so;
  bit          model_removes;
  bit          checking = 1'b0;

  always @(posedge wrck) begin
    logic [1:0]  instruction_shift_next;
    logic        bypass_next;
    logic [47:0] log_register_next;
    bit          log_selected;

    if (checking) begin
      log_selected = model_instruction == LOG_READ;
      model_removes = 1'b0;
      instruction_shift_next = model_instruction_shift;
      bypass_next = model_bypass;
      log_register_next = model_log_register;
      if (wsp_select_wir) begin
        if (wsp_capture_wr)
          instruction_shift_next = model_instruction;
        else if (wsp_shift_wr)
          instruction_shift_next = {wsp_si, model_instruction_shift[1]};
      end else if (log_selected) begin
        if (wsp_capture_wr) begin
          log_register_next = {log_valid, log_overflow, log_valid ? log_entry : 46'd0};
          model_removes = log_valid && data_rst_n;
        end else if (wsp_shift_wr)
          log_register_next = {wsp_si, model_log_register[47:1]};
      end else begin
        if (wsp_capture_wr)
          bypass_next = 1'b0;
        else if (wsp_shift_wr)
          bypass_next = wsp_si;
      end
      if (!data_rst_n)
        log_register_next = '0;
      if (log_read !== model_removes)
        fail($sformatf("log_read %b, expected %b", log_read, model_removes));
      if (!rst_n) begin
        model_instruction = BYPASS;
        model_instruction_shift = 2'd0;
        model_bypass = 1'b0;
        model_so = 1'b0;
      end else begin
        if (wsp_select_wir && wsp_update_wr)
          model_instruction = model_instruction_shift;
        model_so = wsp_select_wir ? instruction_shift_next[0]
                                  : log_selected ? log_register_next[0] : bypass_next;
        model_instruction_shift = instruction_shift_next;
        model_bypass = bypass_next;
      end
      model_log_register = log_register_next;
    end
  end

  always @(negedge wrck) begin
    if (checking && wsp_so !== model_so)
      fail($sformatf("wsp_so %b, expected %b", wsp_so, model_so));
  end

  // Port operations: controls change after the falling edge, wsp_so is read before the next rising edge

  task automatic idle();
    @(negedge wrck);
    wsp_select_wir = 1'b0;
    wsp_capture_wr = 1'b0;
    wsp_shift_wr = 1'b0;
    wsp_update_wr = 1'b0;
  endtask

  task automatic load_instruction(input logic [1:0] instruction);
    @(negedge wrck);
    wsp_select_wir = 1'b1;
    wsp_capture_wr = 1'b0;
    wsp_update_wr = 1'b0;
    wsp_shift_wr = 1'b1;
    wsp_si = instruction[0];
    @(negedge wrck);
    wsp_si = instruction[1];
    @(negedge wrck);
    wsp_shift_wr = 1'b0;
    wsp_update_wr = 1'b1;
    @(negedge wrck);
    wsp_update_wr = 1'b0;
    wsp_select_wir = 1'b0;
  endtask

  task automatic read_instruction(output logic [1:0] instruction);
    @(negedge wrck);
    wsp_select_wir = 1'b1;
    wsp_capture_wr = 1'b1;
    @(negedge wrck);
    wsp_capture_wr = 1'b0;
    instruction[0] = wsp_so;
    wsp_shift_wr = 1'b1;
    wsp_si = 1'b0;
    @(negedge wrck);
    instruction[1] = wsp_so;
    wsp_shift_wr = 1'b0;
    wsp_select_wir = 1'b0;
  endtask

  // Capture, then shift the register out: bit 0 is on wsp_so after the capture edge
  task automatic read_data_register(input int width, output logic [47:0] value);
    @(negedge wrck);
    wsp_select_wir = 1'b0;
    wsp_capture_wr = 1'b1;
    @(negedge wrck);
    wsp_capture_wr = 1'b0;
    value = '0;
    for (int n = 0; n < width; n++) begin
      value[n] = wsp_so;
      wsp_shift_wr = n < width - 1;
      wsp_si = 1'($urandom());
      @(negedge wrck);
    end
    wsp_shift_wr = 1'b0;
  endtask

  task automatic expect_log_read(input bit expect_valid, input logic [45:0] expect_entry);
    logic [47:0] value;
    read_data_register(48, value);
    if (value[47] !== expect_valid || value[46] !== log_overflow
        || value[45:0] !== (expect_valid ? expect_entry : 46'd0))
      fail($sformatf("LOG_READ gave %h, expected valid %b overflow %b entry %h", value, expect_valid,
                     log_overflow, expect_entry));
  endtask

  // Random controls, checked against the model
  task automatic random_controls(input int cycles);
    repeat (cycles) begin
      @(negedge wrck);
      wsp_select_wir = $urandom_range(99) < 30;
      wsp_capture_wr = $urandom_range(99) < 15;
      wsp_shift_wr = $urandom_range(99) < 60;
      wsp_update_wr = $urandom_range(99) < 10;
      wsp_si = 1'($urandom());
      log_overflow = $urandom_range(99) < 5 ? !log_overflow : log_overflow;
      if ($urandom_range(99) < 20)
        add_entries(1);
    end
  endtask

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    int          seed;
    logic [1:0]  instruction;
    logic [47:0] value;
    logic [45:0] first;
    int          entries_before;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // In reset wsp_so is low
    repeat (3) @(negedge wrck);
    wsp_select_wir = 1'b1;
    wsp_capture_wr = 1'b1;
    wsp_si = 1'b1;
    @(negedge wrck);
    if (wsp_so !== 1'b0)
      fail("wsp_so not low in reset");
    wsp_select_wir = 1'b0;
    wsp_capture_wr = 1'b0;
    rst_n = 1'b1;
    data_rst_n = 1'b1;
    model_instruction = BYPASS;
    model_instruction_shift = 2'd0;
    model_bypass = 1'b0;
    model_log_register = '0;
    model_so = 1'b0;
    checking = 1'b1;

    // BYPASS after reset: capture gives 0, shift passes wsp_si with one register
    read_instruction(instruction);
    if (instruction !== BYPASS)
      fail($sformatf("instruction %0d after reset", instruction));
    read_data_register(1, value);
    if (value[0] !== 1'b0)
      fail("bypass register did not capture 0");
    @(negedge wrck);
    wsp_shift_wr = 1'b1;
    wsp_si = 1'b1;
    @(negedge wrck);
    if (wsp_so !== 1'b1)
      fail("bypass register did not shift");
    wsp_si = 1'b0;
    @(negedge wrck);
    if (wsp_so !== 1'b0)
      fail("bypass register did not shift");
    wsp_shift_wr = 1'b0;
    if (removed != 0)
      fail("BYPASS capture removed a log entry");

    // LOG_READ: an empty log, then entries in order, overflow flag in bit 46
    load_instruction(LOG_READ);
    read_instruction(instruction);
    if (instruction !== LOG_READ)
      fail("LOG_READ not loaded");
    expect_log_read(1'b0, '0);
    add_entries(5);
    first = log_queue[0];
    expect_log_read(1'b1, first);
    if (removed != 1)
      fail("a capture did not remove exactly one entry");
    log_overflow = 1'b1;
    for (int n = 0; n < 4; n++)
      expect_log_read(1'b1, log_queue[0]);
    expect_log_read(1'b0, '0);
    log_overflow = 1'b0;
    if (removed != 5)
      fail($sformatf("%0d entries removed by 5 valid captures", removed));

    // Captures on consecutive edges take consecutive entries
    add_entries(3);
    @(negedge wrck);
    wsp_capture_wr = 1'b1;
    repeat (4) @(negedge wrck);
    wsp_capture_wr = 1'b0;
    if (removed != 8 || log_queue.size() != 0)
      fail("consecutive captures");

    // The register selected at the last edge drives wsp_so
    add_entries(1);
    expect_log_read(1'b1, log_queue[0]);
    random_controls(400);

    // The data reset clears the log register and keeps the instruction
    idle();
    load_instruction(LOG_READ);
    add_entries(2);
    entries_before = log_queue.size();
    @(negedge wrck);
    data_rst_n = 1'b0;
    wsp_capture_wr = 1'b1;
    @(negedge wrck);
    wsp_capture_wr = 1'b0;
    if (wsp_so !== 1'b0 || log_queue.size() != entries_before)
      fail("capture during the data reset");
    data_rst_n = 1'b1;
    read_instruction(instruction);
    if (instruction !== LOG_READ)
      fail("the data reset changed the instruction");
    expect_log_read(1'b1, log_queue[0]);

    // The wrck reset returns to BYPASS
    @(negedge wrck);
    rst_n = 1'b0;
    data_rst_n = 1'b0;
    @(negedge wrck);
    if (wsp_so !== 1'b0)
      fail("wsp_so not low in the wrck reset");
    rst_n = 1'b1;
    data_rst_n = 1'b1;
    read_instruction(instruction);
    if (instruction !== BYPASS)
      fail("the wrck reset did not load BYPASS");

    // Long random run with resets now and then
    for (int n = 0; n < 20; n++) begin
      random_controls(200);
      @(negedge wrck);
      if ($urandom_range(1))
        data_rst_n = 1'b0;
      else begin
        rst_n = 1'b0;
        data_rst_n = 1'b0;
      end
      random_controls(2);
      @(negedge wrck);
      rst_n = 1'b1;
      data_rst_n = 1'b1;
      load_instruction(2'($urandom_range(3)));
    end

    idle();
    @(negedge wrck);
    $display("entries removed %0d", removed);
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule

// Unit testbench of kamnik_channel
//
// The bench drives the cmd_ ports as the top would and models the DRAM die behind the partition.
// A shadow of the partition's cycle rules, written from the specification, predicts every output
// in every cycle: the DRAM command pins, simd_op_valid and its data, simd_res_ready, the evt_
// registers, the err_ reports and dram_wdata in write bursts. Directed tests then check the
// specified cycles of single events by their own arithmetic, and a random phase runs mixed
// traffic with backpressure, symbol errors, other latencies and a reset in mid-traffic.
module kamnik_channel_tb;

  parameter int STAGING_BUFFERS = 4;
  parameter int RANDOM_CYCLES = 12000;

  localparam int SLOTS = 2 * STAGING_BUFFERS;
  localparam int WATCHDOG_CYCLES = 200000;

  // Ports

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;
  logic         cmd_row_valid = 1'b0;
  logic [1:0]   cmd_row_cmd = '0;
  logic [3:0]   cmd_row_bank = '0;
  logic [13:0]  cmd_row_addr = '0;
  logic         cmd_col_valid = 1'b0;
  logic         cmd_col_write = 1'b0;
  logic [3:0]   cmd_col_bank = '0;
  logic [2:0]   cmd_col_addr = '0;
  logic         cmd_col_slot = 1'b0;
  logic         cmd_op_valid = 1'b0;
  logic [1:0]   cmd_op_buffer = '0;
  logic         cmd_op_slot = 1'b0;
  logic         cmd_op_discard = 1'b0;
  logic         cmd_res_valid = 1'b0;
  logic [1:0]   cmd_res_buffer = '0;
  logic         cmd_res_slot = 1'b0;
  logic         cmd_res_discard = 1'b0;
  logic [4:0]   cfg_read_latency = 5'd16;
  logic [4:0]   cfg_write_latency = 5'd8;
  logic [7:0]   evt_slot_free;
  logic [7:0]   evt_row_done;
  logic [3:0]   evt_drain_ready;
  logic [3:0]   evt_fill_ready;
  logic         err_valid;
  logic         err_uncorrectable;
  logic [3:0]   err_bank;
  logic [13:0]  err_row;
  logic [4:0]   err_beat;
  logic [5:0]   err_symbol;
  logic         dram_row_valid;
  logic [1:0]   dram_row_cmd;
  logic [3:0]   dram_row_bank;
  logic [13:0]  dram_row_addr;
  logic         dram_col_valid;
  logic         dram_col_write;
  logic [3:0]   dram_col_bank;
  logic [2:0]   dram_col_addr;
  logic [287:0] dram_wdata;
  logic [287:0] dram_rdata = '0;
  logic         simd_op_valid;
  logic         simd_op_ready = 1'b0;
  logic [255:0] simd_op_data;
  logic         simd_res_valid = 1'b0;
  logic         simd_res_ready;
  logic [255:0] simd_res_data = '0;

  kamnik_channel #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cmd_row_valid    (cmd_row_valid),
    .cmd_row_cmd      (cmd_row_cmd),
    .cmd_row_bank     (cmd_row_bank),
    .cmd_row_addr     (cmd_row_addr),
    .cmd_col_valid    (cmd_col_valid),
    .cmd_col_write    (cmd_col_write),
    .cmd_col_bank     (cmd_col_bank),
    .cmd_col_addr     (cmd_col_addr),
    .cmd_col_slot     (cmd_col_slot),
    .cmd_op_valid     (cmd_op_valid),
    .cmd_op_buffer    (cmd_op_buffer),
    .cmd_op_slot      (cmd_op_slot),
    .cmd_op_discard   (cmd_op_discard),
    .cmd_res_valid    (cmd_res_valid),
    .cmd_res_buffer   (cmd_res_buffer),
    .cmd_res_slot     (cmd_res_slot),
    .cmd_res_discard  (cmd_res_discard),
    .cfg_read_latency (cfg_read_latency),
    .cfg_write_latency(cfg_write_latency),
    .evt_slot_free    (evt_slot_free),
    .evt_row_done     (evt_row_done),
    .evt_drain_ready  (evt_drain_ready),
    .evt_fill_ready   (evt_fill_ready),
    .err_valid        (err_valid),
    .err_uncorrectable(err_uncorrectable),
    .err_bank         (err_bank),
    .err_row          (err_row),
    .err_beat         (err_beat),
    .err_symbol       (err_symbol),
    .dram_row_valid   (dram_row_valid),
    .dram_row_cmd     (dram_row_cmd),
    .dram_row_bank    (dram_row_bank),
    .dram_row_addr    (dram_row_addr),
    .dram_col_valid   (dram_col_valid),
    .dram_col_write   (dram_col_write),
    .dram_col_bank    (dram_col_bank),
    .dram_col_addr    (dram_col_addr),
    .dram_wdata       (dram_wdata),
    .dram_rdata       (dram_rdata),
    .simd_op_valid    (simd_op_valid),
    .simd_op_ready    (simd_op_ready),
    .simd_op_data     (simd_op_data),
    .simd_res_valid   (simd_res_valid),
    .simd_res_ready   (simd_res_ready),
    .simd_res_data    (simd_res_data)
  );

  always #0.625 clk = ~clk;

  // Cycle n starts with rising edge n; the bench works at the falling edge inside it.

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
    if (failures >= 20)
      $fatal(1, "too many failures");
  endtask

  // Reed-Solomon code, written out here from the specification

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = left;
    for (int t = 0; t < 8; t++) begin
      if (right[t])
        product ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + a)(x + a^2)(x + a^3), coefficient k of x^k, leading 1 left out
  function automatic logic [3:0][7:0] generator();
    logic [4:0][7:0] polynomial;
    logic [7:0]      root;
    polynomial = '0;
    polynomial[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < 4; r++) begin
      for (int k = 4; k > 0; k--)
        polynomial[k] = polynomial[k-1] ^ gf_multiply(polynomial[k], root);
      polynomial[0] = gf_multiply(polynomial[0], root);
      root = gf_multiply(root, 8'h02);
    end
    return polynomial[3:0];
  endfunction

  // Remainder of sum(d_j x^(j+4)) divided by g(x), highest power first
  function automatic logic [287:0] encode(input logic [255:0] data);
    logic [3:0][7:0] g;
    logic [3:0][7:0] remainder;
    logic [7:0]      feedback;
    g = generator();
    remainder = '0;
    for (int j = 31; j >= 0; j--) begin
      feedback = data[8*j +: 8] ^ remainder[3];
      for (int k = 3; k > 0; k--)
        remainder[k] = remainder[k-1] ^ gf_multiply(feedback, g[k]);
      remainder[0] = gf_multiply(feedback, g[0]);
    end
    return {remainder, data};
  endfunction

  // Data of the case format, for pseudo-channel 0

  function automatic logic [255:0] dram_initial(input logic [3:0] bank, input logic [13:0] row, input logic [4:0] beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = {2'd0, bank, row, beat, 3'(w), 4'h5} ^ (32'h9E3779B9 * 32'(w + 1));
    return data;
  endfunction

  function automatic logic [255:0] result_beat(input int n);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = {8'hA5, 2'd0, 19'(n), 3'(w)} ^ (32'h7F4A7C15 * 32'(w + 3));
    return data;
  endfunction

  function automatic logic [1:0] buffer_of(input logic [1:0] group);
    return 2'(int'(group) % STAGING_BUFFERS);
  endfunction

  // Stimulus schedule. Reading an associative array entry that does not exist creates it in some
  // simulators, so every read below is guarded by exists().

  typedef struct packed {
    logic        row_valid;
    logic [1:0]  row_cmd;
    logic [3:0]  row_bank;
    logic [13:0] row_addr;
    logic        col_valid;
    logic        col_write;
    logic [3:0]  col_bank;
    logic [2:0]  col_addr;
    logic        col_slot;
    logic        op_valid;
    logic [1:0]  op_buffer;
    logic        op_slot;
    logic        op_discard;
    logic        res_valid;
    logic [1:0]  res_buffer;
    logic        res_slot;
    logic        res_discard;
  } command_t;

  localparam logic [1:0] ACT = 2'd1;
  localparam logic [1:0] PRE = 2'd2;
  localparam logic [1:0] PREA = 2'd3;

  command_t scheduled [int];
  command_t applied [int];
  logic     reset_applied [int];

  function automatic logic reset_seen(input int at);
    if (reset_applied.exists(at))
      return !reset_applied[at];
    return 1'b0;
  endfunction

  task automatic schedule_row(input int at, input logic [1:0] kind, input logic [3:0] bank, input logic [13:0] row);
    command_t command;
    command = '0;
    if (scheduled.exists(at))
      command = scheduled[at];
    if (command.row_valid)
      fail($sformatf("bench schedules two row commands in cycle %0d", at));
    command.row_valid = 1'b1;
    command.row_cmd = kind;
    command.row_bank = bank;
    command.row_addr = row;
    scheduled[at] = command;
  endtask

  task automatic schedule_column(input int at, input logic write, input logic [3:0] bank, input logic [2:0] burst, input logic slot);
    command_t command;
    command = '0;
    if (scheduled.exists(at))
      command = scheduled[at];
    if (command.col_valid)
      fail($sformatf("bench schedules two column commands in cycle %0d", at));
    command.col_valid = 1'b1;
    command.col_write = write;
    command.col_bank = bank;
    command.col_addr = burst;
    command.col_slot = slot;
    scheduled[at] = command;
  endtask

  task automatic schedule_operand_job(input int at, input logic [1:0] buffer, input logic slot, input logic discard);
    command_t command;
    command = '0;
    if (scheduled.exists(at))
      command = scheduled[at];
    command.op_valid = 1'b1;
    command.op_buffer = buffer;
    command.op_slot = slot;
    command.op_discard = discard;
    scheduled[at] = command;
  endtask

  task automatic schedule_result_job(input int at, input logic [1:0] buffer, input logic slot, input logic discard);
    command_t command;
    command = '0;
    if (scheduled.exists(at))
      command = scheduled[at];
    command.res_valid = 1'b1;
    command.res_buffer = buffer;
    command.res_slot = slot;
    command.res_discard = discard;
    scheduled[at] = command;
  endtask

  // SIMD side behaviour

  int operand_ready_percent = 100;
  int result_valid_percent = 100;
  int result_valid_left = 0;
  int results_sent = 0;

  // DRAM die: stored beats, open rows and injected symbol errors

  typedef struct packed {
    logic [5:0] symbol_a;
    logic [5:0] symbol_b;
    logic [7:0] pattern_a;
    logic [7:0] pattern_b;
  } injection_t;

  logic [255:0] dram_memory [logic [22:0]];
  injection_t   dram_errors [logic [22:0]];
  logic [13:0]  dram_open_row [16];
  logic [287:0] rdata_at [int];

  function automatic logic [22:0] beat_key(input logic [3:0] bank, input logic [13:0] row, input logic [4:0] beat);
    return {bank, row, beat};
  endfunction

  function automatic logic [255:0] dram_data(input logic [3:0] bank, input logic [13:0] row, input logic [4:0] beat);
    logic [22:0] key;
    key = beat_key(bank, row, beat);
    if (dram_memory.exists(key))
      return dram_memory[key];
    return dram_initial(bank, row, beat);
  endfunction

  task automatic inject(input logic [3:0] bank, input logic [13:0] row, input logic [4:0] beat, input int symbol_a, input int pattern_a, input int symbol_b, input int pattern_b);
    dram_errors[beat_key(bank, row, beat)] = '{symbol_a: 6'(symbol_a), symbol_b: 6'(symbol_b), pattern_a: 8'(pattern_a), pattern_b: 8'(pattern_b)};
  endtask

  // Shadow of the partition

  typedef struct {
    logic [1:0] buffer;
    logic       slot;
    logic       discard;
    int         beats;
  } job_t;

  typedef struct {
    logic [1:0]   buffer;
    logic [5:0]   address;
    logic [255:0] data;
    logic         report;
    logic         uncorrectable;
    logic [3:0]   bank;
    logic [13:0]  row;
    logic [4:0]   beat;
    logic [5:0]   symbol;
  } fill_t;

  typedef struct {
    logic [1:0] buffer;
    logic [5:0] address;
  } drain_t;

  typedef struct {
    logic        uncorrectable;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [4:0]  beat;
    logic [5:0]  symbol;
  } report_t;

  job_t         operand_jobs [$];
  job_t         result_jobs [$];
  int           fills [8];
  logic [255:0] buffer_contents [4][64];
  logic [255:0] operand_fifo [$];
  logic         operand_in_flight;
  logic [255:0] operand_in_flight_data;
  logic [255:0] result_fifo [$];
  logic         result_pin;
  logic [255:0] result_pin_data;
  logic         expect_result_ready;
  logic [7:0]   expect_slot_free;
  logic [7:0]   expect_row_done;
  logic [3:0]   expect_drain_ready;
  logic [3:0]   expect_fill_ready;
  logic         unread [4][64];
  fill_t        fill_at [int];
  drain_t       drain_at [int];
  report_t      report_at [int];
  logic [287:0] wdata_at [int];

  task automatic shadow_reset();
    operand_jobs.delete();
    result_jobs.delete();
    for (int s = 0; s < 8; s++)
      fills[s] = 0;
    operand_fifo.delete();
    operand_in_flight = 1'b0;
    result_fifo.delete();
    result_pin = 1'b0;
    expect_result_ready = 1'b0;
    expect_slot_free = '0;
    expect_row_done = '0;
    expect_drain_ready = '0;
    expect_fill_ready = '0;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 64; a++)
        unread[b][a] = 1'b0;
    fill_at.delete();
    drain_at.delete();
    report_at.delete();
    wdata_at.delete();
  endtask

  function automatic logic [3:0] drain_ready_rule();
    logic [3:0] ready;
    ready = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      logic first_uses;
      logic second_uses;
      first_uses = result_jobs.size() > 0 && !result_jobs[0].discard && result_jobs[0].buffer == 2'(b);
      second_uses = result_jobs.size() > 1 && !result_jobs[1].discard && result_jobs[1].buffer == 2'(b);
      if (first_uses)
        ready[b] = 32 - result_jobs[0].beats <= int'(cfg_write_latency) + 1;
      else
        ready[b] = !second_uses;
    end
    return ready;
  endfunction

  // The operand jobs as they stand at the end of the cycle
  function automatic logic [3:0] fill_ready_rule();
    logic [3:0] ready;
    ready = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      logic unfilled_ahead;
      ready[b] = 1'b1;
      unfilled_ahead = 1'b0;
      for (int j = 0; j < operand_jobs.size(); j++) begin
        logic filled;
        if (operand_jobs[j].discard || operand_jobs[j].buffer != 2'(b))
          continue;
        filled = fills[2 * b + operand_jobs[j].slot] == 32;
        if (!filled)
          unfilled_ahead = 1'b1;
        else if (!unfilled_ahead && !(j == 0 && 32 - operand_jobs[j].beats <= int'(cfg_read_latency) + 7))
          ready[b] = 1'b0;
      end
    end
    return ready;
  endfunction

  // A beat that is written must have been read since it was last written.
  task automatic buffer_write(input logic [1:0] buffer, input logic [5:0] address, input logic [255:0] data, input string what);
    if (unread[buffer][address])
      fail($sformatf("%s overwrites unread beat %0d of buffer %0d", what, address, buffer));
    buffer_contents[buffer][address] = data;
    unread[buffer][address] = 1'b1;
  endtask

  // One cycle of the shadow, from the inputs of this cycle; the registers take their values
  // for the next cycle.
  task automatic shadow_step(input command_t command);
    logic [3:0]   dram_busy;
    logic         result_take;
    logic         result_write;
    logic         operand_read;
    logic         operand_transfer;
    logic         result_transfer;
    logic [255:0] operand_beat;
    logic [7:0]   slot_free;
    logic [7:0]   row_done;

    dram_busy = '0;
    if (fill_at.exists(cycle))
      dram_busy[fill_at[cycle].buffer] = 1'b1;
    if (drain_at.exists(cycle)) begin
      if (dram_busy[drain_at[cycle].buffer])
        fail("bench books a fill and a drain on one buffer in one cycle");
      dram_busy[drain_at[cycle].buffer] = 1'b1;
    end

    // DRAM fill and its error report
    if (fill_at.exists(cycle)) begin
      fill_t fill;
      fill = fill_at[cycle];
      buffer_write(fill.buffer, fill.address, fill.data, "DRAM fill");
      fills[2 * fill.buffer + fill.address[5]]++;
      if (fill.report)
        report_at[cycle + 1] = '{uncorrectable: fill.uncorrectable, bank: fill.bank, row: fill.row, beat: fill.beat, symbol: fill.symbol};
      fill_at.delete(cycle);
    end

    // Write drain: read now, at dram_wdata two cycles later
    if (drain_at.exists(cycle)) begin
      drain_t drain;
      drain = drain_at[cycle];
      wdata_at[cycle + 2] = encode(buffer_contents[drain.buffer][drain.address]);
      unread[drain.buffer][drain.address] = 1'b0;
      drain_at.delete(cycle);
    end

    // Result fill, ahead of the operand drain
    result_take = 1'b0;
    result_write = 1'b0;
    if (result_fifo.size() > 0 && result_jobs.size() > 0) begin
      if (result_jobs[0].discard) begin
        result_take = 1'b1;
      end else if (!dram_busy[result_jobs[0].buffer]) begin
        result_take = 1'b1;
        result_write = 1'b1;
      end
    end

    // Operand drain
    operand_read = 1'b0;
    operand_beat = '0;
    if (operand_jobs.size() > 0) begin
      job_t job;
      logic complete;
      logic port_free;
      logic room;
      job = operand_jobs[0];
      complete = job.discard || fills[2 * job.buffer + job.slot] == 32;
      port_free = job.discard || (!dram_busy[job.buffer] && !(result_write && result_jobs[0].buffer == job.buffer));
      room = operand_fifo.size() + int'(operand_in_flight) < 4;
      operand_read = complete && port_free && room;
      if (operand_read && !job.discard) begin
        operand_beat = buffer_contents[job.buffer][6'(32 * job.slot + job.beats)];
        unread[job.buffer][6'(32 * job.slot + job.beats)] = 1'b0;
      end
    end

    if (result_write)
      buffer_write(result_jobs[0].buffer, 6'(32 * result_jobs[0].slot + result_jobs[0].beats), result_fifo[0], "result fill");

    operand_transfer = operand_fifo.size() > 0 && simd_op_ready;
    result_transfer = simd_res_valid && expect_result_ready;

    // Operand job and FIFO
    slot_free = '0;
    row_done = '0;
    if (operand_read) begin
      operand_jobs[0].beats++;
      if (operand_jobs[0].beats == 32) begin
        slot_free[2 * operand_jobs[0].buffer + operand_jobs[0].slot] = 1'b1;
        fills[2 * operand_jobs[0].buffer + operand_jobs[0].slot] = 0;
        void'(operand_jobs.pop_front());
      end
    end
    if (operand_transfer)
      void'(operand_fifo.pop_front());
    if (operand_in_flight)
      operand_fifo.push_back(operand_in_flight_data);
    operand_in_flight = operand_read;
    operand_in_flight_data = operand_beat;

    // Result job, FIFO, pin register and ready
    if (result_take) begin
      void'(result_fifo.pop_front());
      result_jobs[0].beats++;
      if (result_jobs[0].beats == 32) begin
        if (result_jobs[0].discard)
          slot_free[2 * result_jobs[0].buffer + result_jobs[0].slot] = 1'b1;
        else
          row_done[2 * result_jobs[0].buffer + result_jobs[0].slot] = 1'b1;
        void'(result_jobs.pop_front());
      end
    end
    if (result_pin)
      result_fifo.push_back(result_pin_data);
    result_pin = result_transfer;
    result_pin_data = simd_res_data;
    expect_result_ready = result_fifo.size() + int'(result_pin) <= 3;

    // A job message joins its list at the end of the cycle it is at the pins.
    if (command.op_valid)
      operand_jobs.push_back('{buffer: command.op_buffer, slot: command.op_slot, discard: command.op_discard, beats: 0});
    if (command.res_valid)
      result_jobs.push_back('{buffer: command.res_buffer, slot: command.res_slot, discard: command.res_discard, beats: 0});

    expect_slot_free = slot_free;
    expect_row_done = row_done;
    expect_drain_ready = drain_ready_rule();
    expect_fill_ready = fill_ready_rule();
  endtask

  // DRAM side: what the die sees at the pins of this cycle

  typedef struct {
    int           cycle;
    logic [287:0] data;
  } wdata_record_t;

  logic [22:0]   wdata_bank_row_at [int];
  int            wdata_checked = 0;
  wdata_record_t wdata_log [$];

  int reads_seen = 0;
  int writes_seen = 0;

  task automatic dram_side();
    command_t sent;
    logic     pins_live;

    // Command pins follow the cmd_ pins two cycles later. The pin register clears from rst_n as
    // well as from the core reset, so it is idle from the cycle after rst_n falls.
    sent = '0;
    if (applied.exists(cycle - 2))
      sent = applied[cycle - 2];
    pins_live = 1'b0;
    if (reset_applied.exists(cycle - 2))
      pins_live = reset_applied[cycle - 2] && !reset_seen(cycle - 1);
    if (dram_row_valid !== (sent.row_valid & pins_live))
      fail($sformatf("dram_row_valid is %b", dram_row_valid));
    if (dram_col_valid !== (sent.col_valid & pins_live))
      fail($sformatf("dram_col_valid is %b", dram_col_valid));
    if (dram_row_valid === 1'b1 && {dram_row_cmd, dram_row_bank, dram_row_addr} !== {sent.row_cmd, sent.row_bank, sent.row_addr})
      fail("row command fields at the DRAM pins");
    if (dram_col_valid === 1'b1 && {dram_col_write, dram_col_bank, dram_col_addr} !== {sent.col_write, sent.col_bank, sent.col_addr})
      fail("column command fields at the DRAM pins");

    if (dram_row_valid === 1'b1 && dram_row_cmd == ACT)
      dram_open_row[dram_row_bank] = dram_row_addr;

    // A read burst: beats at dram_rdata after RL, decoded fills four cycles later
    if (dram_col_valid === 1'b1 && !dram_col_write) begin
      reads_seen++;
      for (int k = 0; k < 4; k++) begin
        logic [4:0]   beat;
        logic [22:0]  key;
        logic [255:0] data;
        logic [287:0] word;
        fill_t        fill;
        beat = {dram_col_addr, 2'(k)};
        key = beat_key(dram_col_bank, dram_open_row[dram_col_bank], beat);
        data = dram_data(dram_col_bank, dram_open_row[dram_col_bank], beat);
        word = encode(data);
        fill.buffer = buffer_of(dram_col_bank[3:2]);
        fill.address = {sent.col_slot, beat};
        fill.data = data;
        fill.report = 1'b0;
        fill.uncorrectable = 1'b0;
        fill.symbol = '0;
        fill.bank = dram_col_bank;
        fill.row = dram_open_row[dram_col_bank];
        fill.beat = beat;
        if (dram_errors.exists(key)) begin
          injection_t error;
          error = dram_errors[key];
          word[8*error.symbol_a +: 8] ^= error.pattern_a;
          word[8*error.symbol_b +: 8] ^= error.pattern_b;
          fill.report = 1'b1;
          if (error.pattern_b == 0) begin
            fill.symbol = error.symbol_a;
          end else begin
            fill.uncorrectable = 1'b1;
            fill.data = word[255:0];
          end
        end
        rdata_at[cycle + int'(cfg_read_latency) + k] = word;
        fill_at[cycle + int'(cfg_read_latency) + 4 + k] = fill;
      end
    end

    // A write burst: buffer reads from WL - 2, beats at dram_wdata from WL
    if (dram_col_valid === 1'b1 && dram_col_write) begin
      writes_seen++;
      for (int k = 0; k < 4; k++)
        drain_at[cycle + int'(cfg_write_latency) - 2 + k] = '{buffer: buffer_of(dram_col_bank[3:2]), address: {sent.col_slot, dram_col_addr, 2'(k)}};
      for (int k = 0; k < 4; k++)
        wdata_bank_row_at[cycle + int'(cfg_write_latency) + k] = beat_key(dram_col_bank, dram_open_row[dram_col_bank], {dram_col_addr, 2'(k)});
    end

    // Write data: must be the encoded buffer beat, and the die stores it
    if (wdata_at.exists(cycle)) begin
      if (dram_wdata !== wdata_at[cycle])
        fail($sformatf("dram_wdata %h, expected %h", dram_wdata, wdata_at[cycle]));
      if (wdata_bank_row_at.exists(cycle)) begin
        dram_memory[wdata_bank_row_at[cycle]] = dram_wdata[255:0];
        dram_errors.delete(wdata_bank_row_at[cycle]);
        wdata_bank_row_at.delete(cycle);
      end
      wdata_checked++;
      wdata_log.push_back('{cycle: cycle, data: dram_wdata});
      wdata_at.delete(cycle);
    end
  endtask

  // Output checks against the shadow, and logs for the directed tests

  typedef struct {
    int           cycle;
    logic [255:0] data;
  } beat_record_t;

  typedef struct {
    int      cycle;
    report_t report;
  } report_record_t;

  beat_record_t   operand_log [$];
  int             result_accept_log [$];
  report_record_t report_log [$];
  int             slot_free_cycle [8];
  int             row_done_cycle [8];
  int             operand_beats_checked = 0;
  int             reports_checked = 0;

  task automatic check_outputs();
    logic ports_open;
    logic operand_valid;
    logic result_ready;

    if (scan_out !== 2'b00)
      fail("scan_out is not tied low");

    // The SIMD port registers clear from rst_n itself, so in the cycle after rst_n falls they are
    // low while the rest of the partition still runs.
    ports_open = !reset_seen(cycle - 1);
    operand_valid = operand_fifo.size() > 0 && ports_open;
    result_ready = expect_result_ready && ports_open;

    if (simd_op_valid !== operand_valid)
      fail($sformatf("simd_op_valid is %b, expected %b", simd_op_valid, operand_valid));
    else if (simd_op_valid && simd_op_data !== operand_fifo[0])
      fail($sformatf("simd_op_data %h, expected %h", simd_op_data, operand_fifo[0]));

    if (simd_res_ready !== result_ready)
      fail($sformatf("simd_res_ready is %b, expected %b", simd_res_ready, result_ready));
    if (evt_slot_free !== expect_slot_free)
      fail($sformatf("evt_slot_free is %b, expected %b", evt_slot_free, expect_slot_free));
    if (evt_row_done !== expect_row_done)
      fail($sformatf("evt_row_done is %b, expected %b", evt_row_done, expect_row_done));
    if (evt_drain_ready !== expect_drain_ready)
      fail($sformatf("evt_drain_ready is %b, expected %b", evt_drain_ready, expect_drain_ready));
    if (evt_fill_ready !== expect_fill_ready)
      fail($sformatf("evt_fill_ready is %b, expected %b", evt_fill_ready, expect_fill_ready));

    if (report_at.exists(cycle)) begin
      report_t expected;
      expected = report_at[cycle];
      if (err_valid !== 1'b1 || err_uncorrectable !== expected.uncorrectable || err_bank !== expected.bank || err_row !== expected.row || err_beat !== expected.beat || err_symbol !== expected.symbol)
        fail($sformatf("error report %b %b %h %h %0d %0d, expected 1 %b %h %h %0d %0d", err_valid, err_uncorrectable, err_bank, err_row, err_beat, err_symbol, expected.uncorrectable, expected.bank, expected.row, expected.beat, expected.symbol));
      report_log.push_back('{cycle: cycle, report: expected});
      reports_checked++;
      report_at.delete(cycle);
    end else if (err_valid !== 1'b0) begin
      fail($sformatf("err_valid is %b with no report due", err_valid));
    end

    for (int s = 0; s < 8; s++) begin
      if (evt_slot_free[s] === 1'b1)
        slot_free_cycle[s] = cycle;
      if (evt_row_done[s] === 1'b1)
        row_done_cycle[s] = cycle;
    end
  endtask

  // Random traffic: a small stand-in for the top, enabled in the random phase

  logic random_traffic = 1'b0;
  logic new_jobs = 1'b0;

  typedef enum {
    SLOT_FREE,
    SLOT_OPERAND,
    SLOT_FILLING,
    SLOT_DONE,
    SLOT_DRAINING,
    SLOT_DISCARDED
  } slot_state_t;

  typedef struct {
    logic [1:0]  group;
    logic [1:0]  bank;
    logic [13:0] row;
    logic        slot;
    logic        write;
  } row_job_t;

  slot_state_t slot_state [8];
  row_job_t    slot_job [8];
  row_job_t    read_rows [$];
  row_job_t    write_rows [$];
  logic [3:0]  booked [int];
  int          last_read_pins = -100;
  int          last_write_pins = -100;

  typedef struct {
    logic     busy;
    row_job_t job;
    int       opened;
    int       next_burst;
    int       last_column;
  } engine_t;

  engine_t read_engine;
  engine_t write_engine;
  logic [3:0] drain_ready_seen;
  logic [3:0] fill_ready_seen;

  task automatic traffic_reset();
    for (int s = 0; s < 8; s++)
      slot_state[s] = SLOT_FREE;
    read_rows.delete();
    write_rows.delete();
    read_engine.busy = 1'b0;
    write_engine.busy = 1'b0;
    booked.delete();
    results_sent = 0;
    result_valid_left = 0;
  endtask

  function automatic logic port_free(input int first, input logic [1:0] buffer);
    for (int c = first; c < first + 4; c++)
      if (booked.exists(c))
        if (booked[c][buffer])
          return 1'b0;
    return 1'b1;
  endfunction

  task automatic book(input int first, input logic [1:0] buffer);
    for (int c = first; c < first + 4; c++) begin
      if (!booked.exists(c))
        booked[c] = 4'b0000;
      booked[c][buffer] = 1'b1;
    end
  endtask

  // Row and column commands of one engine for the cmd_ pins of this cycle
  task automatic run_engine(inout engine_t engine, inout command_t command, input logic write);
    logic [3:0] bank;
    logic [1:0] buffer;
    if (!engine.busy) begin
      if (write ? write_rows.size() == 0 : read_rows.size() == 0)
        return;
      if (command.row_valid)
        return;
      if (write)
        engine.job = write_rows.pop_front();
      else
        engine.job = read_rows.pop_front();
      engine.busy = 1'b1;
      engine.opened = cycle;
      engine.next_burst = 0;
      command.row_valid = 1'b1;
      command.row_cmd = ACT;
      command.row_bank = {engine.job.group, engine.job.bank};
      command.row_addr = engine.job.row;
      return;
    end
    bank = {engine.job.group, engine.job.bank};
    buffer = buffer_of(engine.job.group);
    if (engine.next_burst == 8) begin
      if (!command.row_valid && cycle >= engine.last_column + 2) begin
        command.row_valid = 1'b1;
        command.row_cmd = ($urandom_range(0, 9) == 0) ? PREA : PRE;
        command.row_bank = bank;
        command.row_addr = 14'($urandom_range(0, 16383));
        engine.busy = 1'b0;
      end
      return;
    end
    if (command.col_valid || cycle < engine.opened + 2)
      return;
    if (write) begin
      int first;
      first = cycle + int'(cfg_write_latency);
      if (cycle < last_write_pins + 4 || !port_free(first, buffer))
        return;
      if (engine.next_burst == 0 && !drain_ready_seen[buffer] && $urandom_range(0, 3) != 0)
        return;
      book(first, buffer);
      last_write_pins = cycle;
    end else begin
      int first;
      first = cycle + int'(cfg_read_latency) + 6;
      if (cycle < last_read_pins + 4 || !port_free(first, buffer))
        return;
      if (engine.next_burst == 0 && !fill_ready_seen[buffer] && $urandom_range(0, 3) != 0)
        return;
      book(first, buffer);
      last_read_pins = cycle;
    end
    command.col_valid = 1'b1;
    command.col_write = write;
    command.col_bank = bank;
    command.col_addr = 3'(engine.next_burst);
    command.col_slot = engine.job.slot;
    engine.next_burst++;
    engine.last_column = cycle;
    // A drained slot is free for a new job once its eighth WR has gone out.
    if (write && engine.next_burst == 8)
      slot_state[2 * buffer + engine.job.slot] = SLOT_FREE;
  endtask

  task automatic random_commands(inout command_t command);
    // Slot events of the previous cycle, as the top sees them
    for (int s = 0; s < SLOTS; s++) begin
      if (evt_slot_free[s] === 1'b1 && (slot_state[s] == SLOT_OPERAND || slot_state[s] == SLOT_DISCARDED))
        slot_state[s] = SLOT_FREE;
      if (evt_row_done[s] === 1'b1 && slot_state[s] == SLOT_FILLING) begin
        slot_state[s] = SLOT_DONE;
        write_rows.push_back(slot_job[s]);
      end
    end
    drain_ready_seen = evt_drain_ready;
    fill_ready_seen = evt_fill_ready;

    // New jobs
    for (int direction = 0; direction < 2 && new_jobs; direction++) begin
      row_job_t job;
      logic     discard;
      logic [1:0] buffer;
      int       slot;
      if ($urandom_range(0, 99) >= 12)
        continue;
      job.group = 2'($urandom_range(0, 3));
      job.bank = 2'($urandom_range(0, 1) + 2 * direction);
      job.row = 14'($urandom_range(0, 16383));
      job.write = direction == 1;
      discard = $urandom_range(0, 9) == 0;
      buffer = buffer_of(job.group);
      slot = -1;
      for (int s = 1; s >= 0; s--)
        if (slot_state[2 * buffer + s] == SLOT_FREE)
          slot = s;
      if (slot < 0)
        continue;
      job.slot = slot[0];
      slot_job[2 * buffer + slot] = job;
      if (direction == 0) begin
        command.op_valid = 1'b1;
        command.op_buffer = buffer;
        command.op_slot = job.slot;
        command.op_discard = discard;
        slot_state[2 * buffer + slot] = SLOT_OPERAND;
        if (!discard) begin
          read_rows.push_back(job);
          for (int beat = 0; beat < 32; beat++)
            if ($urandom_range(0, 99) < 4)
              inject({job.group, job.bank}, job.row, 5'(beat), $urandom_range(0, 35), $urandom_range(1, 255), 0, 0);
            else if ($urandom_range(0, 99) < 2)
              inject({job.group, job.bank}, job.row, 5'(beat), 3, $urandom_range(1, 255), 34, $urandom_range(1, 255));
        end
      end else begin
        command.res_valid = 1'b1;
        command.res_buffer = buffer;
        command.res_slot = job.slot;
        command.res_discard = discard;
        slot_state[2 * buffer + slot] = discard ? SLOT_DISCARDED : SLOT_FILLING;
        result_valid_left += 32;
      end
    end

    run_engine(read_engine, command, 1'b0);
    run_engine(write_engine, command, 1'b1);
  endtask

  // One cycle of the bench

  int   reset_at_cycle = -1;
  int   reset_length = 0;
  logic commands_in_reset = 1'b0;

  task automatic tick();
    command_t command;
    logic     reset_now;

    if (cycle >= 3) begin
      check_outputs();
      dram_side();
    end

    // Inputs for this cycle
    command = '0;
    if (scheduled.exists(cycle))
      command = scheduled[cycle];
    scheduled.delete(cycle);
    reset_now = reset_at_cycle >= 0 && cycle >= reset_at_cycle && cycle < reset_at_cycle + reset_length;
    // Like the top, the stand-in is quiet while the core reset is asserted, which is one cycle
    // longer than rst_n is low.
    if (random_traffic && !reset_now && !reset_seen(cycle - 1))
      random_commands(command);
    // The top sends nothing in reset. Row and column commands that test_reset sends anyway must
    // not reach the DRAM pins.
    if (reset_now) begin
      command.op_valid = 1'b0;
      command.res_valid = 1'b0;
      if (!commands_in_reset)
        command = '0;
    end

    cmd_row_valid = command.row_valid;
    cmd_row_cmd = command.row_cmd;
    cmd_row_bank = command.row_bank;
    cmd_row_addr = command.row_addr;
    cmd_col_valid = command.col_valid;
    cmd_col_write = command.col_write;
    cmd_col_bank = command.col_bank;
    cmd_col_addr = command.col_addr;
    cmd_col_slot = command.col_slot;
    cmd_op_valid = command.op_valid;
    cmd_op_buffer = command.op_buffer;
    cmd_op_slot = command.op_slot;
    cmd_op_discard = command.op_discard;
    cmd_res_valid = command.res_valid;
    cmd_res_buffer = command.res_buffer;
    cmd_res_slot = command.res_slot;
    cmd_res_discard = command.res_discard;
    applied[cycle] = command;
    applied.delete(cycle - 8);

    rst_n = !reset_now && cycle >= 4;
    reset_applied[cycle] = rst_n;
    reset_applied.delete(cycle - 8);

    simd_op_ready = $urandom_range(0, 99) < operand_ready_percent;
    simd_res_valid = result_valid_left > 0 && $urandom_range(0, 99) < result_valid_percent;
    simd_res_data = simd_res_valid ? result_beat(results_sent) : {8{$urandom()}};

    // dram_rdata outside read bursts carries junk, which the partition must ignore.
    if (rdata_at.exists(cycle)) begin
      dram_rdata = rdata_at[cycle];
      rdata_at.delete(cycle);
    end else begin
      dram_rdata = {9{$urandom()}};
    end

    // Transfers of this cycle
    if (simd_op_valid === 1'b1 && simd_op_ready) begin
      operand_log.push_back('{cycle: cycle, data: simd_op_data});
      operand_beats_checked++;
    end
    if (simd_res_valid && simd_res_ready === 1'b1) begin
      result_accept_log.push_back(cycle);
      results_sent++;
      result_valid_left--;
    end

    shadow_step(command);

    // The partition registers rst_n, so its core reset acts at the end of the next cycle.
    if (reset_seen(cycle - 1)) begin
      shadow_reset();
      if (random_traffic)
        traffic_reset();
    end

    if (booked.exists(cycle))
      booked.delete(cycle);
  endtask

  // The bench works once per cycle at the falling edge, and the test program resumes after it.
  event ticked;

  always @(negedge clk) begin
    tick();
    -> ticked;
  end

  task automatic run(input int cycles);
    repeat (cycles)
      @(ticked);
  endtask

  // The partition is idle when nothing is in flight and both streams are empty.
  function automatic logic idle();
    return operand_jobs.size() == 0 && result_jobs.size() == 0 && fill_at.size() == 0 && drain_at.size() == 0 && wdata_at.size() == 0 && report_at.size() == 0 && operand_fifo.size() == 0 && !operand_in_flight && result_fifo.size() == 0 && !result_pin && scheduled.size() == 0;
  endfunction

  task automatic run_until_idle(input int limit);
    int start;
    start = cycle;
    do begin
      run(1);
      if (cycle - start > limit) begin
        fail("partition did not go idle");
        return;
      end
    end while (!idle());
    run(4);
  endtask

  task automatic set_latencies(input int read_latency, input int write_latency);
    cfg_read_latency = 5'(read_latency);
    cfg_write_latency = 5'(write_latency);
    run(4);
  endtask

  // A whole read row: ACT, eight RDs four cycles apart, PRE. Returns the pins cycle of the last RD.
  task automatic schedule_read_row(input int at, input logic [3:0] bank, input logic [13:0] row, input logic slot, output int last_read);
    schedule_row(at, ACT, bank, row);
    for (int burst = 0; burst < 8; burst++)
      schedule_column(at + 2 + 4 * burst, 1'b0, bank, 3'(burst), slot);
    schedule_row(at + 2 + 4 * 7 + 3, PRE, bank, '0);
    last_read = at + 2 + 4 * 7;
  endtask

  task automatic schedule_write_row(input int at, input logic [3:0] bank, input logic [13:0] row, input logic slot, output int first_write);
    schedule_row(at, ACT, bank, row);
    for (int burst = 0; burst < 8; burst++)
      schedule_column(at + 2 + 4 * burst, 1'b1, bank, 3'(burst), slot);
    schedule_row(at + 2 + 4 * 7 + 3, PRE, bank, '0);
    first_write = at + 2;
  endtask

  function automatic logic [255:0] corrupt(input logic [255:0] data, input int symbol, input int pattern);
    if (symbol < 32)
      data[8*symbol +: 8] ^= 8'(pattern);
    return data;
  endfunction

  // Directed tests

  // Bank groups of the directed tests; their buffers differ for every STAGING_BUFFERS.
  int group_read = 1;
  int group_result = 2;

  task automatic test_read_row(input int read_latency);
    int           start;
    int           last_read;
    int           expected_first;
    logic [3:0]   bank;
    logic [13:0]  row;
    logic [1:0]   buffer;
    int           index;

    set_latencies(read_latency, 8);
    operand_ready_percent = 100;
    operand_log.delete();
    bank = {2'(group_read), 2'd1};
    row = 14'h0123 + 14'(read_latency);
    buffer = buffer_of(bank[3:2]);
    index = 2 * buffer;
    start = cycle + 2;
    schedule_operand_job(start, buffer, 1'b0, 1'b0);
    schedule_read_row(start + 1, bank, row, 1'b0, last_read);
    slot_free_cycle[index] = -1;
    run_until_idle(400);

    // Pins cycle T = p + 2, last fill at T + RL + 7, first read in the cycle after, first beat
    // in the FIFO at the end of the next cycle.
    expected_first = last_read + 2 + read_latency + 7 + 1 + 2;
    if (operand_log.size() != 32)
      fail($sformatf("read row RL=%0d: %0d operand beats", read_latency, operand_log.size()));
    else if (operand_log[0].cycle != expected_first)
      fail($sformatf("read row RL=%0d: first operand beat in cycle %0d, expected %0d", read_latency, operand_log[0].cycle, expected_first));
    for (int beat = 0; beat < operand_log.size(); beat++) begin
      if (operand_log[beat].data !== dram_initial(bank, row, 5'(beat)))
        fail($sformatf("read row RL=%0d: operand beat %0d data %h, expected %h", read_latency, beat, operand_log[beat].data, dram_initial(bank, row, 5'(beat))));
      if (operand_log[beat].cycle != expected_first + beat)
        fail($sformatf("read row RL=%0d: operand beat %0d in cycle %0d", read_latency, beat, operand_log[beat].cycle));
    end
    // The 32nd read is two cycles before its beat is at the pins.
    if (slot_free_cycle[index] != expected_first + 31 - 2 + 1)
      fail($sformatf("read row RL=%0d: evt_slot_free in cycle %0d, expected %0d", read_latency, slot_free_cycle[index], expected_first + 30));
  endtask

  task automatic test_result_row(input int write_latency);
    int          start;
    int          first_write;
    int          first_beat;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [1:0]  buffer;
    int          index;
    int          base;
    int          last_read;

    set_latencies(16, write_latency);
    bank = {2'(group_result), 2'd2};
    row = 14'h0456 + 14'(write_latency);
    buffer = buffer_of(bank[3:2]);
    index = 2 * buffer + 1;
    base = results_sent;
    result_accept_log.delete();
    wdata_log.delete();
    row_done_cycle[index] = -1;
    start = cycle + 2;
    schedule_result_job(start, buffer, 1'b1, 1'b0);
    run(4);
    result_valid_percent = 100;
    result_valid_left = 32;
    run(60);

    // Beat 0 accepted in cycle c sits in the pin register in c+1 and is written in c+2.
    first_beat = result_accept_log.size() > 0 ? result_accept_log[0] : -1;
    if (result_accept_log.size() != 32)
      fail($sformatf("result row: %0d beats accepted", result_accept_log.size()));
    if (row_done_cycle[index] != first_beat + 2 + 31 + 1)
      fail($sformatf("result row: evt_row_done in cycle %0d, expected %0d", row_done_cycle[index], first_beat + 34));

    schedule_write_row(cycle + 2, bank, row, 1'b1, first_write);
    run_until_idle(200);
    if (wdata_log.size() != 32)
      fail($sformatf("result row WL=%0d: %0d beats at dram_wdata", write_latency, wdata_log.size()));
    for (int beat = 0; beat < wdata_log.size(); beat++) begin
      int expected_cycle;
      expected_cycle = first_write + 2 + write_latency + 4 * (beat / 4) + beat % 4;
      if (wdata_log[beat].cycle != expected_cycle)
        fail($sformatf("result row WL=%0d: beat %0d at dram_wdata in cycle %0d, expected %0d", write_latency, beat, wdata_log[beat].cycle, expected_cycle));
      if (wdata_log[beat].data !== encode(result_beat(base + beat)))
        fail($sformatf("result row WL=%0d: beat %0d at dram_wdata", write_latency, beat));
    end

    // Read the row back through the operand stream.
    operand_log.delete();
    start = cycle + 2;
    schedule_operand_job(start, buffer, 1'b0, 1'b0);
    schedule_read_row(start + 1, bank, row, 1'b0, last_read);
    run_until_idle(400);
    if (operand_log.size() != 32)
      fail("result row read back: beat count");
    for (int beat = 0; beat < operand_log.size(); beat++)
      if (operand_log[beat].data !== result_beat(base + beat))
        fail($sformatf("result row read back: beat %0d", beat));
  endtask

  task automatic test_errors();
    int          start;
    int          last_read;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [1:0]  buffer;
    int          index;

    set_latencies(16, 8);
    report_log.delete();
    operand_log.delete();
    bank = {2'(group_read), 2'd3};
    row = 14'h2abc;
    buffer = buffer_of(bank[3:2]);
    inject(bank, row, 5'd5, 7, 'h5a, 0, 0);
    inject(bank, row, 5'd9, 33, 'h81, 0, 0);
    inject(bank, row, 5'd14, 3, 'h01, 20, 'hff);
    inject(bank, row, 5'd22, 30, 'h10, 35, 'h42);
    start = cycle + 2;
    schedule_operand_job(start, buffer, 1'b1, 1'b0);
    schedule_read_row(start + 1, bank, row, 1'b1, last_read);
    run_until_idle(400);

    if (report_log.size() != 4) begin
      fail($sformatf("errors: %0d reports", report_log.size()));
    end else begin
      int beats [4] = '{5, 9, 14, 22};
      int symbols [4] = '{7, 33, 0, 0};
      for (int r = 0; r < 4; r++) begin
        // Read beat k of the RD at pins T is reported at T + RL + 5 + k.
        int expected_cycle;
        expected_cycle = start + 1 + 2 + 4 * (beats[r] / 4) + 2 + 16 + 5 + beats[r] % 4;
        if (report_log[r].cycle != expected_cycle)
          fail($sformatf("errors: report %0d in cycle %0d, expected %0d", r, report_log[r].cycle, expected_cycle));
        if (report_log[r].report.beat != 5'(beats[r]) || report_log[r].report.symbol != 6'(symbols[r]) || report_log[r].report.uncorrectable != (r >= 2) || report_log[r].report.bank != bank || report_log[r].report.row != row)
          fail($sformatf("errors: report %0d fields", r));
      end
    end
    if (operand_log.size() == 32) begin
      if (operand_log[5].data !== dram_initial(bank, row, 5'd5) || operand_log[9].data !== dram_initial(bank, row, 5'd9))
        fail("errors: a corrected beat is not the stored beat");
      if (operand_log[14].data !== corrupt(corrupt(dram_initial(bank, row, 5'd14), 3, 'h01), 20, 'hff))
        fail("errors: an uncorrectable beat is not passed unchanged");
      if (operand_log[22].data !== corrupt(dram_initial(bank, row, 5'd22), 30, 'h10))
        fail("errors: an uncorrectable beat with a check symbol error is not passed unchanged");
    end else begin
      fail("errors: operand beat count");
    end
    dram_errors.delete();
  endtask

  // A DRAM fill into the other slot of a buffer while its operand row drains
  task automatic test_port_priority();
    int          start;
    int          last_read;
    int          other_read;
    logic [3:0]  bank;
    logic [3:0]  other_bank;
    logic [13:0] row;
    logic [1:0]  buffer;
    int          gaps;

    set_latencies(16, 8);
    bank = {2'(group_read), 2'd0};
    other_bank = {2'(group_read), 2'd2};
    row = 14'h0777;
    buffer = buffer_of(bank[3:2]);
    operand_ready_percent = 0;
    operand_log.delete();
    start = cycle + 2;
    schedule_operand_job(start, buffer, 1'b0, 1'b0);
    schedule_read_row(start + 1, bank, row, 1'b0, last_read);
    // Hold the stream until the row is complete and four beats wait in the FIFO.
    run(last_read + 2 + 16 + 8 - cycle + 6);
    start = cycle;
    schedule_operand_job(start + 1, buffer, 1'b1, 1'b0);
    schedule_read_row(start + 2, other_bank, row, 1'b1, other_read);
    // The second row fills the buffer from cycle start + 26 for 32 cycles. Releasing the stream
    // in cycle start + 16 puts the drain at its tenth beat when the fill begins.
    run(15);
    operand_ready_percent = 100;
    run_until_idle(600);

    if (operand_log.size() != 64) begin
      fail($sformatf("port priority: %0d operand beats", operand_log.size()));
    end else begin
      gaps = 0;
      for (int beat = 0; beat < 32; beat++) begin
        if (operand_log[beat].data !== dram_initial(bank, row, 5'(beat)))
          fail($sformatf("port priority: first row beat %0d", beat));
        if (operand_log[32 + beat].data !== dram_initial(other_bank, row, 5'(beat)))
          fail($sformatf("port priority: second row beat %0d", beat));
        if (beat > 0 && operand_log[beat].cycle != operand_log[beat - 1].cycle + 1)
          gaps++;
      end
      if (gaps == 0)
        fail("port priority: the fill did not pause the drain");
    end
  endtask

  // A write row drained at WL = 2, and WL = 30 written as soon as the partition is idle: the WRs
  // still moving down the delay line must not come out a second time and take the buffer port
  // from the next result row.
  task automatic test_latency_change();
    int          start;
    int          first_write;
    logic [3:0]  write_bank;
    logic [1:0]  write_buffer;

    set_latencies(2, 2);
    write_bank = {2'(group_result), 2'd3};
    write_buffer = buffer_of(write_bank[3:2]);
    start = cycle + 2;
    schedule_result_job(start, write_buffer, 1'b0, 1'b0);
    run(4);
    result_valid_left = 32;
    run_until_idle(200);
    schedule_write_row(cycle + 2, write_bank, 14'h0321, 1'b0, first_write);
    run_until_idle(200);

    cfg_write_latency = 5'd30;
    result_accept_log.delete();
    result_valid_percent = 100;
    start = cycle + 1;
    schedule_result_job(start, write_buffer, 1'b1, 1'b0);
    result_valid_left = 32;
    run_until_idle(200);
    if (result_accept_log.size() != 32)
      fail("latency change: result beats");
    set_latencies(16, 8);
  endtask

  // A filled row on a stalled operand stream holds back the next fill of its buffer until it has
  // RL + 7 beats left to read.
  task automatic test_fill_ready();
    int          start;
    int          last_read;
    int          release_cycle;
    int          rise;
    logic [3:0]  bank;
    logic [1:0]  buffer;

    set_latencies(16, 8);
    bank = {2'(group_read), 2'd0};
    buffer = buffer_of(bank[3:2]);
    operand_ready_percent = 0;
    start = cycle + 2;
    schedule_operand_job(start, buffer, 1'b0, 1'b0);
    schedule_read_row(start + 1, bank, 14'h0555, 1'b0, last_read);
    run(last_read + 2 + 16 + 8 - cycle + 10);
    if (evt_fill_ready[buffer] !== 1'b0)
      fail("fill ready: high while a filled row waits on a stalled stream");

    // Four beats went to the FIFO before the stall. From the release the FIFO takes one more
    // read per cycle, and the ninth read leaves RL + 7 beats.
    operand_ready_percent = 100;
    release_cycle = cycle + 1;
    rise = -1;
    for (int c = 0; c < 20 && rise < 0; c++) begin
      run(1);
      if (evt_fill_ready[buffer] === 1'b1)
        rise = cycle;
    end
    if (rise != release_cycle + 6)
      fail($sformatf("fill ready: rose in cycle %0d, expected %0d", rise, release_cycle + 6));
    run_until_idle(200);
  endtask

  // Discarded jobs in both directions
  task automatic test_discard();
    int start;
    int index;

    set_latencies(16, 8);
    operand_ready_percent = 100;
    operand_log.delete();
    index = 2 * buffer_of(2'd0);
    slot_free_cycle[index] = -1;
    slot_free_cycle[index + 1] = -1;
    start = cycle + 2;
    schedule_operand_job(start, buffer_of(2'd0), 1'b0, 1'b1);
    run_until_idle(200);
    // The job is in the list the cycle after its message, and reads at once; its beats are at the
    // pins two cycles after their reads.
    if (operand_log.size() != 32 || operand_log[0].cycle != start + 1 + 2)
      fail("discarded operand job: beat count or first cycle");
    for (int beat = 0; beat < operand_log.size(); beat++)
      if (operand_log[beat].data !== '0)
        fail("discarded operand job: a beat is not zero");
    if (slot_free_cycle[index] != start + 1 + 31 + 1)
      fail($sformatf("discarded operand job: evt_slot_free in cycle %0d", slot_free_cycle[index]));

    result_accept_log.delete();
    start = cycle + 2;
    schedule_result_job(start, buffer_of(2'd0), 1'b1, 1'b1);
    run(4);
    result_valid_left = 32;
    run_until_idle(200);
    if (result_accept_log.size() != 32 || slot_free_cycle[index + 1] != result_accept_log[31] + 3)
      fail($sformatf("discarded result job: evt_slot_free in cycle %0d", slot_free_cycle[index + 1]));
  endtask

  // evt_drain_ready through each of its cases, with a stalled result stream in between
  task automatic test_drain_ready();
    int          start;
    int          rise;
    logic [1:0]  first_buffer;
    logic [1:0]  second_buffer;
    int          first_write;

    set_latencies(16, 8);
    first_buffer = buffer_of(2'(group_result));
    second_buffer = buffer_of(2'(group_result + 1));
    result_accept_log.delete();
    start = cycle + 2;
    schedule_result_job(start, first_buffer, 1'b0, 1'b0);
    schedule_result_job(start + 1, second_buffer, 1'b0, 1'b0);
    schedule_result_job(start + 2, first_buffer, 1'b1, 1'b1);
    run(3);
    // With the first job waiting for beats, its buffer must not start a drain.
    run(4);
    if (evt_drain_ready[first_buffer] !== 1'b0)
      fail("drain ready: high while the receiving job has all its beats to write");
    result_valid_percent = 100;
    result_valid_left = 96;
    rise = -1;
    for (int c = 0; c < 60 && rise < 0; c++) begin
      run(1);
      if (evt_drain_ready[first_buffer] === 1'b1)
        rise = cycle;
    end
    // Beats are written from two cycles after their accept, one per cycle; the register rises
    // in the cycle after the beat that leaves WL + 1 to write.
    if (result_accept_log.size() == 0 || rise != result_accept_log[0] + 2 + (31 - 8 - 1) + 1)
      fail($sformatf("drain ready: rose in cycle %0d", rise));
    result_valid_percent = 30;
    run_until_idle(600);

    // Drain both rows.
    schedule_write_row(cycle + 2, {2'(group_result), 2'd2}, 14'h0100, 1'b0, first_write);
    run_until_idle(200);
    schedule_write_row(cycle + 2, {2'(group_result + 1), 2'd2}, 14'h0101, 1'b0, first_write);
    run_until_idle(200);
    result_valid_percent = 100;
  endtask

  // Core reset in mid-traffic: everything returns to reset, and traffic resumes. rst_n falls in
  // cycle n with operand beats waiting in the FIFO, result beats on their way in, and a row and a
  // column command at the cmd_ pins in n - 1, which would reach the DRAM pins in n + 1.
  task automatic test_reset();
    int start;
    int last_read;
    int reset_at;

    set_latencies(16, 8);
    operand_ready_percent = 0;
    start = cycle + 2;
    schedule_operand_job(start, buffer_of(2'(group_read)), 1'b0, 1'b0);
    schedule_read_row(start + 1, {2'(group_read), 2'd1}, 14'h0042, 1'b0, last_read);
    run(80);
    schedule_result_job(cycle + 2, buffer_of(2'(group_result)), 1'b0, 1'b0);
    result_valid_left = 32;
    reset_at = cycle + 12;
    schedule_row(reset_at - 1, ACT, {2'(group_result), 2'd3}, 14'h0045);
    schedule_column(reset_at - 1, 1'b0, {2'(group_read), 2'd1}, 3'd0, 1'b0);
    reset_at_cycle = reset_at;
    reset_length = 64;
    run(reset_at - cycle);
    if (simd_op_valid !== 1'b1 || simd_res_valid !== 1'b1 || simd_res_ready !== 1'b1)
      fail("reset: no operand beat waits or no result beat is offered in the cycle in which rst_n falls");

    // The port registers clear from rst_n itself, so the ports are closed one cycle after it falls
    run(1);
    if (simd_op_valid !== 1'b0 || simd_res_ready !== 1'b0 || dram_row_valid !== 1'b0 || dram_col_valid !== 1'b0)
      fail($sformatf("reset: simd_op_valid %b, simd_res_ready %b, dram_row_valid %b, dram_col_valid %b one cycle after rst_n falls",
                     simd_op_valid, simd_res_ready, dram_row_valid, dram_col_valid));
    result_valid_left = 0;
    operand_ready_percent = 100;

    // rst_n is registered once, so the other outputs return to reset two cycles after it falls
    run(1);
    if (simd_op_valid !== 1'b0 || simd_res_ready !== 1'b0 || evt_drain_ready !== '0 || dram_col_valid !== 1'b0 || err_valid !== 1'b0)
      fail("reset: outputs not in reset two cycles after rst_n falls");
    commands_in_reset = 1'b1;
    schedule_read_row(cycle + 10, {2'(group_read), 2'd2}, 14'h0043, 1'b1, last_read);
    schedule_write_row(cycle + 12, {2'(group_result), 2'd1}, 14'h0044, 1'b1, last_read);
    run(70);
    commands_in_reset = 1'b0;
    scheduled.delete();
    reset_at_cycle = -1;
    run_until_idle(400);
    test_read_row(16);
  endtask

  // Every slot free again means every row has gone through the partition and to the DRAM.
  function automatic logic stand_in_idle();
    for (int s = 0; s < 8; s++)
      if (slot_state[s] != SLOT_FREE)
        return 1'b0;
    return write_rows.size() == 0 && read_rows.size() == 0 && !write_engine.busy && !read_engine.busy;
  endfunction

  task automatic test_random(input int cycles);
    int segment;
    int start;
    segment = cycles / 4;
    traffic_reset();
    random_traffic = 1'b1;
    for (int part = 0; part < 4; part++) begin
      operand_ready_percent = (part == 0) ? 100 : $urandom_range(40, 100);
      result_valid_percent = (part == 0) ? 100 : $urandom_range(40, 100);
      if (part == 2) begin
        reset_at_cycle = cycle + segment / 2;
        reset_length = 64;
      end
      $display("random part %0d from cycle %0d: RL %0d, WL %0d, operand ready %0d%%, result valid %0d%%", part, cycle, cfg_read_latency, cfg_write_latency, operand_ready_percent, result_valid_percent);
      new_jobs = 1'b1;
      run(segment);
      reset_at_cycle = -1;

      // Let the stand-in finish its rows, then change the latencies while idle.
      new_jobs = 1'b0;
      result_valid_percent = 100;
      operand_ready_percent = 100;
      start = cycle;
      while (!stand_in_idle() || !idle()) begin
        run(1);
        if (cycle - start > 4000) begin
          fail("random traffic did not finish");
          break;
        end
      end
      run(8);
      if (!stand_in_idle() || !idle())
        fail("random traffic: activity after the end of the segment");
      traffic_reset();
      case (part)
        0: set_latencies(2, 2);
        1: set_latencies(31, 30);
        default: set_latencies($urandom_range(2, 31), $urandom_range(2, 30));
      endcase
    end
    random_traffic = 1'b0;
  endtask

  // Watchdog

  initial begin
    #(WATCHDOG_CYCLES * 1.25);
    $fatal(1, "watchdog: the bench did not finish");
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("STAGING_BUFFERS %0d, seed %0d", STAGING_BUFFERS, seed);
    for (int b = 0; b < 16; b++)
      dram_open_row[b] = '0;
    shadow_reset();
    traffic_reset();
    for (int s = 0; s < 8; s++) begin
      slot_free_cycle[s] = -1;
      row_done_cycle[s] = -1;
    end

    run(10);
    test_read_row(16);
    test_read_row(2);
    test_read_row(31);
    test_result_row(8);
    test_result_row(2);
    test_result_row(30);
    test_errors();
    test_latency_change();
    test_port_priority();
    test_fill_ready();
    test_discard();
    test_drain_ready();
    test_reset();
    test_random(RANDOM_CYCLES);

    $display("operand beats %0d, dram_wdata beats %0d, error reports %0d, RDs %0d, WRs %0d", operand_beats_checked, wdata_checked, reports_checked, reads_seen, writes_seen);
    if (operand_beats_checked < 1000 || wdata_checked < 500 || reports_checked < 20)
      fail("the bench checked too little");
    if (failures == 0)
      $display("UNIT PASS");
    else
      $fatal(1, "UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule

// Unit testbench of job_engine
module job_engine_tb;

  // Unit 0 has four buffers. Unit 1 has two, so that groups 0 and 2 share buffer 0.
  localparam int UNITS = 2;
  localparam int TIMEOUT = 3000;
  localparam int NEVER = -100000;

  // After core reset: recovery and the wait after its PREA, whatever the registers say
  localparam int RESET_RECOVERY = 1023;
  localparam int RESET_PRECHARGE = 255;

  localparam logic [1:0] ACT = 2'd1;
  localparam logic [1:0] PRE = 2'd2;
  localparam logic [1:0] PREA = 2'd3;

  typedef struct packed {
    logic [7:0] trcd;
    logic [7:0] trp;
    logic [7:0] tras;
    logic [7:0] trc;
    logic [7:0] trrd;
    logic [7:0] tccd_s;
    logic [7:0] tccd_l;
    logic [7:0] twr;
    logic [7:0] trtp;
    logic [4:0] read_latency;
    logic [4:0] write_latency;
    logic [9:0] trfc;
    logic [3:0] group_enable;
    logic [3:0] buffer_split;
  } settings_t;

  // Register reset values
  localparam settings_t RESET_SETTINGS = '{
    trcd: 8'd8, trp: 8'd8, tras: 8'd24, trc: 8'd32, trrd: 8'd2, tccd_s: 8'd4, tccd_l: 8'd4,
    twr: 8'd8, trtp: 8'd4, read_latency: 5'd16, write_latency: 5'd8, trfc: 10'd104,
    group_enable: 4'hf, buffer_split: 4'h0
  };

  // tCCD_L above tCCD_S and tRC above a whole row, so that each rule shows on its own
  localparam settings_t SPACING_SETTINGS = '{
    trcd: 8'd8, trp: 8'd8, tras: 8'd24, trc: 8'd70, trrd: 8'd2, tccd_s: 8'd4, tccd_l: 8'd6,
    twr: 8'd8, trtp: 8'd4, read_latency: 5'd16, write_latency: 5'd8, trfc: 10'd1,
    group_enable: 4'hf, buffer_split: 4'h0
  };

  // Short timings and WL well above RL: a RD meets the drain of a WR 9 to 15 cycles before it
  localparam settings_t BOOKING_SETTINGS = '{
    trcd: 8'd2, trp: 8'd2, tras: 8'd4, trc: 8'd6, trrd: 8'd1, tccd_s: 8'd4, tccd_l: 8'd4,
    twr: 8'd1, trtp: 8'd1, read_latency: 5'd2, write_latency: 5'd20, trfc: 10'd1,
    group_enable: 4'hf, buffer_split: 4'h3
  };

  // Buffer 0 split and RL of 8, so that the bursts of a result row opened two cycles after a read
  // row's PRE clear the port booking of that row's last RD
  localparam settings_t ORDER_SETTINGS = '{
    trcd: 8'd8, trp: 8'd8, tras: 8'd24, trc: 8'd32, trrd: 8'd2, tccd_s: 8'd4, tccd_l: 8'd4,
    twr: 8'd8, trtp: 8'd4, read_latency: 5'd8, write_latency: 5'd8, trfc: 10'd1,
    group_enable: 4'hf, buffer_split: 4'h1
  };

  typedef struct {
    int         cycle;
    logic [1:0] command;
    logic [3:0] bank;
    logic [13:0] row;
  } row_record_t;

  typedef struct {
    int         cycle;
    logic       write;
    logic [3:0] bank;
    logic [2:0] burst;
    logic       slot;
  } column_record_t;

  typedef struct {
    int         cycle;
    logic       result;
    logic [1:0] buffer;
    logic       slot;
    logic       discard;
  } job_record_t;

  typedef struct {
    int          cycle;
    logic [3:0]  bank;
    logic [13:0] row;
    logic        direction;
  } retired_record_t;

  // Design under test
  logic            clk = 1'b0;
  logic            rst_n [UNITS];
  logic            host_request [UNITS];
  logic            head_valid [UNITS];
  logic [63:0]     head_descriptor [UNITS];
  logic            head_dispatch [UNITS];
  settings_t       settings [UNITS];
  logic [3:0][7:0] slot_free [UNITS];
  logic [3:0][7:0] row_done [UNITS];
  logic [3:0][3:0] drain_ready [UNITS];
  logic [3:0][3:0] fill_ready [UNITS];
  logic            host_mode_ack [UNITS];
  logic            cmd_row_valid [UNITS];
  logic [1:0]      cmd_row_cmd [UNITS];
  logic [3:0]      cmd_row_bank [UNITS];
  logic [13:0]     cmd_row_addr [UNITS];
  logic            cmd_col_valid [UNITS];
  logic            cmd_col_write [UNITS];
  logic [3:0]      cmd_col_bank [UNITS];
  logic [2:0]      cmd_col_addr [UNITS];
  logic            cmd_col_slot [UNITS];
  logic            cmd_op_valid [UNITS];
  logic [1:0]      cmd_op_buffer [UNITS];
  logic            cmd_op_slot [UNITS];
  logic            cmd_op_discard [UNITS];
  logic            cmd_res_valid [UNITS];
  logic [1:0]      cmd_res_buffer [UNITS];
  logic            cmd_res_slot [UNITS];
  logic            cmd_res_discard [UNITS];
  logic            retired_valid [UNITS];
  logic [3:0]      retired_bank [UNITS];
  logic [13:0]     retired_row [UNITS];
  logic            retired_direction [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    job_engine #(
      .STAGING_BUFFERS(u == 0 ? 4 : 2)
    ) dut (
      .clk                (clk),
      .rst_n              (rst_n[u]),
      // One reset drives both: this bench has no stage ahead of core reset
      .port_reset_n       (rst_n[u]),
      .test_mode          (1'b0),
      .head_valid         (head_valid[u]),
      .head_descriptor    (head_descriptor[u]),
      .head_dispatch      (head_dispatch[u]),
      .cfg_trcd           (settings[u].trcd),
      .cfg_trp            (settings[u].trp),
      .cfg_tras           (settings[u].tras),
      .cfg_trc            (settings[u].trc),
      .cfg_trrd           (settings[u].trrd),
      .cfg_tccd_s         (settings[u].tccd_s),
      .cfg_tccd_l         (settings[u].tccd_l),
      .cfg_twr            (settings[u].twr),
      .cfg_trtp           (settings[u].trtp),
      .cfg_read_latency   (settings[u].read_latency),
      .cfg_write_latency  (settings[u].write_latency),
      .cfg_trfc           (settings[u].trfc),
      .cfg_group_enable   (settings[u].group_enable),
      .cfg_buffer_split   (settings[u].buffer_split),
      .host_request       (host_request[u]),
      .host_mode_ack      (host_mode_ack[u]),
      .evt_slot_free_pc0  (slot_free[u][0]),
      .evt_slot_free_pc1  (slot_free[u][1]),
      .evt_slot_free_pc2  (slot_free[u][2]),
      .evt_slot_free_pc3  (slot_free[u][3]),
      .evt_row_done_pc0   (row_done[u][0]),
      .evt_row_done_pc1   (row_done[u][1]),
      .evt_row_done_pc2   (row_done[u][2]),
      .evt_row_done_pc3   (row_done[u][3]),
      .evt_drain_ready_pc0(drain_ready[u][0]),
      .evt_drain_ready_pc1(drain_ready[u][1]),
      .evt_drain_ready_pc2(drain_ready[u][2]),
      .evt_drain_ready_pc3(drain_ready[u][3]),
      .evt_fill_ready_pc0 (fill_ready[u][0]),
      .evt_fill_ready_pc1 (fill_ready[u][1]),
      .evt_fill_ready_pc2 (fill_ready[u][2]),
      .evt_fill_ready_pc3 (fill_ready[u][3]),
      .cmd_row_valid      (cmd_row_valid[u]),
      .cmd_row_cmd        (cmd_row_cmd[u]),
      .cmd_row_bank       (cmd_row_bank[u]),
      .cmd_row_addr       (cmd_row_addr[u]),
      .cmd_col_valid      (cmd_col_valid[u]),
      .cmd_col_write      (cmd_col_write[u]),
      .cmd_col_bank       (cmd_col_bank[u]),
      .cmd_col_addr       (cmd_col_addr[u]),
      .cmd_col_slot       (cmd_col_slot[u]),
      .cmd_op_valid       (cmd_op_valid[u]),
      .cmd_op_buffer      (cmd_op_buffer[u]),
      .cmd_op_slot        (cmd_op_slot[u]),
      .cmd_op_discard     (cmd_op_discard[u]),
      .cmd_res_valid      (cmd_res_valid[u]),
      .cmd_res_buffer     (cmd_res_buffer[u]),
      .cmd_res_slot       (cmd_res_slot[u]),
      .cmd_res_discard    (cmd_res_discard[u]),
      .retired_valid      (retired_valid[u]),
      .retired_bank       (retired_bank[u]),
      .retired_row        (retired_row[u]),
      .retired_direction  (retired_direction[u])
    );
  end

  always #0.625 clk = ~clk;

  // Cycle in which the inputs now applied are decided on
  int cycle = 0;
  int failures = 0;
  int checked = 0;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic expect_cycle(input string what, input int actual, input int wanted);
    checked++;
    if (actual != wanted)
      fail($sformatf("%s decided in cycle %0d, expected %0d", what, actual, wanted));
  endtask

  task automatic expect_true(input string what, input bit condition);
    checked++;
    if (!condition)
      fail(what);
  endtask

  // Stimulus and logs
  logic [63:0]     pending [UNITS][$];
  row_record_t     rows [UNITS][$];
  column_record_t  columns [UNITS][$];
  job_record_t     jobs [UNITS][$];
  retired_record_t retirements [UNITS][$];
  int              dispatches [UNITS][$];
  int              ack_rises [UNITS][$];
  int              ack_falls [UNITS][$];
  logic [3:0][3:0] drain_level [UNITS];
  logic [3:0][3:0] fill_level [UNITS];
  logic            last_ack [UNITS];

  // Independent check of the DRAM rules on every decided command
  int  last_act [UNITS][16];
  int  last_pre [UNITS][16];
  int  last_rd [UNITS][16];
  int  last_wr [UNITS][16];
  int  last_act_any [UNITS];
  int  last_column [UNITS][4];
  int  last_read_any [UNITS];
  int  last_write_any [UNITS];
  bit  open [UNITS][16];
  bit  maybe_open [UNITS];
  int  booked [UNITS][4][64];
  bit  request_in [UNITS][64];

  function automatic int buffers_of(input int u);
    return (u == 0) ? 4 : 2;
  endfunction

  function automatic logic [63:0] descriptor(input bit result, input int group, input int bank, input int row);
    return {1'b0, result, 42'd0, 2'(group), 2'(bank), 2'd0, 14'(row)};
  endfunction

  task automatic check_row(input int u, input int t, input logic [1:0] command, input logic [3:0] bank);
    settings_t s;
    int        write_recovery;
    s = settings[u];
    write_recovery = int'(s.write_latency) + 4 + int'(s.twr);
    if (command == PREA) begin
      for (int b = 0; b < 16; b++) begin
        if (t < last_act[u][b] + int'(s.tras) || t < last_rd[u][b] + int'(s.trtp) || t < last_wr[u][b] + write_recovery)
          fail($sformatf("unit %0d: PREA in cycle %0d breaks tRAS, tRTP or tWR of bank %0d", u, t, b));
        open[u][b] = 1'b0;
        last_pre[u][b] = t;
      end
      maybe_open[u] = 1'b0;
      return;
    end
    if (request_in[u][t % 64])
      fail($sformatf("unit %0d: row command in cycle %0d with the host request high", u, t));
    if (maybe_open[u])
      fail($sformatf("unit %0d: row command in cycle %0d before the PREA after reset", u, t));
    if (command == ACT) begin
      if (open[u][bank])
        fail($sformatf("unit %0d: ACT of open bank %0d", u, bank));
      if (t < last_pre[u][bank] + int'(s.trp))
        fail($sformatf("unit %0d: ACT of bank %0d in cycle %0d breaks tRP", u, bank, t));
      if (t < last_act[u][bank] + int'(s.trc))
        fail($sformatf("unit %0d: ACT of bank %0d in cycle %0d breaks tRC", u, bank, t));
      if (t < last_act_any[u] + int'(s.trrd))
        fail($sformatf("unit %0d: ACT in cycle %0d breaks tRRD", u, t));
      open[u][bank] = 1'b1;
      last_act[u][bank] = t;
      last_act_any[u] = t;
    end else if (command == PRE) begin
      if (!open[u][bank])
        fail($sformatf("unit %0d: PRE of closed bank %0d", u, bank));
      if (t < last_act[u][bank] + int'(s.tras) || t < last_rd[u][bank] + int'(s.trtp) || t < last_wr[u][bank] + write_recovery)
        fail($sformatf("unit %0d: PRE of bank %0d in cycle %0d breaks tRAS, tRTP or tWR", u, bank, t));
      open[u][bank] = 1'b0;
      last_pre[u][bank] = t;
    end else begin
      fail($sformatf("unit %0d: row command code 0", u));
    end
  endtask

  task automatic check_column(input int u, input int t, input logic write, input logic [3:0] bank);
    settings_t s;
    int        group;
    int        buffer;
    int        first;
    s = settings[u];
    group = int'(bank[3:2]);
    buffer = group % buffers_of(u);
    if (request_in[u][t % 64])
      fail($sformatf("unit %0d: column command in cycle %0d with the host request high", u, t));
    if (!open[u][bank])
      fail($sformatf("unit %0d: column command to closed bank %0d", u, bank));
    if (t < last_act[u][bank] + int'(s.trcd))
      fail($sformatf("unit %0d: column command in cycle %0d breaks tRCD", u, t));
    if (t < last_column[u][group] + int'(s.tccd_l))
      fail($sformatf("unit %0d: column command in cycle %0d breaks tCCD_L", u, t));
    if (t < (write ? last_write_any[u] : last_read_any[u]) + int'(s.tccd_s))
      fail($sformatf("unit %0d: column command in cycle %0d breaks tCCD_S", u, t));
    first = write ? t + int'(s.write_latency) + 1 : t + int'(s.read_latency) + 7;
    for (int c = first; c < first + 4; c++) begin
      if (booked[u][buffer][c % 64] == c)
        fail($sformatf("unit %0d: buffer %0d port booked twice for cycle %0d", u, buffer, c));
      booked[u][buffer][c % 64] = c;
    end
    last_column[u][group] = t;
    if (write) begin
      last_wr[u][bank] = t;
      last_write_any[u] = t;
    end else begin
      last_rd[u][bank] = t;
      last_read_any[u] = t;
    end
  endtask

  // One clock cycle: sample the combinational outputs, take the edge, log the registered ones
  task automatic tick();
    bit dispatched [UNITS];
    #0.3;
    for (int u = 0; u < UNITS; u++) begin
      dispatched[u] = head_dispatch[u];
      if (head_dispatch[u])
        dispatches[u].push_back(cycle);
      if (retired_valid[u]) begin
        retired_record_t record;
        record.cycle = cycle;
        record.bank = retired_bank[u];
        record.row = retired_row[u];
        record.direction = retired_direction[u];
        retirements[u].push_back(record);
        if (!head_dispatch[u])
          fail($sformatf("unit %0d: retired report without a dispatch", u));
      end
      request_in[u][cycle % 64] = host_request[u];
    end
    @(posedge clk);
    cycle++;
    #0.1;
    for (int u = 0; u < UNITS; u++) begin
      if (dispatched[u] && pending[u].size() != 0)
        void'(pending[u].pop_front());
      if (cmd_row_valid[u]) begin
        row_record_t record;
        record.cycle = cycle - 1;
        record.command = cmd_row_cmd[u];
        record.bank = cmd_row_bank[u];
        record.row = cmd_row_addr[u];
        rows[u].push_back(record);
        check_row(u, cycle - 1, cmd_row_cmd[u], cmd_row_bank[u]);
      end
      if (cmd_col_valid[u]) begin
        column_record_t record;
        record.cycle = cycle - 1;
        record.write = cmd_col_write[u];
        record.bank = cmd_col_bank[u];
        record.burst = cmd_col_addr[u];
        record.slot = cmd_col_slot[u];
        columns[u].push_back(record);
        check_column(u, cycle - 1, cmd_col_write[u], cmd_col_bank[u]);
      end
      if (cmd_op_valid[u]) begin
        job_record_t record;
        record.cycle = cycle - 1;
        record.result = 1'b0;
        record.buffer = cmd_op_buffer[u];
        record.slot = cmd_op_slot[u];
        record.discard = cmd_op_discard[u];
        jobs[u].push_back(record);
      end
      if (cmd_res_valid[u]) begin
        job_record_t record;
        record.cycle = cycle - 1;
        record.result = 1'b1;
        record.buffer = cmd_res_buffer[u];
        record.slot = cmd_res_slot[u];
        record.discard = cmd_res_discard[u];
        jobs[u].push_back(record);
      end
      if (host_mode_ack[u] && !last_ack[u])
        ack_rises[u].push_back(cycle);
      if (!host_mode_ack[u] && last_ack[u])
        ack_falls[u].push_back(cycle);
      last_ack[u] = host_mode_ack[u];
      if (!rst_n[u] && (cmd_row_valid[u] || cmd_col_valid[u] || cmd_op_valid[u] || cmd_res_valid[u] || host_mode_ack[u]))
        fail($sformatf("unit %0d: output active in reset", u));

      // Events are one-cycle pulses, drain ready and fill ready are levels.
      slot_free[u] = '0;
      row_done[u] = '0;
      drain_ready[u] = drain_level[u];
      fill_ready[u] = fill_level[u];
      head_valid[u] = pending[u].size() != 0;
      head_descriptor[u] = (pending[u].size() != 0) ? pending[u][0] : 64'd0;
    end
  endtask

  task automatic run(input int count);
    repeat (count) tick();
  endtask

  task automatic push(input int u, input logic [63:0] word);
    pending[u].push_back(word);
    head_valid[u] = 1'b1;
    head_descriptor[u] = pending[u][0];
  endtask

  // Core reset of one unit; returns the first cycle out of reset
  task automatic reset_unit(input int u, input settings_t new_settings, output int first);
    rst_n[u] = 1'b0;
    host_request[u] = 1'b0;
    pending[u].delete();
    ack_rises[u].delete();
    ack_falls[u].delete();
    head_valid[u] = 1'b0;
    run(3);
    settings[u] = new_settings;
    maybe_open[u] = 1'b1;
    for (int b = 0; b < 16; b++)
      open[u][b] = 1'b0;
    rst_n[u] = 1'b1;
    first = cycle;
  endtask

  // Log searches
  function automatic int find_row(input int u, input logic [1:0] command, input int bank, input int from);
    for (int i = 0; i < rows[u].size(); i++)
      if (rows[u][i].cycle >= from && rows[u][i].command == command && (command == PREA || rows[u][i].bank == 4'(bank)))
        return rows[u][i].cycle;
    return -1;
  endfunction

  function automatic int find_column(input int u, input logic write, input int bank, input int burst, input int from);
    for (int i = 0; i < columns[u].size(); i++)
      if (columns[u][i].cycle >= from && columns[u][i].write == write && columns[u][i].bank == 4'(bank)
          && columns[u][i].burst == 3'(burst))
        return columns[u][i].cycle;
    return -1;
  endfunction

  function automatic int find_job(input int u, input logic result, input int from);
    for (int i = 0; i < jobs[u].size(); i++)
      if (jobs[u][i].cycle >= from && jobs[u][i].result == result)
        return i;
    return -1;
  endfunction

  task automatic wait_row(input int u, input logic [1:0] command, input int bank, input int from, output int at);
    int waited = 0;
    at = find_row(u, command, bank, from);
    while (at < 0 && waited < TIMEOUT) begin
      tick();
      waited++;
      at = find_row(u, command, bank, from);
    end
    if (at < 0)
      fail($sformatf("unit %0d: row command %0d of bank %0d never decided", u, command, bank));
  endtask

  task automatic wait_column(input int u, input logic write, input int bank, input int burst, input int from,
                             output int at);
    int waited = 0;
    at = find_column(u, write, bank, burst, from);
    while (at < 0 && waited < TIMEOUT) begin
      tick();
      waited++;
      at = find_column(u, write, bank, burst, from);
    end
    if (at < 0)
      fail($sformatf("unit %0d: column %0d of bank %0d never decided", u, burst, bank));
  endtask

  task automatic wait_job(input int u, input logic result, input int from, output int index);
    int waited = 0;
    index = find_job(u, result, from);
    while (index < 0 && waited < TIMEOUT) begin
      tick();
      waited++;
      index = find_job(u, result, from);
    end
    if (index < 0)
      fail($sformatf("unit %0d: no job message after cycle %0d", u, from));
  endtask

  // Recovery after reset: PREA 1023 cycles out of reset and nothing before it, then nothing for
  // 255 cycles, whatever the registers say
  task automatic test_recovery();
    int first;
    int precharge;
    int activate;
    int request;
    int host_precharge;
    int release_cycle;
    int recovery;
    reset_unit(0, RESET_SETTINGS, first);
    wait_row(0, PREA, 0, first, precharge);
    expect_cycle("recovery PREA at reset values", precharge, first + RESET_RECOVERY);
    expect_true("a command before the recovery PREA", rows[0][0].cycle == precharge && columns[0].size() == 0);
    run(20);

    // Short registers: a row waiting since the first cycle opens at the end of the wait
    reset_unit(0, SPACING_SETTINGS, first);
    push(0, descriptor(0, 0, 1, 'h321));
    wait_row(0, PREA, 0, first, precharge);
    expect_cycle("recovery PREA with a recovery of 24 in the registers", precharge, first + RESET_RECOVERY);
    wait_row(0, ACT, 1, precharge, activate);
    expect_cycle("first ACT 255 cycles after the reset PREA", activate, precharge + RESET_PRECHARGE);
    wait_row(0, PRE, 1, activate, recovery);
    run(10);

    // A host request in the wait is taken when the wait ends
    reset_unit(0, SPACING_SETTINGS, first);
    wait_row(0, PREA, 0, first, precharge);
    run(40);
    host_request[0] = 1'b1;
    request = cycle;
    wait_row(0, PREA, 0, precharge + 1, host_precharge);
    expect_cycle("host PREA at the end of the wait", host_precharge, precharge + RESET_PRECHARGE);
    while (ack_rises[0].size() == 0 && cycle < host_precharge + 100)
      tick();
    expect_true("ack rises after the host PREA", ack_rises[0].size() == 1);
    if (ack_rises[0].size() != 0)
      expect_cycle("ack tRP of the registers after the host PREA", ack_rises[0][0], host_precharge + 3 + 8);
    host_request[0] = 1'b0;
    wait_row(0, PREA, 0, host_precharge + 1, recovery);
    run(10);

    // The registered request is high when the recovery PREA is decided: host mode, with the
    // ack 255 cycles after that PREA, then the recovery from the registers
    reset_unit(0, SPACING_SETTINGS, first);
    run(500);
    host_request[0] = 1'b1;
    wait_row(0, PREA, 0, first, precharge);
    expect_cycle("recovery PREA with the host request high", precharge, first + RESET_RECOVERY);
    while (ack_rises[0].size() == 0 && cycle < precharge + 400)
      tick();
    expect_true("ack rises after the recovery PREA", ack_rises[0].size() == 1);
    if (ack_rises[0].size() != 0)
      expect_cycle("ack 255 cycles after the recovery PREA", ack_rises[0][0], precharge + 3 + RESET_PRECHARGE);
    expect_true("one PREA for host mode", find_row(0, PREA, 0, precharge + 1) < 0);
    push(0, descriptor(0, 2, 3, 'h222));
    run(5);
    host_request[0] = 1'b0;
    release_cycle = cycle;
    wait_row(0, PREA, 0, precharge + 1, recovery);
    expect_cycle("recovery after host mode from the registers", recovery, release_cycle + 24);
    wait_row(0, ACT, 11, recovery, activate);
    expect_cycle("ACT tRP of the registers after that PREA", activate, recovery + 8);
    wait_row(0, PRE, 11, activate, recovery);
    run(10);
  endtask

  // One bank group: tRP after PREA, tRCD, tCCD_L, tRTP, then tRC to the next row of the bank
  task automatic test_spacing();
    int first;
    int precharge;
    int activate;
    int column;
    int close;
    int second;
    int index;
    reset_unit(0, SPACING_SETTINGS, first);
    push(0, descriptor(0, 0, 1, 'h123));
    push(0, descriptor(0, 0, 1, 'h456));
    run(2);
    expect_cycle("dispatch of the first row", dispatches[0][dispatches[0].size()-2], first);
    expect_cycle("dispatch of the second row", dispatches[0][dispatches[0].size()-1], first + 1);
    wait_job(0, 1'b0, first, index);
    expect_cycle("slot of the first row", jobs[0][index].cycle, first + 1);
    expect_true("first row takes slot 0 of buffer 0", jobs[0][index].buffer == 2'd0 && jobs[0][index].slot == 1'b0);
    wait_job(0, 1'b0, first + 2, index);
    expect_cycle("slot of the second row", jobs[0][index].cycle, first + 2);
    expect_true("second row takes the other slot", jobs[0][index].slot == 1'b1);

    wait_row(0, PREA, 0, first, precharge);
    expect_cycle("recovery PREA", precharge, first + RESET_RECOVERY);
    wait_row(0, ACT, 1, precharge, activate);
    expect_cycle("ACT at the end of the wait after the PREA", activate, precharge + RESET_PRECHARGE);
    expect_true("ACT row address", rows[0][rows[0].size()-1].row == 14'h123);
    for (int k = 0; k < 8; k++) begin
      wait_column(0, 1'b0, 1, k, activate, column);
      expect_cycle($sformatf("RD %0d (tRCD, then tCCD_L)", k), column, activate + 8 + 6 * k);
    end
    wait_row(0, PRE, 1, activate, close);
    expect_cycle("PRE tRTP after the last RD", close, activate + 8 + 42 + 4);
    wait_row(0, ACT, 1, close, second);
    expect_cycle("next ACT of the bank tRC after the first", second, activate + 70);
    wait_row(0, PRE, 1, second, close);
    run(10);
  endtask

  // Two groups: tRRD between the ACTs, tCCD_S between RDs of different groups
  task automatic test_bus_spacing();
    int first;
    int precharge;
    int activate;
    int other;
    int read0;
    int other_read0;
    int read1;
    int close;
    reset_unit(0, SPACING_SETTINGS, first);
    push(0, descriptor(0, 0, 0, 1));
    push(0, descriptor(0, 1, 2, 2));
    wait_row(0, PREA, 0, first, precharge);
    wait_row(0, ACT, 0, precharge, activate);
    wait_row(0, ACT, 6, precharge, other);
    expect_cycle("ACT of group 0, first in rotation", activate, precharge + RESET_PRECHARGE);
    expect_cycle("ACT of group 1 (tRRD)", other, activate + 2);
    wait_column(0, 1'b0, 0, 0, activate, read0);
    wait_column(0, 1'b0, 6, 0, activate, other_read0);
    wait_column(0, 1'b0, 0, 1, activate, read1);
    expect_cycle("first RD of group 0", read0, activate + 8);
    expect_cycle("first RD of group 1 (tCCD_S after group 0)", other_read0, read0 + 4);
    expect_cycle("second RD of group 0 (tCCD_S after group 1)", read1, other_read0 + 4);
    wait_row(0, PRE, 6, other, close);
    run(10);
  endtask

  // A row whose bursts have begun keeps the column bus against an unstarted one
  task automatic test_started_first();
    settings_t s;
    int first;
    int precharge;
    int activate;
    int other;
    int read;
    int last_read;
    int other_read0;
    int close;
    s = SPACING_SETTINGS;
    s.tccd_l = 8'd4;
    reset_unit(0, s, first);
    push(0, descriptor(0, 0, 0, 3));
    push(0, descriptor(0, 1, 2, 4));
    wait_row(0, PREA, 0, first, precharge);
    wait_row(0, ACT, 0, precharge, activate);
    wait_row(0, ACT, 6, precharge, other);
    expect_cycle("ACT of group 1 (tRRD)", other, activate + 2);
    for (int k = 0; k < 8; k++) begin
      wait_column(0, 1'b0, 0, k, activate, read);
      expect_cycle($sformatf("RD %0d of group 0, back to back", k), read, activate + 8 + 4 * k);
    end
    last_read = read;
    wait_column(0, 1'b0, 6, 0, activate, other_read0);
    expect_cycle("first RD of group 1 after group 0's last", other_read0, last_read + 4);
    wait_row(0, PRE, 6, other, close);
    run(10);
  endtask

  // Rotation from a pointer left at group 3 by an ACT of group 2
  task automatic test_rotation();
    settings_t s;
    int first;
    int precharge;
    int activate;
    int third;
    int zeroth;
    int oneth;
    int close;
    s = SPACING_SETTINGS;
    s.trrd = 8'd12;
    reset_unit(0, s, first);
    push(0, descriptor(0, 2, 0, 10));
    wait_row(0, PREA, 0, first, precharge);
    wait_row(0, ACT, 8, precharge, activate);
    push(0, descriptor(0, 0, 0, 11));
    push(0, descriptor(0, 1, 0, 12));
    push(0, descriptor(0, 3, 0, 13));
    wait_row(0, ACT, 12, activate, third);
    wait_row(0, ACT, 0, activate, zeroth);
    wait_row(0, ACT, 4, activate, oneth);
    expect_cycle("ACT of group 3 first (pointer after group 2)", third, activate + 12);
    expect_cycle("ACT of group 0 next", zeroth, activate + 24);
    expect_cycle("ACT of group 1 last", oneth, activate + 36);
    wait_row(0, PRE, 4, oneth, close);
    run(10);
  endtask

  // Late events: a slot freed by the last partition's event is reserved in that cycle
  task automatic test_late_slot_events();
    int first;
    int precharge;
    int index;
    int event_cycle;
    reset_unit(0, SPACING_SETTINGS, first);
    push(0, descriptor(0, 0, 0, 20));
    push(0, descriptor(0, 0, 1, 21));
    push(0, descriptor(0, 0, 2, 22));
    push(0, descriptor(0, 0, 3, 23));
    wait_row(0, PREA, 0, first, precharge);
    run(10);
    expect_true("two read rows hold the slots of buffer 0", find_job(0, 1'b0, first + 3) < 0);

    // Three partitions free slot 0, and slot 1 misses pc3
    slot_free[0][1][0] = 1'b1;
    tick();
    slot_free[0][0][1] = 1'b1;
    slot_free[0][1][1] = 1'b1;
    slot_free[0][2][1] = 1'b1;
    tick();
    slot_free[0][2][0] = 1'b1;
    run(2);
    slot_free[0][3][0] = 1'b1;
    run(3);
    expect_true("slot freed before every partition's event", find_job(0, 1'b0, first + 3) < 0);
    slot_free[0][0][0] = 1'b1;
    event_cycle = cycle;
    wait_job(0, 1'b0, first + 3, index);
    expect_cycle("slot reserved in the cycle of the last event", jobs[0][index].cycle, event_cycle);
    expect_true("freed slot 0 goes to the waiting row", jobs[0][index].slot == 1'b0);

    // Events for the new owner count from its reservation
    run(2);
    slot_free[0][0][0] = 1'b1;
    slot_free[0][1][0] = 1'b1;
    slot_free[0][2][0] = 1'b1;
    run(3);
    expect_true("slot 0 freed without pc3's event", find_job(0, 1'b0, event_cycle + 1) < 0);
    slot_free[0][3][1] = 1'b1;
    event_cycle = cycle;
    wait_job(0, 1'b0, event_cycle, index);
    expect_cycle("slot 1 reserved in the cycle of pc3's event", jobs[0][index].cycle, event_cycle);
    expect_true("slot 1 goes to the last row", jobs[0][index].slot == 1'b1);
    run(150);
  endtask

  // Late row-done and drain-ready terms of a result row, and its slot after the eighth WR
  task automatic test_late_result_events();
    int first;
    int precharge;
    int index;
    int event_cycle;
    int activate;
    int write0;
    int write7;
    int close;
    reset_unit(0, SPACING_SETTINGS, first);
    drain_level[0] = '1;
    drain_level[0][2][2] = 1'b0;
    push(0, descriptor(1, 2, 0, 24));
    push(0, descriptor(1, 2, 1, 25));
    push(0, descriptor(1, 2, 2, 26));
    wait_row(0, PREA, 0, first, precharge);
    run(RESET_PRECHARGE + 10);
    expect_true("two result rows hold the slots of buffer 2", jobs[0].size() != 0 && find_job(0, 1'b1, first + 3) < 0);

    // pc2's row-done event comes last
    row_done[0][0][4] = 1'b1;
    row_done[0][1][4] = 1'b1;
    tick();
    row_done[0][3][4] = 1'b1;
    run(4);
    expect_true("result row opened before every partition's row done", find_row(0, ACT, 8, first) < 0);
    row_done[0][2][4] = 1'b1;
    event_cycle = cycle;
    wait_row(0, ACT, 8, event_cycle, activate);
    expect_cycle("result ACT in the cycle of the last row-done event", activate, event_cycle);

    // The first WR waits for pc2's drain ready on buffer 2
    run(20);
    expect_true("WR before every partition's drain ready", find_column(0, 1'b1, 8, 0, activate) < 0);
    drain_level[0][2][2] = 1'b1;
    drain_ready[0][2][2] = 1'b1;
    event_cycle = cycle;
    wait_column(0, 1'b1, 8, 0, activate, write0);
    expect_cycle("first WR in the cycle drain ready rises", write0, event_cycle);

    // Slot 0 of buffer 2 is free from the cycle after the eighth WR
    for (int k = 1; k < 8; k++)
      wait_column(0, 1'b1, 8, k, write0, write7);
    expect_cycle("eighth WR (tCCD_L spacing)", write7, write0 + 7 * 6);
    wait_job(0, 1'b1, write0, index);
    expect_cycle("result slot given again after the eighth WR", jobs[0][index].cycle, write7 + 1);
    expect_true("waiting result row takes slot 0", jobs[0][index].slot == 1'b0);
    wait_row(0, PRE, 8, write7, close);
    expect_cycle("PRE after the write recovery", close, write7 + 8 + 4 + 8);
    run(20);
    drain_level[0] = '0;
  endtask

  // Host mode: five-cycle bound, ack, recovery, and a job that opens its row again
  task automatic test_host();
    int first;
    int precharge;
    int request;
    int host_precharge;
    int release_cycle;
    int recovery;
    int activate;
    int column;
    int reopen;
    reset_unit(0, SPACING_SETTINGS, first);
    wait_row(0, PREA, 0, first, precharge);
    run(RESET_PRECHARGE + 40);

    // No timer pending: PREA in the first cycle of the registered request
    host_request[0] = 1'b1;
    request = cycle;
    wait_row(0, PREA, 0, request, host_precharge);
    expect_cycle("host PREA", host_precharge, request);
    expect_true("PREA at the DRAM pins within five cycles of host_mode_req",
                (host_precharge + 1 + 2) - (request - 1) <= 5);
    while (ack_rises[0].size() == 0 && cycle < request + 100)
      tick();
    expect_true("ack rises", ack_rises[0].size() == 1);
    if (ack_rises[0].size() != 0)
      expect_cycle("ack shows in p + 3 + tRP", ack_rises[0][0], host_precharge + 3 + 8);
    run(5);
    host_request[0] = 1'b0;
    release_cycle = cycle;
    tick();
    expect_true("ack falls one cycle after the request", ack_falls[0].size() == 1 && ack_falls[0][0] == release_cycle + 1);
    wait_row(0, PREA, 0, release_cycle, recovery);
    expect_cycle("recovery PREA after host mode", recovery, release_cycle + 24);

    // Open row with three RDs: PREA waits for tRAS, then the job continues with RD 3
    push(0, descriptor(0, 1, 3, 30));
    wait_row(0, ACT, 7, recovery, activate);
    wait_column(0, 1'b0, 7, 2, activate, column);
    host_request[0] = 1'b1;
    request = cycle;
    wait_row(0, PREA, 0, request, host_precharge);
    expect_cycle("host PREA after tRAS", host_precharge, activate + 24);
    expect_true("no RD 3 before host mode", find_column(0, 1'b0, 7, 3, activate) < 0);
    while (ack_rises[0].size() < 2 && cycle < request + 200)
      tick();
    run(10);
    host_request[0] = 1'b0;
    release_cycle = cycle;
    wait_row(0, PREA, 0, release_cycle, recovery);
    expect_cycle("recovery PREA", recovery, release_cycle + 24);
    wait_row(0, ACT, 7, recovery, reopen);
    expect_cycle("ACT again (tRP after the PREA)", reopen, recovery + 8);
    wait_column(0, 1'b0, 7, 3, reopen, column);
    expect_cycle("RD 3 tRCD after the new ACT", column, reopen + 8);
    wait_row(0, PRE, 7, reopen, activate);
    run(10);
  endtask

  // Retired jobs and full group queues
  task automatic test_retire_and_limits();
    settings_t s;
    int first;
    int precharge;
    int index;
    int close;
    int dispatch_count;
    s = SPACING_SETTINGS;
    s.group_enable = 4'b0111;
    reset_unit(0, s, first);
    push(0, descriptor(1, 3, 2, 'h2bc));
    tick();
    expect_true("retired report in the dispatch cycle",
                retirements[0].size() == 1 && retirements[0][0].cycle == first && dispatches[0][dispatches[0].size()-1] == first);
    if (retirements[0].size() == 1)
      expect_true("retired report fields", retirements[0][0].bank == 4'hE && retirements[0][0].row == 14'h2bc
                  && retirements[0][0].direction == 1'b1);
    wait_job(0, 1'b1, first, index);
    expect_true("retired job takes a slot as discarded", jobs[0][index].discard && jobs[0][index].buffer == 2'd3);

    // Five rows of group 1: the fifth waits until the first leaves
    dispatch_count = dispatches[0].size();
    for (int k = 0; k < 5; k++)
      push(0, descriptor(0, 1, k % 4, 40 + k));
    run(8);
    expect_true("four rows of one group dispatched", dispatches[0].size() == dispatch_count + 4);
    wait_row(0, PRE, 4, first, close);
    tick();
    expect_true("fifth row dispatched in the cycle after the PRE",
                dispatches[0].size() == dispatch_count + 5 && dispatches[0][dispatches[0].size()-1] == close + 1);
    wait_row(0, PREA, 0, first, precharge);
    run(50);
    for (int i = 0; i < rows[0].size(); i++)
      if (rows[0][i].cycle >= first && rows[0][i].command == ACT && rows[0][i].bank[3:2] == 2'd3)
        fail("ACT of the disabled group");
  endtask

  // Port booking: a RD of group 0 waits while the drains of group 2's WRs hold buffer 0
  task automatic test_booking();
    int first;
    int precharge;
    int activate;
    int write0;
    int write7;
    int read_activate;
    int read0;
    reset_unit(1, BOOKING_SETTINGS, first);
    drain_level[1] = '1;
    push(1, descriptor(1, 2, 0, 50));
    wait_row(1, PREA, 0, first, precharge);
    row_done[1] = '0;
    for (int p = 0; p < 4; p++)
      row_done[1][p][1] = 1'b1;
    wait_row(1, ACT, 8, precharge, activate);
    wait_column(1, 1'b1, 8, 0, activate, write0);
    expect_true("result row in slot 1 of buffer 0", columns[1][columns[1].size()-1].slot == 1'b1);
    while (cycle < write0 + 7)
      tick();
    push(1, descriptor(0, 0, 0, 51));
    wait_row(1, ACT, 0, write0, read_activate);
    wait_column(1, 1'b1, 8, 7, write0, write7);
    wait_column(1, 1'b0, 0, 0, read_activate, read0);
    expect_true("RD ready inside the booked window", read_activate + 2 > write0 + 9 && read_activate + 2 < write7 + 16);
    expect_cycle("first RD held back to the end of the last WR's window", read0, write7 + 16);
    wait_row(1, PRE, 0, read0, activate);
    run(10);
    drain_level[1] = '0;
  endtask

  // Sets the fill level of one buffer in every partition, from this cycle on
  task automatic set_fill(input int u, input int buffer, input logic [3:0] partitions);
    for (int p = 0; p < 4; p++) begin
      fill_level[u][p][buffer] = partitions[p];
      fill_ready[u][p][buffer] = partitions[p];
    end
  endtask

  // Fill ready: a read row's first RD waits until every partition shows the level for the
  // buffer of its group; the later RDs and a result row's first WR do not look at it.
  task automatic test_fill_ready();
    int first;
    int precharge;
    int activate;
    int read;
    int read0;
    int close;
    int event_cycle;
    int write0;

    // Four buffers: group 3 reads through buffer 3. Drain ready and the other buffers' fill levels
    // stay low.
    reset_unit(0, SPACING_SETTINGS, first);
    fill_level[0] = '0;
    fill_ready[0] = '0;
    drain_level[0] = '0;
    set_fill(0, 3, 4'b1110);
    push(0, descriptor(0, 3, 0, 60));
    wait_row(0, PREA, 0, first, precharge);
    wait_row(0, ACT, 12, precharge, activate);
    run(20);
    expect_true("first RD without pc0's fill ready", find_column(0, 1'b0, 12, 0, activate) < 0);
    for (int p = 1; p < 4; p++) begin
      set_fill(0, 3, ~(4'b0001 << p));
      run(3);
      expect_true($sformatf("first RD without pc%0d's fill ready", p), find_column(0, 1'b0, 12, 0, activate) < 0);
    end
    set_fill(0, 0, 4'b1111);
    set_fill(0, 1, 4'b1111);
    set_fill(0, 2, 4'b1111);
    set_fill(0, 3, 4'b0111);
    run(3);
    expect_true("first RD while only the other buffers are fill ready", find_column(0, 1'b0, 12, 0, activate) < 0);
    set_fill(0, 3, 4'b1111);
    event_cycle = cycle;
    wait_column(0, 1'b0, 12, 0, activate, read0);
    expect_cycle("first RD in the cycle the last fill ready rises", read0, event_cycle);

    // The level falls again: the row's other RDs go on at tCCD_L
    fill_level[0] = '0;
    fill_ready[0] = '0;
    for (int k = 1; k < 8; k++) begin
      wait_column(0, 1'b0, 12, k, read0, read);
      expect_cycle($sformatf("RD %0d without fill ready", k), read, read0 + 6 * k);
    end
    wait_row(0, PRE, 12, read0, close);

    // A result row's first WR needs drain ready alone
    drain_level[0] = '1;
    push(0, descriptor(1, 2, 1, 61));
    run(4);
    for (int p = 0; p < 4; p++)
      row_done[0][p][4] = 1'b1;
    wait_row(0, ACT, 9, close, activate);
    wait_column(0, 1'b1, 9, 0, activate, write0);
    expect_cycle("first WR tRCD after its ACT, fill ready low", write0, activate + 8);
    wait_row(0, PRE, 9, write0, close);
    run(10);
    drain_level[0] = '0;
    fill_level[0] = '1;

    // Two buffers: group 2 reads through buffer 0
    reset_unit(1, SPACING_SETTINGS, first);
    fill_level[1] = '1;
    fill_ready[1] = '1;
    set_fill(1, 0, 4'b0111);
    push(1, descriptor(0, 2, 1, 62));
    wait_row(1, PREA, 0, first, precharge);
    wait_row(1, ACT, 9, precharge, activate);
    run(20);
    expect_true("first RD of group 2 without pc3's fill ready on buffer 0", find_column(1, 1'b0, 9, 0, activate) < 0);
    set_fill(1, 0, 4'b1111);
    event_cycle = cycle;
    wait_column(1, 1'b0, 9, 0, activate, read0);
    expect_cycle("first RD of group 2 in the cycle buffer 0's fill ready rises", read0, event_cycle);
    wait_row(1, PRE, 9, read0, close);
    run(10);
  endtask

  // Group queue order

  // Core reset, then the recovery and its wait, so that no DRAM rule is pending
  task automatic start_idle(input int u, input settings_t new_settings, output int start);
    int first;
    int precharge;
    reset_unit(u, new_settings, first);
    wait_row(u, PREA, 0, first, precharge);
    while (cycle < precharge + RESET_PRECHARGE)
      tick();
    drain_level[u] = '1;
    fill_level[u] = '1;
    start = cycle;
  endtask

  task automatic send_row_done(input int u, input int index, input logic [3:0] partitions);
    for (int p = 0; p < 4; p++)
      if (partitions[p])
        row_done[u][p][index] = 1'b1;
  endtask

  task automatic send_slot_free(input int u, input int index, input logic [3:0] partitions);
    for (int p = 0; p < 4; p++)
      if (partitions[p])
        slot_free[u][p][index] = 1'b1;
  endtask

  function automatic int activates_of_group(input int u, input int group, input int from, input int to);
    int count = 0;
    for (int i = 0; i < rows[u].size(); i++)
      if (rows[u][i].cycle >= from && rows[u][i].cycle <= to && rows[u][i].command == ACT
          && rows[u][i].bank[3:2] == 2'(group))
        count++;
    return count;
  endfunction

  function automatic logic [13:0] row_address_at(input int u, input int at);
    for (int i = 0; i < rows[u].size(); i++)
      if (rows[u][i].cycle == at)
        return rows[u][i].row;
    return 'x;
  endfunction

  function automatic logic column_slot_at(input int u, input int at);
    for (int i = 0; i < columns[u].size(); i++)
      if (columns[u][i].cycle == at)
        return columns[u][i].slot;
    return 1'bx;
  endfunction

  // First ACT of a bank from a given cycle on, and its row
  task automatic expect_activate(input int u, input int bank, input int row, input int from, input int wanted,
                                 output int at);
    wait_row(u, ACT, bank, from, at);
    expect_cycle($sformatf("unit %0d: ACT of bank %0d row 0x%0h", u, bank, row), at, wanted);
    expect_true($sformatf("unit %0d: ACT of bank %0d opens row 0x%0h", u, bank, row),
                at >= 0 && row_address_at(u, at) === 14'(row));
  endtask

  // Eight bursts from tRCD after the ACT at tCCD_L, then the PRE. The callers leave no port
  // booking and no other group in the way.
  task automatic expect_bursts(input int u, input logic write, input int bank, input logic slot, input int activate,
                               output int close);
    settings_t s;
    string     kind;
    int        column;
    int        last;
    int        wanted;
    s = settings[u];
    kind = write ? "WR" : "RD";
    for (int k = 0; k < 8; k++) begin
      wait_column(u, write, bank, k, activate, column);
      expect_cycle($sformatf("unit %0d: %s %0d of bank %0d", u, kind, k, bank), column,
                   activate + int'(s.trcd) + k * int'(s.tccd_l));
      expect_true($sformatf("unit %0d: %s %0d of bank %0d in slot %0d", u, kind, k, bank, slot),
                  column >= 0 && column_slot_at(u, column) === slot);
    end
    last = activate + int'(s.trcd) + 7 * int'(s.tccd_l);
    wanted = last + (write ? int'(s.write_latency) + 4 + int'(s.twr) : int'(s.trtp));
    if (wanted < activate + int'(s.tras))
      wanted = activate + int'(s.tras);
    wait_row(u, PRE, bank, activate, close);
    expect_cycle($sformatf("unit %0d: PRE of bank %0d", u, bank), close, wanted);
  endtask

  task automatic expect_slot_given(input int u, input logic result, input int from, input int wanted, input int buffer,
                                   input logic slot);
    int    index;
    string kind;
    kind = result ? "result" : "read";
    wait_job(u, result, from, index);
    if (index < 0)
      return;
    expect_cycle($sformatf("unit %0d: %s slot", u, kind), jobs[u][index].cycle, wanted);
    expect_true($sformatf("unit %0d: %s row gets slot %0d of buffer %0d", u, kind, slot, buffer),
                jobs[u][index].buffer == 2'(buffer) && jobs[u][index].slot == slot && !jobs[u][index].discard);
  endtask

  // Reads R0 (bank 0) and R1 (bank 1) and result W2 (bank 2). R1 waits for the read slot that R0
  // holds, so R0's PRE leaves it at the head without a slot. W2's row done comes from the
  // partitions named before that PRE, and BUFFER_SPLIT changes to split once W2 has its slot.
  task automatic start_three_rows(input int u, input int group, input int row, input logic [3:0] partitions,
                                  input logic [3:0] split, output int close);
    int start;
    int buffer;
    buffer = group % buffers_of(u);
    start_idle(u, ORDER_SETTINGS, start);
    push(u, descriptor(0, group, 0, row));
    push(u, descriptor(0, group, 1, row + 1));
    push(u, descriptor(1, group, 2, row + 2));
    expect_slot_given(u, 1'b0, start, start + 1, buffer, 1'b0);
    expect_slot_given(u, 1'b1, start, start + 3, buffer, 1'b1);
    settings[u].buffer_split = split;
    run(2);
    send_row_done(u, 2 * buffer + 1, partitions);
    wait_row(u, PRE, 4 * group, start, close);
    expect_true($sformatf("unit %0d: R0's PRE seen in the cycle after it", u), cycle == close + 1);
    expect_true($sformatf("unit %0d: R1 got a slot that R0 holds", u), find_job(u, 1'b0, start + 2) < 0);
  endtask

  // The passed read gets its slot during the result row and opens its row in the cycle after that
  // PRE, or after the PRE and opens it in the cycle after the slot
  task automatic finish_passed_read(input int u, input int group, input int row, input int passing, input int close,
                                    input bit late_slot);
    int buffer;
    int freed;
    int result_close;
    int activate;
    int read_close;
    buffer = group % buffers_of(u);
    if (late_slot) begin
      expect_bursts(u, 1'b1, 4 * group + 2, 1'b1, passing, result_close);
      run(5);
    end else begin
      run(10);
    end
    send_slot_free(u, 2 * buffer, 4'b1111);
    freed = cycle;
    expect_slot_given(u, 1'b0, close, freed, buffer, 1'b0);
    if (!late_slot)
      expect_bursts(u, 1'b1, 4 * group + 2, 1'b1, passing, result_close);
    expect_activate(u, 4 * group + 1, row + 1, close, late_slot ? freed + 1 : result_close + 1, activate);
    expect_bursts(u, 1'b0, 4 * group + 1, 1'b0, activate, read_close);
    run(10);
  endtask

  // Every partition's row done came before R0's PRE: W2 is head two cycles after that PRE
  task automatic test_promotion(input int u, input int group, input bit late_slot);
    int close;
    int passing;
    start_three_rows(u, group, 'h100, 4'b1111, 4'b0001, close);
    expect_activate(u, 4 * group + 2, 'h102, close, close + 2, passing);
    finish_passed_read(u, group, 'h100, passing, close, late_slot);
    drain_level[u] = '0;
  endtask

  // pc3's row done comes in the first cycle without a slot at the head. That cycle's events do
  // not count for the order, so W2 opens its row one cycle later than above.
  task automatic test_promotion_late_event();
    int close;
    int passing;
    start_three_rows(0, 0, 'h200, 4'b0111, 4'b0001, close);
    send_row_done(0, 1, 4'b1000);
    expect_activate(0, 2, 'h202, close, close + 3, passing);
    finish_passed_read(0, 0, 'h200, passing, close, 1'b0);
    drain_level[0] = '0;
  endtask

  // After W2's PRE, W3 takes the result slot that W2 left while R1 still waits at the head. The
  // row done events that W2's slot saw do not count for W3.
  task automatic test_promotion_new_owner();
    int close;
    int passing;
    int result_close;
    int pushed;
    int done_cycle;
    int activate;
    int freed;
    int later_close;
    int read_activate;
    int read_close;
    start_three_rows(0, 0, 'h600, 4'b1111, 4'b0001, close);
    expect_activate(0, 2, 'h602, close, close + 2, passing);
    expect_bursts(0, 1'b1, 2, 1'b1, passing, result_close);
    push(0, descriptor(1, 0, 3, 'h603));
    pushed = cycle;
    expect_slot_given(0, 1'b1, pushed, pushed + 1, 0, 1'b1);
    run(20);
    expect_true("ACT of W3 before its own row done", activates_of_group(0, 0, result_close + 1, cycle - 1) == 0);

    send_row_done(0, 1, 4'b1111);
    done_cycle = cycle;
    expect_activate(0, 3, 'h603, result_close, done_cycle + 2, activate);
    run(10);
    send_slot_free(0, 0, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, close, freed, 0, 1'b0);
    expect_bursts(0, 1'b1, 3, 1'b1, activate, later_close);
    expect_activate(0, 1, 'h601, close, later_close + 1, read_activate);
    expect_bursts(0, 1'b0, 1, 1'b0, read_activate, read_close);
    run(10);
    drain_level[0] = '0;
  endtask

  // BUFFER_SPLIT of the group's buffer cleared after the slots are given, with the other bits
  // set (on unit 1 also bit 2, the group's own number). W2 waits for R1.
  task automatic test_no_promotion_unsplit(input int u, input int group);
    int buffer;
    int close;
    int freed;
    int activate;
    int read_close;
    int result_activate;
    int result_close;
    buffer = group % buffers_of(u);
    start_three_rows(u, group, 'h400, 4'b1111, ~(4'b0001 << buffer), close);
    run(20);
    expect_true($sformatf("unit %0d: ACT in group %0d while its head waits without BUFFER_SPLIT", u, group),
                activates_of_group(u, group, close + 1, cycle - 1) == 0);
    send_slot_free(u, 2 * buffer, 4'b1111);
    freed = cycle;
    expect_slot_given(u, 1'b0, close, freed, buffer, 1'b0);
    expect_activate(u, 4 * group + 1, 'h401, close, freed + 1, activate);
    expect_bursts(u, 1'b0, 4 * group + 1, 1'b0, activate, read_close);
    expect_activate(u, 4 * group + 2, 'h402, close, read_close + 1, result_activate);
    expect_bursts(u, 1'b1, 4 * group + 2, 1'b1, result_activate, result_close);
    run(10);
    drain_level[u] = '0;
  endtask

  // Two buffers, so that groups 0 and 2 share buffer 0. W0 of group 2 holds the result slot and
  // W1 waits for it at the head of group 0, with R2 behind it holding the read slot. R2 is a
  // read, so it stays behind W1.
  task automatic test_no_promotion_of_read();
    int start;
    int done_cycle;
    int other_activate;
    int other_close;
    int activate;
    int result_close;
    int read_activate;
    int read_close;
    start_idle(1, ORDER_SETTINGS, start);
    push(1, descriptor(1, 2, 0, 'h800));
    push(1, descriptor(1, 0, 1, 'h801));
    push(1, descriptor(0, 0, 2, 'h802));
    expect_slot_given(1, 1'b1, start, start + 1, 0, 1'b1);
    expect_slot_given(1, 1'b0, start, start + 3, 0, 1'b0);
    run(20);
    expect_true("ACT of a read that waits behind a result row without a slot", find_row(1, ACT, 2, start) < 0);

    send_row_done(1, 1, 4'b1111);
    done_cycle = cycle;
    expect_activate(1, 8, 'h800, start, done_cycle, other_activate);
    expect_slot_given(1, 1'b1, start + 2,
                      other_activate + int'(ORDER_SETTINGS.trcd) + 7 * int'(ORDER_SETTINGS.tccd_l) + 1, 0, 1'b1);
    run(2);
    send_row_done(1, 1, 4'b1111);
    done_cycle = cycle;
    expect_activate(1, 1, 'h801, start, done_cycle, activate);
    expect_bursts(1, 1'b1, 8, 1'b1, other_activate, other_close);
    expect_bursts(1, 1'b1, 1, 1'b1, activate, result_close);
    expect_activate(1, 2, 'h802, start, result_close + 1, read_activate);
    expect_bursts(1, 1'b0, 2, 1'b0, read_activate, read_close);
    run(10);
    drain_level[1] = '0;
  endtask

  // R1 (bank 1) and R2 (bank 2) wait behind R0, and W3 writes R2's bank and row, so W3 stays
  // behind R2 whether R1 or R2 is the head
  task automatic test_no_promotion_same_row();
    int start;
    int close;
    int freed;
    int activate;
    int read_close;
    int same_activate;
    int same_close;
    int result_activate;
    int result_close;
    start_idle(0, ORDER_SETTINGS, start);
    push(0, descriptor(0, 0, 0, 'h300));
    push(0, descriptor(0, 0, 1, 'h301));
    push(0, descriptor(0, 0, 2, 'h302));
    push(0, descriptor(1, 0, 2, 'h302));
    expect_slot_given(0, 1'b0, start, start + 1, 0, 1'b0);
    expect_slot_given(0, 1'b1, start, start + 4, 0, 1'b1);
    run(2);
    send_row_done(0, 1, 4'b1111);
    wait_row(0, PRE, 0, start, close);
    run(20);
    expect_true("ACT while R2 ahead of W3 has its bank and row",
                activates_of_group(0, 0, close + 1, cycle - 1) == 0);

    send_slot_free(0, 0, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, close, freed, 0, 1'b0);
    expect_activate(0, 1, 'h301, close, freed + 1, activate);
    expect_bursts(0, 1'b0, 1, 1'b0, activate, read_close);
    run(20);
    expect_true("ACT while the head has W3's bank and row", activates_of_group(0, 0, read_close + 1, cycle - 1) == 0);

    send_slot_free(0, 0, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, read_close, freed, 0, 1'b0);
    expect_activate(0, 2, 'h302, read_close, freed + 1, same_activate);
    expect_bursts(0, 1'b0, 2, 1'b0, same_activate, same_close);
    expect_activate(0, 2, 'h302, same_close, same_close + int'(ORDER_SETTINGS.trp), result_activate);
    expect_bursts(0, 1'b1, 2, 1'b1, result_activate, result_close);
    run(10);
    drain_level[0] = '0;
  endtask

  // R0 to R2 of group 1 hold both slots of buffer 1 and keep R3 of group 0 behind them in the
  // read reservation queue, and W4 and W5 of group 0 take both slots of buffer 0 while
  // BUFFER_SPLIT is clear. Once it is set, W5's row done alone moves nothing, because W4 is the
  // oldest job behind the head with a slot.
  task automatic test_oldest_with_slot();
    settings_t s;
    int        start;
    int        close;
    int        done_cycle;
    int        first_passing;
    int        first_close;
    int        second_passing;
    int        second_close;
    int        freed;
    int        other_activate;
    int        activate;
    s = ORDER_SETTINGS;
    s.buffer_split = 4'b0000;
    start_idle(0, s, start);
    push(0, descriptor(0, 1, 0, 'h700));
    push(0, descriptor(0, 1, 1, 'h701));
    push(0, descriptor(0, 1, 2, 'h702));
    push(0, descriptor(0, 0, 0, 'h710));
    push(0, descriptor(1, 0, 1, 'h711));
    push(0, descriptor(1, 0, 2, 'h712));
    expect_slot_given(0, 1'b1, start, start + 5, 0, 1'b0);
    expect_slot_given(0, 1'b1, start + 6, start + 6, 0, 1'b1);
    settings[0].buffer_split = 4'b0001;
    run(2);
    send_row_done(0, 1, 4'b1111);
    wait_row(0, PRE, 5, start, close);
    run(10);
    expect_true("ACT in group 0 with W4's row not done", activates_of_group(0, 0, start, cycle - 1) == 0);

    send_row_done(0, 0, 4'b1111);
    done_cycle = cycle;
    expect_activate(0, 1, 'h711, start, done_cycle + 2, first_passing);
    expect_bursts(0, 1'b1, 1, 1'b0, first_passing, first_close);
    expect_activate(0, 2, 'h712, start, first_close + 2, second_passing);
    expect_bursts(0, 1'b1, 2, 1'b1, second_passing, second_close);

    // R2 takes its slot first, then R3 the one W4 left, one tRRD apart
    run(3);
    send_slot_free(0, 2, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, close, freed, 1, 1'b0);
    expect_slot_given(0, 1'b0, freed + 1, freed + 1, 0, 1'b0);
    expect_activate(0, 6, 'h702, close, freed + 1, other_activate);
    expect_activate(0, 0, 'h710, start, other_activate + int'(s.trrd), activate);
    run(10);
    drain_level[0] = '0;
  endtask

  // W3 passes R1 (bank 1) and R2 (bank 2) with R1's row number in bank 3. R1 gets the read slot
  // during W3's row and follows it. W4 then passes R2 alone with another row of R2's bank. W4
  // takes the result slot after W3's eighth WR, and its row done comes only once R2 is the head.
  task automatic test_passed_order();
    int start;
    int close;
    int first_passing;
    int first_close;
    int freed;
    int activate;
    int read_close;
    int done_cycle;
    int second_passing;
    int second_close;
    int later_activate;
    int later_close;
    start_idle(0, ORDER_SETTINGS, start);
    push(0, descriptor(0, 0, 0, 'h500));
    push(0, descriptor(0, 0, 1, 'h501));
    push(0, descriptor(0, 0, 2, 'h502));
    push(0, descriptor(1, 0, 3, 'h501));
    push(0, descriptor(1, 0, 2, 'h504));
    expect_slot_given(0, 1'b0, start, start + 1, 0, 1'b0);
    expect_slot_given(0, 1'b1, start, start + 4, 0, 1'b1);
    run(2);
    send_row_done(0, 1, 4'b1111);
    wait_row(0, PRE, 0, start, close);
    expect_true("W4 waits for room in the group queue", dispatches[0][dispatches[0].size()-1] == start + 3);
    expect_activate(0, 3, 'h501, close, close + 2, first_passing);
    expect_true("W4 dispatched in the cycle after R0's PRE", dispatches[0][dispatches[0].size()-1] == close + 1);

    run(10);
    send_slot_free(0, 0, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, close, freed, 0, 1'b0);
    expect_slot_given(0, 1'b1, close, first_passing + int'(ORDER_SETTINGS.trcd) + 7 * int'(ORDER_SETTINGS.tccd_l) + 1,
                      0, 1'b1);
    expect_bursts(0, 1'b1, 3, 1'b1, first_passing, first_close);
    expect_activate(0, 1, 'h501, close, first_close + 1, activate);
    expect_bursts(0, 1'b0, 1, 1'b0, activate, read_close);

    run(4);
    send_row_done(0, 1, 4'b1111);
    done_cycle = cycle;
    expect_activate(0, 2, 'h504, close, done_cycle + 2, second_passing);
    run(10);
    send_slot_free(0, 0, 4'b1111);
    freed = cycle;
    expect_slot_given(0, 1'b0, read_close, freed, 0, 1'b0);
    expect_bursts(0, 1'b1, 2, 1'b1, second_passing, second_close);
    expect_activate(0, 2, 'h502, second_close, second_close + int'(ORDER_SETTINGS.trp), later_activate);
    expect_bursts(0, 1'b0, 2, 1'b0, later_activate, later_close);
    run(10);
    drain_level[0] = '0;
  endtask

  initial begin
    for (int u = 0; u < UNITS; u++) begin
      rst_n[u] = 1'b0;
      host_request[u] = 1'b0;
      head_valid[u] = 1'b0;
      head_descriptor[u] = '0;
      settings[u] = RESET_SETTINGS;
      slot_free[u] = '0;
      row_done[u] = '0;
      drain_ready[u] = '0;
      drain_level[u] = '0;
      fill_ready[u] = '1;
      fill_level[u] = '1;
      last_ack[u] = 1'b0;
      last_act_any[u] = NEVER;
      last_read_any[u] = NEVER;
      last_write_any[u] = NEVER;
      maybe_open[u] = 1'b1;
      for (int b = 0; b < 16; b++) begin
        last_act[u][b] = NEVER;
        last_pre[u][b] = NEVER;
        last_rd[u][b] = NEVER;
        last_wr[u][b] = NEVER;
        open[u][b] = 1'b0;
      end
      for (int g = 0; g < 4; g++) begin
        last_column[u][g] = NEVER;
        for (int c = 0; c < 64; c++)
          booked[u][g][c] = NEVER;
      end
      for (int c = 0; c < 64; c++)
        request_in[u][c] = 1'b0;
    end
    run(4);

    test_recovery();
    test_spacing();
    test_bus_spacing();
    test_started_first();
    test_rotation();
    test_late_slot_events();
    test_late_result_events();
    test_host();
    test_retire_and_limits();
    test_booking();
    test_fill_ready();
    test_promotion(0, 0, 1'b0);
    test_promotion(1, 2, 1'b1);
    test_promotion_late_event();
    test_promotion_new_owner();
    test_no_promotion_same_row();
    test_no_promotion_of_read();
    test_no_promotion_unsplit(0, 0);
    test_no_promotion_unsplit(1, 2);
    test_passed_order();
    test_oldest_with_slot();

    $display("%0d checks, %0d failures", checked, failures);
    if (failures != 0)
      $fatal(1, "job_engine_tb failed");
    $display("UNIT PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "job_engine_tb timed out");
  end

endmodule

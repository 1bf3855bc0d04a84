// Unit testbench of error_log and reset_control across the two clocks and both resets
module error_log_tb;

  localparam int LOG_DEPTH = 32;
  localparam int CORE_RESET_MIN_CYCLES = 64;
  localparam int WRCK_RESET_MIN_CYCLES = 4;

  logic        clk = 1'b0;
  logic        wrck = 1'b0;
  logic        rst_n = 1'b0;
  logic        wrstn = 1'b0;
  logic [3:0]  partition_reset_n;
  logic        core_reset_n;
  logic        clk_log_reset_n;
  logic        wrck_reset_n;
  logic        wrck_log_reset_n;

  logic        write = 1'b0;
  logic [45:0] write_entry = '0;
  logic        ready;
  logic        overflow = 1'b0;
  logic        read = 1'b0;
  logic        entry_valid;
  logic [45:0] entry;
  logic        wrck_overflow;

  reset_control u_reset (
    .clk              (clk),
    .wrck             (wrck),
    .rst_n            (rst_n),
    .wrstn            (wrstn),
    .partition_reset_n(partition_reset_n),
    .core_reset_n     (core_reset_n),
    .clk_log_reset_n  (clk_log_reset_n),
    .wrck_reset_n     (wrck_reset_n),
    .wrck_log_reset_n (wrck_log_reset_n)
  );

  error_log u_log (
    .clk          (clk),
    .clk_rst_n    (clk_log_reset_n),
    .write        (write),
    .write_entry  (write_entry),
    .ready        (ready),
    .overflow     (overflow),
    .wrck         (wrck),
    .wrck_rst_n   (wrck_log_reset_n),
    .read         (read),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .wrck_overflow(wrck_overflow)
  );

  // Clocks: clk at 1.25 ns, wrck near 20 ns with a drifting phase
  always #0.625 clk = ~clk;

  realtime next_wrck_edge;

  initial begin
    realtime half;
    #0.3;
    forever begin
      half = 10.0 + real'(int'($urandom_range(200)) - 100) / 1000.0;
      next_wrck_edge = $realtime + half;
      #(half);
      wrck = ~wrck;
    end
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // Scoreboard
  // Entries carry a running tag. Every read must return the oldest written entry not yet read,
  // and only a reset that holds both sides at once may drop the entries written before it.

  logic [45:0] pending[$];
  int          next_tag = 1;
  int          written = 0;
  int          read_count = 0;
  int          flushes = 0;
  int          dropped = 0;
  bit          flushed_in_episode = 1'b0;
  bit          writer_on = 1'b0;
  bit          reader_on = 1'b0;
  int          write_percent = 50;
  int          read_percent = 50;
  int          peak_pending = 0;

  always @(negedge clk or negedge wrck) begin
    if (!clk_log_reset_n && !wrck_log_reset_n) begin
      dropped += pending.size();
      pending.delete();
      if (!flushed_in_episode)
        flushes++;
      flushed_in_episode = 1'b1;
    end
  end

  // Writer on clk, like the collector: writes only while ready
  always @(negedge clk) begin
    if (!clk_log_reset_n && ready)
      fail("log ready while its write side is in reset");
    write = 1'b0;
    if (writer_on && ready && $urandom_range(99) < write_percent) begin
      write = 1'b1;
      write_entry = {14'h2AB5, 32'(next_tag)};
      next_tag++;
      written++;
      pending.push_back(write_entry);
      if (pending.size() > LOG_DEPTH)
        fail($sformatf("%0d entries held, more than the log", pending.size()));
      if (pending.size() > peak_pending)
        peak_pending = pending.size();
    end
  end

  // Reader on wrck, like the wrapper: a capture removes a valid entry
  always @(negedge wrck) begin
    read = 1'b0;
    if (wrck_log_reset_n && reader_on && $urandom_range(99) < read_percent) begin
      if ($isunknown(entry_valid))
        fail("entry valid unknown");
      else if (entry_valid) begin
        read = 1'b1;
        read_count++;
        if (pending.size() == 0)
          fail($sformatf("entry %h read from an empty log", entry));
        else begin
          if (entry !== pending[0])
            fail($sformatf("entry %h read, expected %h", entry, pending[0]));
          void'(pending.pop_front());
        end
      end
    end
  end

  // Pointer crossings
  // Each Gray register moves by one bit per edge out of reset, and the write pointer's Gray
  // register covers only entries written at earlier edges.
  logic [5:0] writes_before_edge = '0;
  logic [5:0] last_write_gray;
  logic [5:0] last_read_gray;
  int         gray_steps_checked = 0;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int i = 0; i < 6; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  always @(posedge clk) begin
    logic       wrote;
    logic       in_reset;
    wrote = write;
    in_reset = !clk_log_reset_n;
    last_write_gray = u_log.write_gray;
    #0.001;
    if (in_reset) begin
      writes_before_edge = '0;
    end else begin
      if ($countones(u_log.write_gray ^ last_write_gray) > 1)
        fail($sformatf("write Gray pointer moved from %b to %b", last_write_gray, u_log.write_gray));
      if (gray_to_binary(u_log.write_gray) != writes_before_edge)
        fail($sformatf("write Gray pointer at %0d with %0d entries written before this edge",
                       gray_to_binary(u_log.write_gray), writes_before_edge));
      gray_steps_checked++;
      if (wrote)
        writes_before_edge++;
    end
  end

  always @(posedge wrck) begin
    logic in_reset;
    in_reset = !wrck_log_reset_n;
    last_read_gray = u_log.read_gray;
    #0.001;
    if (!in_reset && $countones(u_log.read_gray ^ last_read_gray) > 1)
      fail($sformatf("read Gray pointer moved from %b to %b", last_read_gray, u_log.read_gray));
  end

  // Reset timing
  // The core reset reaches the top's logic on the fourth clk edge after rst_n changes, the
  // partitions' distribution registers on the third, and the IEEE 1500 logic on the second
  // wrck edge after wrstn changes.
  int clk_edges_since_rst = 100;
  int wrck_edges_since_wrstn = 100;
  int reset_edges_checked = 0;
  logic last_rst_n = 1'b0;
  logic last_wrstn = 1'b0;
  logic last_core_reset_n;
  logic last_partition_reset_n;
  logic last_wrck_reset_n;
  // Power-up settles from any start state, so only changes that follow a pin change are timed
  bit   rst_n_driven = 1'b0;
  bit   wrstn_driven = 1'b0;

  always @(posedge clk) begin
    clk_edges_since_rst++;
    #0.001;
    if (core_reset_n !== last_core_reset_n && rst_n_driven) begin
      reset_edges_checked++;
      if (clk_edges_since_rst != 4 || core_reset_n !== last_rst_n)
        fail($sformatf("core reset changed %0d edges after rst_n", clk_edges_since_rst));
    end
    if (partition_reset_n[0] !== last_partition_reset_n && rst_n_driven) begin
      if (clk_edges_since_rst != 3 || partition_reset_n !== {4{last_rst_n}})
        fail($sformatf("partition reset changed %0d edges after rst_n", clk_edges_since_rst));
    end
    last_core_reset_n = core_reset_n;
    last_partition_reset_n = partition_reset_n[0];
  end

  always @(posedge wrck) begin
    wrck_edges_since_wrstn++;
    #0.001;
    if (wrck_reset_n !== last_wrck_reset_n && wrstn_driven) begin
      reset_edges_checked++;
      if (wrck_edges_since_wrstn != 2 || wrck_reset_n !== last_wrstn)
        fail($sformatf("wrck reset changed %0d edges after wrstn", wrck_edges_since_wrstn));
    end
    last_wrck_reset_n = wrck_reset_n;
  end

  // Pin changes never meet an edge of either clock, so the edge counts are exact
  task automatic away_from_edges();
    realtime phase;
    phase = $realtime - 1.25 * $floor($realtime / 1.25);
    if (phase > 0.620 && phase < 0.630)
      #0.011;
    if ($realtime > next_wrck_edge - 0.005 && $realtime < next_wrck_edge + 0.005)
      #0.011;
  endtask

  task automatic drive_rst_n(input logic value);
    rst_n = value;
    last_rst_n = value;
    clk_edges_since_rst = 0;
    rst_n_driven = 1'b1;
  endtask

  task automatic drive_wrstn(input logic value);
    wrstn = value;
    last_wrstn = value;
    wrck_edges_since_wrstn = 0;
    wrstn_driven = 1'b1;
  endtask

  // Resets at their minimum length: rst_n low for 64 clk periods, wrstn across 4 wrck edges
  task automatic pulse_rst_n(input int cycles);
    away_from_edges();
    drive_rst_n(1'b0);
    #(1.25 * cycles);
    away_from_edges();
    drive_rst_n(1'b1);
  endtask

  task automatic pulse_wrstn(input int cycles);
    away_from_edges();
    drive_wrstn(1'b0);
    repeat (cycles) @(posedge wrck);
    #(real'($urandom_range(9000, 500)) / 1000.0);
    away_from_edges();
    drive_wrstn(1'b1);
  endtask

  // Waits until both sides are out of reset and the crossings have settled
  task automatic settle();
    wait (clk_log_reset_n && wrck_log_reset_n);
    repeat (4) @(posedge wrck);
  endtask

  task automatic start_episode();
    flushed_in_episode = 1'b0;
  endtask

  task automatic end_episode(input string name);
    settle();
    if (!flushed_in_episode)
      fail($sformatf("%s: the two sides of the log were never in reset together", name));
    // Traffic after the reset, then a full drain
    repeat (200) @(posedge wrck);
    drain(name);
  endtask

  task automatic drain(input string name);
    writer_on = 1'b0;
    read_percent = 100;
    repeat (LOG_DEPTH + 10) @(posedge wrck);
    if (pending.size() != 0)
      fail($sformatf("%s: %0d written entries never came out", name, pending.size()));
    if (entry_valid)
      fail($sformatf("%s: entry valid with the log drained", name));
    writer_on = 1'b1;
    read_percent = 50;
  endtask

  // Random delay from a few clk cycles to a few wrck cycles
  task automatic random_wait();
    #(real'($urandom_range(120000, 100)) / 1000.0);
  endtask

  // Watchdog
  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

  string order_name[8] = '{"rst_n alone", "wrstn alone", "both together", "rst_n then wrstn inside it",
                           "wrstn then rst_n inside it", "rst_n then wrstn after it",
                           "wrstn then rst_n after it", "random overlap"};

  task automatic run_order(input int order);
    start_episode();
    case (order)
      0: pulse_rst_n(CORE_RESET_MIN_CYCLES);
      1: pulse_wrstn(WRCK_RESET_MIN_CYCLES);
      2: fork
           pulse_rst_n(CORE_RESET_MIN_CYCLES);
           pulse_wrstn(WRCK_RESET_MIN_CYCLES);
         join
      3: fork
           pulse_rst_n(CORE_RESET_MIN_CYCLES);
           begin
             #(real'($urandom_range(70000, 1000)) / 1000.0);
             pulse_wrstn(WRCK_RESET_MIN_CYCLES);
           end
         join
      4: fork
           pulse_wrstn(WRCK_RESET_MIN_CYCLES);
           begin
             #(real'($urandom_range(70000, 1000)) / 1000.0);
             pulse_rst_n(CORE_RESET_MIN_CYCLES);
           end
         join
      5: begin
           pulse_rst_n(CORE_RESET_MIN_CYCLES);
           #(real'($urandom_range(60000, 100)) / 1000.0);
           pulse_wrstn(WRCK_RESET_MIN_CYCLES);
         end
      6: begin
           pulse_wrstn(WRCK_RESET_MIN_CYCLES);
           #(real'($urandom_range(60000, 100)) / 1000.0);
           pulse_rst_n(CORE_RESET_MIN_CYCLES);
         end
      default: fork
           begin
             #(real'($urandom_range(150000, 0)) / 1000.0);
             pulse_rst_n(CORE_RESET_MIN_CYCLES + int'($urandom_range(64)));
           end
           begin
             #(real'($urandom_range(150000, 0)) / 1000.0);
             pulse_wrstn(WRCK_RESET_MIN_CYCLES + int'($urandom_range(3)));
           end
         join
    endcase
    end_episode(order_name[order]);
  endtask

  initial begin
    int seed;
    int repeats;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("repeats=%d", repeats))
      repeats = 12;

    // Power-up with both resets low
    repeat (80) @(posedge clk);
    #0.3;
    away_from_edges();
    drive_rst_n(1'b1);
    #3.1;
    away_from_edges();
    drive_wrstn(1'b1);
    settle();
    if (entry_valid !== 1'b0 || ready !== 1'b1)
      fail("log not empty and ready after power-up");

    // A full log: the writer stops at 32 entries until the reader takes one
    writer_on = 1'b1;
    write_percent = 100;
    reader_on = 1'b0;
    repeat (200) @(posedge clk);
    if (pending.size() != LOG_DEPTH || ready)
      fail($sformatf("full log holds %0d entries, ready %b", pending.size(), ready));
    reader_on = 1'b1;
    read_percent = 100;
    repeat (3) @(posedge wrck);
    read_percent = 50;
    write_percent = 50;
    drain("full log");

    // Overflow flag crossing
    overflow = 1'b1;
    repeat (3) @(posedge wrck);
    #0.1;
    if (wrck_overflow !== 1'b1)
      fail("overflow flag did not cross in two wrck edges");
    overflow = 1'b0;
    repeat (3) @(posedge wrck);
    #0.1;
    if (wrck_overflow !== 1'b0)
      fail("overflow flag did not clear");

    // Every order of the resets, from random points of the pointer transfers
    for (int pass = 0; pass < repeats; pass++) begin
      for (int order = 0; order < 8; order++) begin
        write_percent = int'($urandom_range(100, 20));
        read_percent = int'($urandom_range(100, 5));
        random_wait();
        run_order(order);
      end
    end

    // A reset that finds the log full
    reader_on = 1'b0;
    write_percent = 100;
    repeat (200) @(posedge clk);
    reader_on = 1'b1;
    read_percent = 100;
    run_order(0);
    reader_on = 1'b0;
    repeat (200) @(posedge clk);
    reader_on = 1'b1;
    run_order(1);

    $display("entries written %0d, read %0d, dropped by resets %0d, resets seen on both sides %0d, reset edges checked %0d, peak %0d",
             written, read_count, dropped, flushes, reset_edges_checked, peak_pending);
    if (reset_edges_checked < 20 || flushes < 8 * repeats || gray_steps_checked < 10000)
      fail("too few resets were checked");
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule

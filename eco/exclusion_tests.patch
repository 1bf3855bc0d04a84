diff --git a/tb/config_tracker.sv b/tb/config_tracker.sv
index a3bc025..819cf29 100644
--- a/tb/config_tracker.sv
+++ b/tb/config_tracker.sv
@@ -6,6 +6,7 @@ module config_tracker
   import kamnik_bench_pkg::*;
 (
   input  logic        clk,
+  input  logic        restart,
   input  logic        core_reset,
   input  logic        desc_valid,
   input  logic        desc_ready,
@@ -16,16 +17,23 @@ module config_tracker
   output logic [1:0]  error_clear
 );
 
-  logic        pending_valid = 1'b0;
-  logic [7:0]  pending_address = 8'h00;
-  logic [31:0] pending_data = 32'h0;
+  logic        pending_valid;
+  logic [7:0]  pending_address;
+  logic [31:0] pending_data;
 
-  initial begin
+  // A new case starts with a new device
+  function automatic void start_case();
     timing = TIMING_RESET;
     device_timing = TIMING_RESET;
     group_enable = 4'hf;
     error_clear = 2'b00;
-  end
+    pending_valid = 1'b0;
+    pending_address = 8'h00;
+    pending_data = 32'h0;
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
 
   function automatic timing_t written(input timing_t t, input logic [7:0] address,
                                       input logic [31:0] data);
diff --git a/tb/dram_model.sv b/tb/dram_model.sv
index 59c1b43..017cbad 100644
--- a/tb/dram_model.sv
+++ b/tb/dram_model.sv
@@ -7,6 +7,7 @@ module dram_model
   import kamnik_bench_pkg::*;
 (
   input  logic         clk,
+  input  logic         restart,
   input  logic [1:0]   pc,
   input  int           cycle,
   input  logic         checks_on,
@@ -104,7 +105,12 @@ module dram_model
   int           injection_cycle [$];
   logic [52:0]  injection_value [$];
 
-  initial begin
+  // Each case starts with a new device: no beat written, no injection, every bank closed
+  function automatic void start_case();
+    store.delete();
+    refresh_cycle.delete();
+    injection_cycle.delete();
+    injection_value.delete();
     for (int b = 0; b < 16; b++) begin
       bank_open[b] = 1'b0;
       open_row[b] = 14'd0;
@@ -167,7 +173,10 @@ module dram_model
       if (stimulus[i][79:72] == 8'd10)
         refresh_cycle.push_back(int'(stimulus[i][111:80]));
     end
-  end
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
 
   function automatic bit [22:0] beat_key(input logic [3:0] bank, input logic [13:0] row,
                                          input logic [4:0] beat);
diff --git a/tb/error_log_checker.sv b/tb/error_log_checker.sv
index 6fa7230..96a3ee5 100644
--- a/tb/error_log_checker.sv
+++ b/tb/error_log_checker.sv
@@ -7,6 +7,7 @@ module error_log_checker
   import kamnik_bench_pkg::*;
 (
   input  logic         clk,
+  input  logic         restart,
   input  int           cycle,
   input  real          period_ns,
   input  logic         checks_on,
@@ -22,6 +23,8 @@ module error_log_checker
   input  read_event_t  read_event [4],
   input  logic         retired_read,
   input  int           retired_read_index,
+  input  logic         started_read,
+  input  int           started_read_index,
   input  int           captures,
   input  realtime      capture_time,
   input  int           reads_done,
@@ -89,20 +92,45 @@ module error_log_checker
   int          retired_next;
   enable_history enables;
 
+  // Descriptors known dispatched: every one up to the last read job whose first operand beat
+  // has moved, with the cycle (dispatched_by) and time each bound was reached. Those up to
+  // retired_gone_through can have no retired-job report left in the log or its register.
+  int          dispatched_through;
+  int          dispatched_by [$];
+  // Cycles in which some group was retired at dispatch, counted up to each acceptance. A
+  // cycle dispatches one descriptor at most, so no more can have been retired since.
+  int          retiring_cycles;
+  int          retiring_before [$];
+  int          dispatched_index [$];
+  realtime     dispatched_time [$];
+  int          retired_gone_through;
+  realtime     overflow_uncertain_time;
+
   logic wrck_reset_sync1;
   logic wrck_reset_sync2;
   logic previous_wrck_reset_clk;
 
-  initial begin
-    enables = new();
+  function automatic void start_case();
+    enables.restart(0);
+    log_entries.delete();
+    overflow_change_time.delete();
+    overflow_change_value.delete();
+    pending_pop_time.delete();
+    descriptors.delete();
+    read_descriptor.delete();
+    proven_retired.delete();
+    proven_time.delete();
     for (int p = 0; p < 4; p++) begin
       for (int g = 0; g < 4; g++)
         counter[p][g] = 0;
       held[p] = '0;
       held_optional[p] = 1'b0;
+      report_cycle[p].delete();
+      report_data[p].delete();
     end
     overflow = 1'b0;
     overflow_uncertain = 1'b0;
+    overflow_uncertain_time = 0;
     occupancy = 0;
     retire_possible = 1'b0;
     fuzzy_until = NEVER;
@@ -110,12 +138,26 @@ module error_log_checker
     predicted_pop = 1'b0;
     seen_reads = 0;
     retired_next = 0;
+    dispatched_through = -1;
+    dispatched_by.delete();
+    retiring_cycles = 0;
+    retiring_before.delete();
+    dispatched_index.delete();
+    dispatched_time.delete();
+    retired_gone_through = -1;
     wrck_reset_sync1 = 1'b1;
     wrck_reset_sync2 = 1'b1;
     previous_wrck_reset_clk = 1'b1;
     entries_read = 0;
+  endfunction
+
+  initial begin
+    enables = new();
+    start_case();
   end
 
+  always @(posedge restart) start_case();
+
   function automatic string entry_text(input logic [45:0] e);
     return $sformatf("kind %0d pc %0d bg %0d bank %0d row 0x%04h beat %0d symbol %0d count %0d",
                      e[45:44], e[43:42], e[41:40], e[39:38], e[37:24], e[23:19], e[18:13],
@@ -177,9 +219,51 @@ module error_log_checker
     proven_retired.delete();
     proven_time.delete();
     retired_next = 0;
+    dispatched_through = -1;
+    dispatched_by.delete();
+    retiring_cycles = 0;
+    retiring_before.delete();
+    dispatched_index.delete();
+    dispatched_time.delete();
+    retired_gone_through = -1;
     retire_possible = 1'b0;
   endfunction
 
+  // A descriptor that its group's enable may retire, and that the bench has not seen
+  // dispatched yet. A read job is dispatched once its first operand beat moves, and every
+  // descriptor before it too.
+  function automatic logic may_retire(input int i, input int now);
+    return enables.seen(int'(descriptors[i].bank[3:2]), 1'b0, descriptors[i].accepted + 2,
+                        dispatched_by[i] >= 0 ? dispatched_by[i] : now);
+  endfunction
+
+  function automatic logic retire_pending(input int now);
+    for (int i = dispatched_through + 1; i < descriptors.size(); i++)
+      if (may_retire(i, now))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // At most this many retired-job entries stand in the log: one for each descriptor that may
+  // have been retired, after the last one read and after those gone by an empty read
+  function automatic int retired_possible(input int now);
+    int count;
+    int first;
+    count = 0;
+    first = (retired_next > retired_gone_through + 1) ? retired_next : retired_gone_through + 1;
+    for (int i = first; i < descriptors.size(); i++)
+      if (may_retire(i, now))
+        count++;
+    if (first < descriptors.size() && retiring_cycles - retiring_before[first] < count)
+      count = retiring_cycles - retiring_before[first];
+    return count;
+  endfunction
+
+  function automatic void flag_uncertain(input realtime now_time);
+    overflow_uncertain = 1'b1;
+    overflow_uncertain_time = now_time;
+  endfunction
+
   // One clk cycle of the collector
   function automatic void collect(input int now, input realtime now_time,
                                   input logic writes_blocked);
@@ -187,6 +271,8 @@ module error_log_checker
     int early_pops;
     logic full;
     logic full_late;
+    logic waiting;
+    logic crowded;
     logic uncertain;
     report_t arriving [4];
     logic offered [4];
@@ -220,6 +306,23 @@ module error_log_checker
     full_late = occupancy >= 32;
     if (full != full_late)
       fuzzy_until = now + 4;
+
+    // A retired-job report that finds its register full is lost and sets the overflow flag.
+    // The register stays full while the log is full or an uncorrectable report waits. The
+    // bench does not place retired-job reports, so it takes the flag as uncertain then, as
+    // long as a retirement may still come.
+    waiting = full_late;
+    for (int p = 0; p < 4; p++)
+      waiting |= held[p].valid && held[p].uncorrectable;
+    if (waiting && !writes_blocked && retire_pending(now))
+      flag_uncertain(now_time);
+
+    // While the retired-job entries that the log may hold could fill it, a write may come
+    // later than the bench places it, with a higher count, and a report that the bench
+    // holds may find its register still full
+    crowded = !full_late && occupancy + retired_possible(now) >= 32;
+    if (crowded)
+      fuzzy_until = now;
     uncertain = now <= fuzzy_until;
 
     // Log write: uncorrectable pc0 to pc3, then corrected pc0 to pc3
@@ -242,7 +345,7 @@ module error_log_checker
       entry.count_low = counter[writer][held[writer].bank[3:2]];
       entry.count_high = entry.count_low;
       // A retired-job entry may have taken the write cycle of a corrected one
-      if (retire_possible && !held[writer].uncorrectable)
+      if ((retire_possible && !held[writer].uncorrectable) || crowded)
         entry.count_high = 8191;
       log_entries.push_back(entry);
       occupancy++;
@@ -258,12 +361,14 @@ module error_log_checker
                  arriving[p].bank, arriving[p].row, arriving[p].beat);
         any_lost = 1'b1;
         if (uncertain)
-          overflow_uncertain = 1'b1;
+          flag_uncertain(now_time);
         if (!writes_blocked)
           set_overflow(now_time, 1'b1);
       end else if (offered[p]) begin
         held[p] = arriving[p];
         held_optional[p] = uncertain;
+        if (crowded)
+          flag_uncertain(now_time);
       end else if (writer == p) begin
         held[p] = '0;
         held_optional[p] = 1'b0;
@@ -324,10 +429,22 @@ module error_log_checker
     if (shown != 2 && value[46] != shown[0])
       fail($sformatf("error log at %0t: overflow flag %b, expected %b", capture, value[46],
                      shown[0]));
+    // The flag is set until a clear or reset, which the bench sees and which end the
+    // uncertainty. A read that shows it set, or one that captures more than 80 ns after
+    // the last uncertain decision, therefore tells the flag from here on.
+    if (overflow_uncertain && (value[46] || overflow_uncertain_time < capture - SHOWN_NS)) begin
+      if (overflow != value[46])
+        set_overflow($realtime, value[46]);
+      overflow_uncertain = 1'b0;
+    end
 
     if (!value[47]) begin
       if (e != '0)
         fail($sformatf("error log at %0t: no valid entry, but the entry field is %h", capture, e));
+      // Retired-job reports of descriptors dispatched well before an empty read are gone
+      foreach (dispatched_time[i])
+        if (dispatched_time[i] < capture - 2.0 * SHOWN_NS && dispatched_index[i] > retired_gone_through)
+          retired_gone_through = dispatched_index[i];
       foreach (log_entries[i])
         if (!log_entries[i].optional && log_entries[i].written < capture - SHOWN_NS)
           fail($sformatf("error log at %0t: empty, expected %s written at %0t", capture,
@@ -383,8 +500,10 @@ module error_log_checker
 
     if (checks_on) begin
       enables.record(now, group_enable);
-      if (group_enable != 4'hf)
+      if (group_enable != 4'hf) begin
         retire_possible = 1'b1;
+        retiring_cycles++;
+      end
 
       if (core_reset) begin
         reset_collector(now_time);
@@ -403,9 +522,19 @@ module error_log_checker
         if (desc_valid && desc_ready && !desc_data[63]) begin
           descriptors.push_back('{direction: desc_data[62], bank: desc_data[19:16],
                                   row: desc_data[13:0], accepted: now});
+          dispatched_by.push_back(-1);
+          retiring_before.push_back(retiring_cycles);
           if (!desc_data[62])
             read_descriptor.push_back(descriptors.size() - 1);
         end
+        if (started_read && started_read_index < read_descriptor.size() &&
+            read_descriptor[started_read_index] > dispatched_through) begin
+          for (int i = dispatched_through + 1; i <= read_descriptor[started_read_index]; i++)
+            dispatched_by[i] = now;
+          dispatched_through = read_descriptor[started_read_index];
+          dispatched_index.push_back(dispatched_through);
+          dispatched_time.push_back(now_time);
+        end
         if (retired_read && retired_read_index < read_descriptor.size()) begin
           proven_retired.push_back(read_descriptor[retired_read_index]);
           proven_time.push_back(now_time);
diff --git b/tb/exclusion_monitor.sv b/tb/exclusion_monitor.sv
new file mode 100644
index 0000000..4cb38be
--- /dev/null
+++ b/tb/exclusion_monitor.sv
@@ -0,0 +1,125 @@
+// The four exclusion bits of the revision as the bench works them out from the beats that the
+// DRAM models return and the packets it sends, against exclusion.hex in every cycle
+`timescale 1ns/1ps
+
+module exclusion_monitor
+  import kamnik_bench_pkg::*;
+(
+  input  logic        clk,
+  input  logic        restart,
+  input  int          cycle,
+  input  int          end_cycle,
+  input  logic        core_reset,
+  input  read_event_t read_event [4],
+  input  logic        desc_valid,
+  input  logic        desc_ready,
+  input  logic [63:0] desc_data,
+  output logic [3:0]  excluded,
+  output int          cycles_compared
+);
+
+  localparam int CAPACITY = 4096;
+  localparam int COMPARED_FROM = 5;
+  localparam logic [7:0] EXCLUSION_CLEAR = 8'h08;
+
+  // exclusion.hex: {cycle, 28'h0, bits}, from the cycle of each change
+  logic [63:0] records [0:CAPACITY - 1];
+  int          record_count;
+  int          next_record;
+  logic [3:0]  expected;
+  logic        expected_known;
+
+  // Uncorrectable reports on their way to the err_ pins, and a clear that acts at the end
+  // of this cycle
+  int          report_cycle [$];
+  logic [3:0]  report_groups [$];
+  logic        clear_valid;
+  logic [3:0]  clear_groups;
+
+  function automatic void start_case();
+    excluded = 4'h0;
+    cycles_compared = 0;
+    report_cycle.delete();
+    report_groups.delete();
+    clear_valid = 1'b0;
+    clear_groups = 4'h0;
+    next_record = 0;
+    expected = 4'h0;
+    expected_known = 1'b0;
+    record_count = -1;
+    for (int i = 0; i < CAPACITY; i++)
+      records[i] = '1;
+    $readmemh(case_file("exclusion.hex"), records);
+    for (int i = 0; i < CAPACITY; i++) begin
+      if (records[i] === '1) begin
+        record_count = i;
+        break;
+      end
+      if ($isunknown(records[i]) || records[i][31:4] != '0)
+        fail($sformatf("exclusion.hex: record %0d does not parse", i));
+      if (i > 0 && records[i][63:32] <= records[i - 1][63:32])
+        fail($sformatf("exclusion.hex: record %0d is out of cycle order", i));
+    end
+    if (record_count < 0)
+      fail("exclusion.hex: missing, or no end record");
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
+
+  always @(posedge clk) begin
+    int now;
+    logic [3:0] set;
+    logic [3:0] arriving;
+    logic [63:0] r;
+
+    now = cycle;
+
+    // The bits of this cycle against the model's
+    if (now >= COMPARED_FROM && now <= end_cycle) begin
+      while (next_record < record_count && int'(records[next_record][63:32]) <= now) begin
+        r = records[next_record];
+        if (int'(r[63:32]) < now)
+          fail($sformatf("exclusion.hex: record %0d for cycle %0d was not applied", next_record, r[63:32]));
+        expected = r[3:0];
+        expected_known = 1'b1;
+        next_record++;
+      end
+      if (!expected_known)
+        fail($sformatf("exclusion.hex gives no bits for cycle %0d", now));
+      if (excluded !== expected)
+        fail($sformatf("cycle %0d exclusion bits: model %b, bench %b", now, expected, excluded));
+      cycles_compared++;
+    end
+
+    // A report in cycle e sets its group's bit from e + 1 and wins over a clear that acts
+    // in e. Core reset clears every bit, also against a report in its first cycle, and
+    // loses the reports still on their way.
+    set = 4'h0;
+    while (report_cycle.size() > 0 && report_cycle[0] <= now) begin
+      if (report_cycle[0] == now)
+        set |= report_groups[0];
+      void'(report_cycle.pop_front());
+      void'(report_groups.pop_front());
+    end
+    if (core_reset) begin
+      excluded <= 4'h0;
+      report_cycle.delete();
+      report_groups.delete();
+      clear_valid <= 1'b0;
+    end else begin
+      excluded <= set | (excluded & ~(clear_valid ? clear_groups : 4'h0));
+      arriving = 4'h0;
+      for (int p = 0; p < 4; p++)
+        if (read_event[p].valid && read_event[p].status == BEAT_UNCORRECTABLE)
+          arriving[read_event[p].bank[3:2]] = 1'b1;
+      if (arriving != 4'h0) begin
+        report_cycle.push_back(now + 5);
+        report_groups.push_back(arriving);
+      end
+      clear_valid <= desc_valid && desc_ready && desc_data[63] && desc_data[39:32] == EXCLUSION_CLEAR;
+      clear_groups <= desc_data[3:0];
+    end
+  end
+
+endmodule
diff --git b/tb/group_exclusion_tb.sv b/tb/group_exclusion_tb.sv
new file mode 100644
index 0000000..e14505c
--- /dev/null
+++ b/tb/group_exclusion_tb.sv
@@ -0,0 +1,199 @@
+// Unit testbench of group_exclusion against a cycle model of the exclusion bits
+module group_exclusion_tb;
+
+  localparam logic [7:0] EXCLUSION_CLEAR = 8'h08;
+  // ERROR_CLEAR, the other registers' neighbours and 0x08 with one address bit more
+  localparam logic [7:0] OTHER_ADDRESSES [8] = '{8'h00, 8'h07, 8'h09, 8'h0A, 8'h18, 8'h48, 8'h88, 8'hF8};
+
+  logic            clk = 1'b0;
+  logic            rst_n = 1'b0;
+  logic [3:0]      err_valid = '0;
+  logic [3:0]      err_uncorrectable = '0;
+  logic [3:0][1:0] err_group = '0;
+  logic            write_valid = 1'b0;
+  logic [7:0]      write_address = '0;
+  logic [3:0]      write_data = '0;
+  logic [3:0]      excluded;
+
+  group_exclusion u_exclusion (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .err_valid        (err_valid),
+    .err_uncorrectable(err_uncorrectable),
+    .err_group        (err_group),
+    .write_valid      (write_valid),
+    .write_address    (write_address),
+    .write_data       (write_data),
+    .excluded         (excluded)
+  );
+
+  always #0.625 clk = ~clk;
+
+  int cycle = 0;
+  int failures = 0;
+  int compared = 0;
+  int sets_against_clears = 0;
+  int reset_against_sets = 0;
+  int groups_in_one_cycle = 0;
+
+  always @(posedge clk)
+    cycle <= cycle + 1;
+
+  task automatic fail(input string message);
+    failures++;
+    $error("cycle %0d: %s", cycle, message);
+  endtask
+
+  // Model: core reset clears, otherwise an uncorrectable report of a group sets its bit,
+  // otherwise a clear of the bit clears it
+  logic [3:0] model = '0;
+
+  function automatic logic [3:0] reported();
+    logic [3:0] groups;
+    groups = '0;
+    for (int pc = 0; pc < 4; pc++)
+      if (err_valid[pc] && err_uncorrectable[pc])
+        groups[err_group[pc]] = 1'b1;
+    return groups;
+  endfunction
+
+  function automatic logic [3:0] cleared();
+    return (write_valid && write_address == EXCLUSION_CLEAR) ? write_data : 4'h0;
+  endfunction
+
+  always @(posedge clk) begin
+    logic [3:0] set;
+    logic [3:0] clear;
+    set = reported();
+    clear = cleared();
+    if ((set & clear & model) != 0)
+      sets_against_clears++;
+    if (!rst_n && set != 0)
+      reset_against_sets++;
+    if ($countones(set) > 1)
+      groups_in_one_cycle++;
+    model <= !rst_n ? 4'h0 : set | (model & ~clear);
+  end
+
+  // Inputs change at the falling edge, and the bits are compared there too
+  always @(negedge clk) begin
+    if (excluded !== model)
+      fail($sformatf("excluded %b, expected %b", excluded, model));
+    compared++;
+  end
+
+  task automatic idle();
+    err_valid = '0;
+    err_uncorrectable = '0;
+    err_group = '0;
+    write_valid = 1'b0;
+    write_address = '0;
+    write_data = '0;
+  endtask
+
+  task automatic report(input int pc, input logic [1:0] group, input logic uncorrectable = 1'b1);
+    err_valid[pc] = 1'b1;
+    err_uncorrectable[pc] = uncorrectable;
+    err_group[pc] = group;
+  endtask
+
+  task automatic write(input logic [7:0] address, input logic [3:0] data);
+    write_valid = 1'b1;
+    write_address = address;
+    write_data = data;
+  endtask
+
+  task automatic step(input logic [3:0] expected, input string what);
+    @(negedge clk);
+    if (excluded !== expected)
+      fail($sformatf("%s: excluded %b, expected %b", what, excluded, expected));
+    idle();
+  endtask
+
+  initial begin
+    idle();
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    if (excluded !== 4'h0)
+      fail("bits not clear after reset");
+
+    // Reports of different groups in one cycle set each group's bit; a corrected report,
+    // and an uncorrectable flag without valid, set nothing
+    report(0, 2'd0);
+    report(1, 2'd2);
+    report(2, 2'd1, 1'b0);
+    err_uncorrectable[3] = 1'b1;
+    err_group[3] = 2'd3;
+    step(4'b0101, "groups 0 and 2 in one cycle");
+    report(0, 2'd3);
+    report(1, 2'd2);
+    report(2, 2'd1);
+    report(3, 2'd0);
+    step(4'b1111, "four groups in one cycle");
+    write(EXCLUSION_CLEAR, 4'hF);
+    step(4'b0000, "clear of every bit");
+
+    // A set and a clear of each bit in one cycle: the set wins, the other bits clear
+    for (int group = 0; group < 4; group++) begin
+      for (int pc = 0; pc < 4; pc++)
+        report(pc, 2'(pc));
+      step(4'hF, "every bit set");
+      report(3 - group, 2'(group));
+      write(EXCLUSION_CLEAR, 4'hF);
+      step(4'(1 << group), $sformatf("set and clear of bit %0d in one cycle", group));
+      write(EXCLUSION_CLEAR, 4'(1 << group));
+      step(4'h0, $sformatf("clear of bit %0d the cycle after", group));
+    end
+
+    // Only 0x08 clears, and only the bits its data names
+    for (int pc = 0; pc < 4; pc++)
+      report(pc, 2'(pc));
+    step(4'hF, "every bit set");
+    foreach (OTHER_ADDRESSES[i]) begin
+      write(OTHER_ADDRESSES[i], 4'hF);
+      step(4'hF, $sformatf("write to 0x%02h", OTHER_ADDRESSES[i]));
+    end
+    write(EXCLUSION_CLEAR, 4'h0);
+    step(4'hF, "EXCLUSION_CLEAR with no bit named");
+    write(EXCLUSION_CLEAR, 4'b1010);
+    step(4'b0101, "EXCLUSION_CLEAR of groups 1 and 3");
+
+    // Core reset wins over a set, in its first cycle and in every later one
+    rst_n = 1'b0;
+    report(0, 2'd2);
+    report(1, 2'd1);
+    step(4'h0, "report in the first cycle of core reset");
+    report(2, 2'd3);
+    step(4'h0, "report in core reset");
+    rst_n = 1'b1;
+    step(4'h0, "after core reset");
+
+    // Random inputs against the model
+    for (int i = 0; i < 20000; i++) begin
+      @(negedge clk);
+      err_valid = 4'($urandom_range(15)) & 4'($urandom_range(15));
+      err_uncorrectable = 4'($urandom_range(15));
+      err_group = 8'($urandom());
+      write_valid = ($urandom_range(3) == 0);
+      write_address = ($urandom_range(1) == 0) ? EXCLUSION_CLEAR : 8'($urandom());
+      write_data = 4'($urandom());
+      rst_n = ($urandom_range(199) != 0);
+    end
+    @(negedge clk);
+    idle();
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+
+    $display("bits compared in %0d cycles: %0d sets against clears of the same bit, %0d reports in core reset, %0d cycles with reports of several groups",
+             compared, sets_against_clears, reset_against_sets, groups_in_one_cycle);
+    if (sets_against_clears == 0 || reset_against_sets == 0 || groups_in_one_cycle == 0)
+      fail("a meeting of inputs never happened");
+    if (failures == 0)
+      $display("UNIT PASS");
+    else
+      $display("UNIT FAIL: %0d failures", failures);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/kamnik_bench_pkg.sv b/tb/kamnik_bench_pkg.sv
index 902f060..b7595bc 100644
--- a/tb/kamnik_bench_pkg.sv
+++ b/tb/kamnik_bench_pkg.sv
@@ -96,16 +96,52 @@ package kamnik_bench_pkg;
     endfunction
   endclass
 
-  // Case files
+  // Case files. +test names one case, or several separated by commas, which the testbench
+  // runs one after another (+test=host,exclude).
+
+  int case_number = 0;
+
+  function automatic string test_list();
+    string names;
+    if (!$value$plusargs("test=%s", names))
+      names = "workload";
+    return names;
+  endfunction
+
+  function automatic int case_count();
+    string names;
+    int count;
+    names = test_list();
+    count = 1;
+    for (int i = 0; i < names.len(); i++)
+      if (names[i] == ",")
+        count++;
+    return count;
+  endfunction
+
+  function automatic string case_name();
+    string names;
+    int index;
+    int first;
+    names = test_list();
+    index = 0;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (index == case_number)
+          return names.substr(first, i - 1);
+        index++;
+        first = i + 1;
+      end
+    end
+    return "";
+  endfunction
 
   function automatic string case_file(input string name);
-    string test_name;
     string folder;
     if ($value$plusargs("case_dir=%s", folder))
       return {folder, "/", name};
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    return {"tests/cases/", test_name, "/", name};
+    return {"tests/cases_exclusion/", case_name(), "/", name};
   endfunction
 
   function automatic void fail(input string reason);
diff --git a/tb/kamnik_dma_tb.sv b/tb/kamnik_dma_tb.sv
index 1aefea4..296cc2c 100644
--- a/tb/kamnik_dma_tb.sv
+++ b/tb/kamnik_dma_tb.sv
@@ -33,10 +33,19 @@ module kamnik_dma_tb;
     end
   end
 
-  // Cycle n starts with rising edge n. In a posedge process, cycle is the one ending.
-  int cycle = -1;
-  always @(posedge clk)
+  // Cycle n starts with rising edge n of the case. In a posedge process, cycle is the one ending.
+  int     cycle = -1;
+  longint edges = 0;
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    edges <= edges + 1;
+  end
+
+  // A run may hold several cases. Between two, both resets are held low, and the next case
+  // starts on a clk edge at the wrck phase of the first, with every part of the bench as at
+  // time zero. restart rises between clk edges, while no wrck edge is near.
+  logic    restart = 1'b0;
+  realtime case_origin = 0.0;
 
   // Design ports
 
@@ -172,7 +181,9 @@ module kamnik_dma_tb;
   int           window_first = 0;
   int           window_last = -1;
 
-  initial begin
+  function automatic void load_case();
+    stimulus_count = -1;
+    end_cycle = -1;
     for (int i = 0; i < STIMULUS_CAPACITY; i++)
       stimulus[i] = '1;
     for (int i = 0; i < 16; i++)
@@ -204,15 +215,15 @@ module kamnik_dma_tb;
         fail($sformatf("summary.hex: missing, or record %0d absent", i));
     window_first = int'(summary[8]);
     window_last = int'(summary[9]);
-  end
+  endfunction
 
-  // Watchdog: the run ends at its end cycle, and a log read still under way may add
+  // Watchdog: a case ends at its end cycle, and a log read still under way may add
   // a few microseconds
-  initial begin
-    #1;
-    #((end_cycle + 20000) * period_ns + 20000.0);
-    fail($sformatf("watchdog: the run did not end by %0t", $realtime));
-  end
+  always @(posedge clk)
+    if (end_cycle >= 0 && cycle > end_cycle + 20000 + int'(20000.0 / period_ns))
+      fail($sformatf("watchdog: case %s did not end by %0t", case_name(), $realtime));
+
+  initial load_case();
 
   // Resets as the block sees them: core reset is asserted from the fourth clk edge
   // after rst_n changes, and the registers it clears hold their reset values one
@@ -308,11 +319,17 @@ module kamnik_dma_tb;
   write_event_t write_event [4];
   logic [3:0]   retired_read;
   int           retired_read_index [4];
+  logic [3:0]   started_read;
+  int           started_read_index [4];
   int           host_bound_checks [4];
   int           refreshes [4];
+  logic [3:0]   excluded;
+  logic [3:0]   admitted;
+  int           exclusion_cycles;
 
   config_tracker u_config (
     .clk           (clk),
+    .restart       (restart),
     .core_reset    (core_reset),
     .desc_valid    (desc_valid),
     .desc_ready    (desc_ready),
@@ -323,9 +340,27 @@ module kamnik_dma_tb;
     .error_clear   (error_clear)
   );
 
+  // A descriptor is retired at dispatch while GROUP_ENABLE or an exclusion bit retires its group
+  exclusion_monitor u_exclusion (
+    .clk             (clk),
+    .restart         (restart),
+    .cycle           (cycle),
+    .end_cycle       (end_cycle),
+    .core_reset      (core_reset),
+    .read_event      (read_event),
+    .desc_valid      (desc_valid),
+    .desc_ready      (desc_ready),
+    .desc_data       (desc_data),
+    .excluded        (excluded),
+    .cycles_compared (exclusion_cycles)
+  );
+
+  assign admitted = group_enable & ~excluded;
+
   for (genvar k = 0; k < 4; k++) begin : g_channel
     dram_model u_dram (
       .clk               (clk),
+      .restart           (restart),
       .pc                (2'(k)),
       .cycle             (cycle),
       .checks_on         (checks_active),
@@ -353,6 +388,7 @@ module kamnik_dma_tb;
 
     stream_checker u_stream (
       .clk                (clk),
+      .restart            (restart),
       .pc                 (2'(k)),
       .cycle              (cycle),
       .checks_on          (checks_active),
@@ -360,14 +396,16 @@ module kamnik_dma_tb;
       .desc_valid         (desc_valid),
       .desc_ready         (desc_ready),
       .desc_data          (desc_data),
-      .group_enable       (group_enable),
+      .group_enable       (admitted),
       .op_valid           (simd_op_valid[k]),
       .op_ready           (simd_op_ready[k]),
       .op_data            (simd_op_data[k]),
       .read_event         (read_event[k]),
       .write_event        (write_event[k]),
       .retired_read       (retired_read[k]),
-      .retired_read_index (retired_read_index[k])
+      .retired_read_index (retired_read_index[k]),
+      .started_read       (started_read[k]),
+      .started_read_index (started_read_index[k])
     );
   end
 
@@ -375,6 +413,7 @@ module kamnik_dma_tb;
 
   trace_checker u_trace (
     .clk             (clk),
+    .restart         (restart),
     .cycle           (cycle),
     .checks_on       (checks_active),
     .end_cycle       (end_cycle),
@@ -405,6 +444,7 @@ module kamnik_dma_tb;
 
   wsp_driver u_wsp (
     .wrck              (wrck),
+    .restart           (restart),
     .wrstn_request     (wrstn_request),
     .read_requests     (log_read_requests),
     .core_reset_near   (core_reset_near),
@@ -428,6 +468,7 @@ module kamnik_dma_tb;
 
   error_log_checker u_log (
     .clk                (clk),
+    .restart            (restart),
     .cycle              (cycle),
     .period_ns          (period_ns),
     .checks_on          (checks_active),
@@ -436,13 +477,15 @@ module kamnik_dma_tb;
     .wrck_reset_near    (wrck_reset_near),
     .wrck_reset         (wrck_reset),
     .error_clear        (error_clear),
-    .group_enable       (group_enable),
+    .group_enable       (admitted),
     .desc_valid         (desc_valid),
     .desc_ready         (desc_ready),
     .desc_data          (desc_data),
     .read_event         (read_event),
     .retired_read       (retired_read[0]),
     .retired_read_index (retired_read_index[0]),
+    .started_read       (started_read[0]),
+    .started_read_index (started_read_index[0]),
     .captures           (log_captures),
     .capture_time       (log_capture_time),
     .reads_done         (log_reads_done),
@@ -462,8 +505,10 @@ module kamnik_dma_tb;
 
   model_checker u_model (
     .clk               (clk),
+    .restart           (restart),
     .cycle             (cycle),
     .period_ns         (period_ns),
+    .case_origin       (case_origin),
     .end_cycle         (end_cycle),
     .op_valid          (simd_op_valid),
     .op_ready          (simd_op_ready),
@@ -517,45 +562,122 @@ module kamnik_dma_tb;
       finishing <= 1'b1;
   end
 
-  // End of the run
+  // Every part of the bench as at time zero, for the next case of the run
+
+  always @(posedge restart) begin
+    load_case();
+    cycle = -1;
+    rst_n = 1'b0;
+    wrstn_request = 1'b0;
+    host_mode_req = 1'b0;
+    desc_valid = 1'b0;
+    desc_data = '0;
+    simd_op_ready = 4'b0000;
+    simd_res_valid = 4'b0000;
+    for (int k = 0; k < 4; k++) begin
+      simd_res_data[k] = result_beat(2'(k), 0);
+      result_index_next[k] = 0;
+      operand_beats[k] = 0;
+      result_beats[k] = 0;
+    end
+    rst_n_delay = 5'b11111;
+    checks_on = 1'b0;
+    core_reset_near = 1'b1;
+    cycles_since_core_reset = 0;
+    next_stimulus = 0;
+    log_read_requests = 0;
+    word_cycle.delete();
+    word_value.delete();
+    window_operand_beats = 0;
+    window_result_beats = 0;
+    finishing = 1'b0;
+  end
+
+  // End of each case, and of the run
+
+  localparam int CASE_GAP = 160;
 
   initial begin
-    real window_ns;
-    wait (finishing);
-    while (wsp_busy || log_reads_done < log_read_requests)
-      @(posedge wrck);
-    repeat (2) @(posedge clk);
+    real    window_ns;
+    longint gap_start;
+    longint run_cycles;
+    real    read_gbps;
+    real    write_gbps;
+    logic   window_seen;
+
+    run_cycles = 0;
+    window_seen = 1'b0;
+    forever begin
+      wait (finishing);
+      while (wsp_busy || log_reads_done < log_read_requests)
+        @(posedge wrck);
+      repeat (2) @(posedge clk);
 
-    for (int k = 0; k < 4; k++) begin
-      if (operand_beats[k] != longint'(summary[k]))
-        fail($sformatf("pc%0d delivered %0d operand beats, expected %0d", k, operand_beats[k],
-                       summary[k]));
-      if (result_beats[k] != longint'(summary[4 + k]))
-        fail($sformatf("pc%0d took %0d result beats, expected %0d", k, result_beats[k],
-                       summary[4 + k]));
-    end
+      for (int k = 0; k < 4; k++) begin
+        if (operand_beats[k] != longint'(summary[k]))
+          fail($sformatf("pc%0d delivered %0d operand beats, expected %0d", k, operand_beats[k],
+                         summary[k]));
+        if (result_beats[k] != longint'(summary[4 + k]))
+          fail($sformatf("pc%0d took %0d result beats, expected %0d", k, result_beats[k],
+                         summary[4 + k]));
+      end
+
+      if (log_reads_done != model_reads_expected)
+        fail($sformatf("%0d LOG_READs done, log.hex expects %0d", log_reads_done, model_reads_expected));
+      // Handshakes and exclusion bits are compared from cycle 5 to the end cycle
+      if (model_cycles != end_cycle - 4)
+        fail($sformatf("handshakes compared in %0d cycles, expected %0d", model_cycles, end_cycle - 4));
+      if (exclusion_cycles != end_cycle - 4)
+        fail($sformatf("exclusion bits compared in %0d cycles, expected %0d", exclusion_cycles, end_cycle - 4));
+      if (model_beats != model_beats_expected)
+        fail($sformatf("operand data compared for %0d beats, operands.hex holds %0d", model_beats,
+                       model_beats_expected));
+
+      $display("case %s: commands compared %0d, host requests held to the 5-cycle bound %0d, host refreshes %0d, log reads %0d with %0d entries",
+               case_name(), trace_records, host_bound_checks[0], refreshes[0], log_reads_done, log_entries_read);
+      $display("case %s: model comparison: handshakes of 4 pseudo-channels and exclusion bits in %0d cycles, %0d of %0d LOG_READs, operand data of %0d beats",
+               case_name(), model_cycles, model_reads, model_reads_expected, model_beats);
+      run_cycles += longint'(end_cycle + 1);
+      if (window_last > window_first) begin
+        window_ns = real'(window_last - window_first + 1) * period_ns;
+        read_gbps = real'(window_operand_beats) * 32.0 / window_ns;
+        write_gbps = real'(window_result_beats) * 32.0 / window_ns;
+        window_seen = 1'b1;
+      end
 
-    if (log_reads_done != model_reads_expected)
-      fail($sformatf("%0d LOG_READs done, log.hex expects %0d", log_reads_done, model_reads_expected));
-    // Handshakes are compared from cycle 5 to the end cycle
-    if (model_cycles != end_cycle - 4)
-      fail($sformatf("handshakes compared in %0d cycles, expected %0d", model_cycles, end_cycle - 4));
-    if (model_beats != model_beats_expected)
-      fail($sformatf("operand data compared for %0d beats, operands.hex holds %0d", model_beats,
-                     model_beats_expected));
-
-    $display("commands compared %0d, host requests held to the 5-cycle bound %0d, host refreshes %0d, log reads %0d with %0d entries",
-             trace_records, host_bound_checks[0], refreshes[0], log_reads_done, log_entries_read);
-    $display("model comparison: handshakes of 4 pseudo-channels in %0d cycles, %0d of %0d LOG_READs, operand data of %0d beats",
-             model_cycles, model_reads, model_reads_expected, model_beats);
-    if (window_last > window_first) begin
-      window_ns = real'(window_last - window_first + 1) * period_ns;
-      $display("FIGURE read_gbps %0.2f", real'(window_operand_beats) * 32.0 / window_ns);
-      $display("FIGURE write_gbps %0.2f", real'(window_result_beats) * 32.0 / window_ns);
+      if (case_number + 1 >= case_count()) begin
+        if (window_seen) begin
+          $display("FIGURE read_gbps %0.2f", read_gbps);
+          $display("FIGURE write_gbps %0.2f", write_gbps);
+        end
+        $display("FIGURE cycles %0d", run_cycles);
+        $display("BENCH PASS");
+        $finish;
+      end
+
+      // Both resets low and every input at its level of time zero, long enough for the
+      // block to be in reset throughout, then the next case from the clk edge that follows
+      // a wrck falling edge as edge 0 does
+      @(posedge clk);
+      rst_n <= 1'b0;
+      wrstn_request <= 1'b0;
+      host_mode_req <= 1'b0;
+      desc_valid <= 1'b0;
+      simd_op_ready <= 4'b0000;
+      simd_res_valid <= 4'b0000;
+      word_cycle.delete();
+      word_value.delete();
+      next_stimulus = stimulus_count;
+      gap_start = edges;
+      while (edges < gap_start + CASE_GAP || edges % 16 != 15)
+        @(posedge clk);
+      #(period_ns / 4.0);
+      case_number++;
+      case_origin = $realtime + period_ns / 4.0;
+      restart = 1'b1;
+      #(period_ns / 4.0);
+      restart = 1'b0;
     end
-    $display("FIGURE cycles %0d", end_cycle + 1);
-    $display("BENCH PASS");
-    $finish;
   end
 
 endmodule
diff --git a/tb/model_checker.sv b/tb/model_checker.sv
index aa67c22..61b74af 100644
--- a/tb/model_checker.sv
+++ b/tb/model_checker.sv
@@ -6,8 +6,10 @@ module model_checker
   import kamnik_bench_pkg::*;
 (
   input  logic        clk,
+  input  logic        restart,
   input  int          cycle,
   input  real         period_ns,
+  input  realtime     case_origin,
   input  int          end_cycle,
   input  logic [3:0]  op_valid,
   input  logic [3:0]  op_ready,
@@ -64,8 +66,11 @@ module model_checker
                      v, v[47], v[46], v[45:44], v[43:42], v[41:38], v[37:24], v[23:19], v[18:13], v[12:0]);
   endfunction
 
-  initial begin
+  function automatic void start_case();
     int log_count;
+    read_cycle.delete();
+    read_compared.delete();
+    read_expected.delete();
     stream_count = -1;
     log_count = -1;
     next_stream = 0;
@@ -140,7 +145,10 @@ module model_checker
     end
     if (operand_count < 0)
       fail("operands.hex: missing, or no end record");
-  end
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
 
   // Handshakes, cycle by cycle up to the end cycle
   always @(posedge clk) begin
@@ -219,7 +227,7 @@ module model_checker
                        LOG_PERIOD_NS, period_ns));
       if (read_cycle.size() == 0)
         fail($sformatf("LOG_READ %0d has no record in log.hex", seen_reads));
-      capture_cycle = int'($floor((read_capture_time - period_ns / 2.0) / period_ns));
+      capture_cycle = int'($floor((read_capture_time - case_origin - period_ns / 2.0) / period_ns));
       if (capture_cycle != read_cycle[0])
         fail($sformatf("LOG_READ %0d captured in cycle %0d, the model captures it in cycle %0d", seen_reads,
                        capture_cycle, read_cycle[0]));
diff --git a/tb/stream_checker.sv b/tb/stream_checker.sv
index 2f12ea5..7f27a65 100644
--- a/tb/stream_checker.sv
+++ b/tb/stream_checker.sv
@@ -6,6 +6,7 @@ module stream_checker
   import kamnik_bench_pkg::*;
 (
   input  logic         clk,
+  input  logic         restart,
   input  logic [1:0]   pc,
   input  int           cycle,
   input  logic         checks_on,
@@ -20,7 +21,9 @@ module stream_checker
   input  read_event_t  read_event,
   input  write_event_t write_event,
   output logic         retired_read,
-  output int           retired_read_index
+  output int           retired_read_index,
+  output logic         started_read,
+  output int           started_read_index
 );
 
   descriptor_t read_jobs [$];
@@ -41,8 +44,15 @@ module stream_checker
   logic [31:0]  written_beats [int];
   int           last_written [4];
 
-  initial begin
-    enables = new();
+  function automatic void start_case();
+    read_jobs.delete();
+    result_jobs.delete();
+    captured_group0.delete();
+    captured_group1.delete();
+    captured_group2.delete();
+    captured_group3.delete();
+    written_beats.delete();
+    enables.restart(0);
     operand_count = 0;
     operand_retired = 1'b0;
     held_valid = 1'b0;
@@ -51,8 +61,17 @@ module stream_checker
       last_written[g] = -1;
     retired_read = 1'b0;
     retired_read_index = 0;
+    started_read = 1'b0;
+    started_read_index = 0;
+  endfunction
+
+  initial begin
+    enables = new();
+    start_case();
   end
 
+  always @(posedge restart) start_case();
+
   function automatic void push_capture(input read_event_t beat);
     case (beat.bank[3:2])
       2'd0: captured_group0.push_back(beat);
@@ -94,6 +113,7 @@ module stream_checker
 
     now = cycle;
     retired_read <= 1'b0;
+    started_read <= 1'b0;
 
     // Result beats at the DRAM, judged before a core reset in this cycle clears the jobs
     if (checks_on && write_event.valid && write_event.checked) begin
@@ -188,6 +208,8 @@ module stream_checker
                          pc, now, operand_count - 1));
         job = read_jobs[job_index];
         if (beat_index == 0) begin
+          started_read <= 1'b1;
+          started_read_index <= job_index;
           operand_retired = (op_data === '0);
           if (operand_retired) begin
             if (!enables.seen(int'(job.bank[3:2]), 1'b0, job.accepted + 2, now))
diff --git a/tb/trace_checker.sv b/tb/trace_checker.sv
index d2c8892..0f11883 100644
--- a/tb/trace_checker.sv
+++ b/tb/trace_checker.sv
@@ -6,6 +6,7 @@ module trace_checker
   import kamnik_bench_pkg::*;
 (
   input  logic        clk,
+  input  logic        restart,
   input  int          cycle,
   input  logic        checks_on,
   input  int          end_cycle,
@@ -29,7 +30,7 @@ module trace_checker
   logic        previous_ack;
   logic        started;
 
-  initial begin
+  function automatic void start_case();
     records_checked = 0;
     record_count = -1;
     next_record = 0;
@@ -48,7 +49,10 @@ module trace_checker
     end
     if (record_count < 0)
       fail("commands.hex: missing, or no end record");
-  end
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
 
   // Record layout, most significant field first: cycle, row bus, column bus, host_mode_ack
   function automatic int record_cycle(input logic [63:0] r);
diff --git a/tb/wsp_driver.sv b/tb/wsp_driver.sv
index a27a904..ea7ccbd 100644
--- a/tb/wsp_driver.sv
+++ b/tb/wsp_driver.sv
@@ -5,6 +5,7 @@ module wsp_driver
   import kamnik_bench_pkg::*;
 (
   input  logic        wrck,
+  input  logic        restart,
   input  logic        wrstn_request,
   input  int          read_requests,
   input  logic        core_reset_near,
@@ -39,7 +40,9 @@ module wsp_driver
   int   served;
   int   requests_seen;
 
-  initial begin
+  // A new case starts between a falling and a rising edge of wrck, with wrstn low and no
+  // LOG_READ under way
+  function automatic void start_case();
     wrstn = 1'b0;
     wsp_select_wir = 1'b0;
     wsp_capture_wr = 1'b0;
@@ -64,7 +67,10 @@ module wsp_driver
     disturbed = 1'b0;
     served = 0;
     requests_seen = 0;
-  end
+  endfunction
+
+  initial start_case();
+  always @(posedge restart) start_case();
 
   // Inputs change and wsp_so is read at the falling edge of wrck, half a period away
   // from the rising edge at which the wrapper samples and updates them. wrstn follows

diff --git a/rtl/top/group_exclusion.sv b/rtl/top/group_exclusion.sv
new file mode 100644
index 0000000..fd8d46f
--- /dev/null
+++ b/rtl/top/group_exclusion.sv
@@ -0,0 +1,39 @@
+// Exclusion bits of the bank-group exclusion revision, one per bank group. An uncorrectable report
+// at any partition's pins sets its group's bit, and an EXCLUSION_CLEAR packet clears the bits named
+// by its data. A set wins over a clear in the same cycle, and core reset wins over both.
+module group_exclusion (
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic [3:0]      err_valid,
+  input  logic [3:0]      err_uncorrectable,
+  input  logic [3:0][1:0] err_group,
+  input  logic            write_valid,
+  input  logic [7:0]      write_address,
+  input  logic [3:0]      write_data,
+  output logic [3:0]      excluded
+);
+
+  localparam logic [7:0] EXCLUSION_CLEAR = 8'h08;
+
+  logic [3:0] set;
+  logic [3:0] clear;
+
+  // Uncorrectable reports by group
+  always_comb begin
+    set = 4'h0;
+    for (int pc = 0; pc < 4; pc++) begin
+      if (err_valid[pc] && err_uncorrectable[pc])
+        set[err_group[pc]] = 1'b1;
+    end
+  end
+
+  assign clear = (write_valid && write_address == EXCLUSION_CLEAR) ? write_data : 4'h0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      excluded <= 4'h0;
+    else
+      excluded <= set | (excluded & ~clear);
+  end
+
+endmodule
diff --git a/rtl/top/kamnik_dma.sv b/rtl/top/kamnik_dma.sv
index 53fa21f..30fb4d8 100644
--- a/rtl/top/kamnik_dma.sv
+++ b/rtl/top/kamnik_dma.sv
@@ -117,6 +117,7 @@ module kamnik_dma (
   logic [4:0]  cfg_write_latency;
   logic [9:0]  cfg_trfc;
   logic [3:0]  cfg_group_enable;
+  logic [3:0]  group_excluded;
   logic [3:0]  cfg_buffer_split;
   logic        clear_counters;
   logic        clear_overflow;
@@ -240,6 +241,19 @@ module kamnik_dma (
     .clear_overflow   (clear_overflow)
   );
 
+  // Bank groups excluded after an uncorrectable report
+  group_exclusion u_exclusion (
+    .clk              (clk),
+    .rst_n            (core_reset_n),
+    .err_valid        (err_valid),
+    .err_uncorrectable(err_uncorrectable),
+    .err_group        ({err_bank[3][3:2], err_bank[2][3:2], err_bank[1][3:2], err_bank[0][3:2]}),
+    .write_valid      (packet_valid),
+    .write_address    (packet_address),
+    .write_data       (packet_data[3:0]),
+    .excluded         (group_excluded)
+  );
+
   // Job engine and issue register
   job_engine u_engine (
     .clk                (clk),
@@ -260,7 +274,7 @@ module kamnik_dma (
     .cfg_read_latency   (cfg_read_latency),
     .cfg_write_latency  (cfg_write_latency),
     .cfg_trfc           (cfg_trfc),
-    .cfg_group_enable   (cfg_group_enable),
+    .cfg_group_enable   (cfg_group_enable & ~group_excluded),
     .cfg_buffer_split   (cfg_buffer_split),
     .host_request       (host_request),
     .host_mode_ack      (host_mode_ack),

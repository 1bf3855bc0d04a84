// Four-state reset bench of the partition, for its RTL or its routed netlist
`timescale 1ns/1ps
module reset_check_channel_tb;

  // +clk_period_ns=N sets the clk period (1.25 ns unless given)
  real clk_period = 1.25;
  localparam int POWER_UP_CYCLES = 8;
  localparam int AFTER_RESET_CYCLES = 512;
  localparam int WAIT_CYCLES = 4096;

  logic clk = 1'b0;
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end

  logic rst_n = 1'b1;
  logic cmd_valid = 1'b0;
  logic cmd_op_valid = 1'b0;

  logic [1:0]   scan_out;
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
  logic         simd_op_valid;
  logic [255:0] simd_op_data;
  logic         simd_res_ready;

  // Inputs idle but for one command pair and one discarded operand job before the second reset. The
  // latencies are at the top's reset values, func mode.
  kamnik_channel dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (2'b0),
    .scan_out         (scan_out),
    .cmd_row_valid    (cmd_valid),
    .cmd_row_cmd      (2'b0),
    .cmd_row_bank     (4'b0),
    .cmd_row_addr     (14'b0),
    .cmd_col_valid    (cmd_valid),
    .cmd_col_write    (1'b0),
    .cmd_col_bank     (4'b0),
    .cmd_col_addr     (3'b0),
    .cmd_col_slot     (1'b0),
    .cmd_op_valid     (cmd_op_valid),
    .cmd_op_buffer    (2'b0),
    .cmd_op_slot      (1'b0),
    .cmd_op_discard   (1'b1),
    .cmd_res_valid    (1'b0),
    .cmd_res_buffer   (2'b0),
    .cmd_res_slot     (1'b0),
    .cmd_res_discard  (1'b0),
    .cfg_read_latency (5'd16),
    .cfg_write_latency(5'd8),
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
    .dram_rdata       (288'b0),
    .simd_op_valid    (simd_op_valid),
    .simd_op_ready    (1'b0),
    .simd_op_data     (simd_op_data),
    .simd_res_valid   (1'b0),
    .simd_res_ready   (simd_res_ready),
    .simd_res_data    (256'b0)
  );

  // Judging
  // From an unknown start, no control output may be X or Z from the end of reset on, and no port may
  // take a transfer while the partition is in reset.
  int unknowns = 0;
  int noisy = 0;
  bit judge_known = 0;
  bit judge_quiet = 0;

  task automatic known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("%0t: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic quiet(string name, logic value);
    if (value !== 1'b0) begin
      noisy++;
      if (noisy <= 64)
        $display("%0t: %s is %b in reset", $realtime, name, value);
    end
  endtask

  // Control outputs: events, error reports, the DRAM command and the streams' valid and ready.
  // Sampled mid-cycle, away from every edge, from the end of reset on.
  always @(negedge clk) begin
    if (judge_known) begin
      known("evt_slot_free", evt_slot_free);
      known("evt_row_done", evt_row_done);
      known("evt_drain_ready", evt_drain_ready);
      known("evt_fill_ready", evt_fill_ready);
      known("err_valid", err_valid);
      known("err_uncorrectable", err_uncorrectable);
      known("err_bank", err_bank);
      known("err_row", err_row);
      known("err_beat", err_beat);
      known("err_symbol", err_symbol);
      known("dram_row_valid", dram_row_valid);
      known("dram_row_cmd", dram_row_cmd);
      known("dram_row_bank", dram_row_bank);
      known("dram_row_addr", dram_row_addr);
      known("dram_col_valid", dram_col_valid);
      known("dram_col_write", dram_col_write);
      known("dram_col_bank", dram_col_bank);
      known("dram_col_addr", dram_col_addr);
      known("simd_op_valid", simd_op_valid);
      known("simd_res_ready", simd_res_ready);
    end

    // No transfer while the partition is in reset
    if (judge_quiet) begin
      quiet("dram_row_valid", dram_row_valid);
      quiet("dram_col_valid", dram_col_valid);
      quiet("simd_op_valid", simd_op_valid);
      quiet("simd_res_ready", simd_res_ready);
    end
  end

  // Registers of a netlist: every one with a reset must be known in the last cycle of reset. At the
  // end of the run they are counted only, because some load from registers without a reset as soon
  // as the reset is released.
  int register_errors = 0;
`ifdef REGISTER_CHECK
  `include "registers.svh"

  task automatic judge_registers(string moment, bit judged);
    int control_unknown;
    int data_unknown;
    check_registers(control_unknown, data_unknown);
    $display("%s: %0d of %0d registers with a reset unknown, %0d of %0d without%s", moment,
             control_unknown, CONTROL_REGISTERS, data_unknown, DATA_REGISTERS, judged ? "" : " (not judged)");
    if (judged)
      register_errors += control_unknown;
  endtask
`else
  task automatic judge_registers(string moment, bit judged);
  endtask
`endif

  // Resets
  int reset_cycles = 64;
  int misses = 0;
  logic [3:0] ports_before_reset;

  // The partition registers its reset once, and its port registers also clear from the pin
  // itself. The ports are quiet from the first edge after the fall to the second after the rise.
  task automatic partition_reset(string name, bit first);
    rst_n = 1'b0;
    fork
      begin
        @(negedge clk);
        ports_before_reset = {dram_row_valid, dram_col_valid, simd_op_valid, simd_res_ready};
        $display("%s, cycle before the partition's reset: dram_row_valid %b, dram_col_valid %b,", name,
                 dram_row_valid, dram_col_valid, " simd_op_valid %b, simd_res_ready %b", simd_op_valid,
                 simd_res_ready);
        @(posedge clk);
        judge_quiet = 1;
      end
      begin
        repeat (reset_cycles) @(posedge clk);
        #(clk_period / 4);
        if (first)
          judge_registers("last cycle of reset", 1);
        rst_n = 1'b1;
        judge_known = 1;
      end
    join
    repeat (2) @(posedge clk);
    judge_quiet = 0;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("rst_n low for %0d clk cycles of %0.2f ns", reset_cycles, clk_period);

    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(clk_period / 4);
    partition_reset("first reset", 1);

    repeat (AFTER_RESET_CYCLES) @(posedge clk);
    #(clk_period / 4);

    // Second reset with every port open
    // The discarded job fills the operand FIFO with zero beats, and simd_op_ready stays low so that
    // they wait there. simd_res_valid stays low, so simd_res_ready stays high. The command pair is
    // held at the pins for the two cycles before the fall, so that it is at the DRAM pins in the
    // cycle before the partition's reset and in its first cycle.
    cmd_op_valid = 1'b1;
    @(posedge clk);
    #(clk_period / 4);
    cmd_op_valid = 1'b0;
    for (int cycle = 0; cycle < WAIT_CYCLES && {simd_op_valid, simd_res_ready} !== 2'b11; cycle++) begin
      @(posedge clk);
      #(clk_period / 4);
    end
    cmd_valid = 1'b1;
    repeat (2) @(posedge clk);
    #(clk_period / 4);
    cmd_valid = 1'b0;
    partition_reset("second reset", 0);
    if (ports_before_reset !== 4'b1111) begin
      misses++;
      $display("stimulus missed: a port low in the cycle before the second reset");
    end

    repeat (AFTER_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    judge_registers("end of run", 0);
    $display("%0d unknown control outputs, %0d outputs active in reset", unknowns, noisy);
    if (unknowns == 0 && noisy == 0 && register_errors == 0 && misses == 0)
      $display("RESET PASS");
    else begin
      $error("outputs unknown or active in reset, registers unknown in reset, or stimulus off target");
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule

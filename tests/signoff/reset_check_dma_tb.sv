// Four-state reset bench of the top, for its RTL or its routed netlist
`timescale 1ns/1ps
module reset_check_dma_tb;

  // +clk_period_ns=N sets the clk period (1.25 ns unless given)
  real clk_period = 1.25;
  localparam real WRCK_PERIOD = 20.0;
  localparam real WRCK_PHASE = 7.3;
  localparam int POWER_UP_CYCLES = 8;
  localparam int AFTER_RESET_CYCLES = 512;
  localparam int WAIT_CYCLES = 4096;
  // tRP after the PREA that ends the recovery from core reset
  localparam int RESET_TRP = 255;

  logic clk = 1'b0;
  logic wrck = 1'b0;
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    forever #(clk_period / 2) clk = ~clk;
  end
  initial begin
    #(WRCK_PHASE);
    forever #(WRCK_PERIOD / 2) wrck = ~wrck;
  end

  logic rst_n = 1'b1;
  logic wrstn = 1'b1;
  logic host_mode_req = 1'b0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;

  logic         host_mode_ack;
  logic         desc_ready;
  logic         wsp_so;
  logic [10:0]  scan_out;
  logic [3:0]   dram_row_valid;
  logic [1:0]   dram_row_cmd [4];
  logic [3:0]   dram_row_bank [4];
  logic [13:0]  dram_row_addr [4];
  logic [3:0]   dram_col_valid;
  logic [3:0]   dram_col_write;
  logic [3:0]   dram_col_bank [4];
  logic [2:0]   dram_col_addr [4];
  logic [287:0] dram_wdata [4];
  logic [3:0]   simd_op_valid;
  logic [255:0] simd_op_data [4];
  logic [3:0]   simd_res_ready;

  // Inputs idle but for the descriptors and host requests that open the ports before the later
  // resets. No IEEE 1500 access or SIMD handshake, func mode.
  kamnik_dma dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .wrck              (wrck),
    .wrstn             (wrstn),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (11'b0),
    .scan_out          (scan_out),
    .host_mode_req     (host_mode_req),
    .host_mode_ack     (host_mode_ack),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .wsp_select_wir    (1'b0),
    .wsp_capture_wr    (1'b0),
    .wsp_shift_wr      (1'b0),
    .wsp_update_wr     (1'b0),
    .wsp_si            (1'b0),
    .wsp_so            (wsp_so),
    .dram_row_valid_pc0(dram_row_valid[0]),
    .dram_row_cmd_pc0  (dram_row_cmd[0]),
    .dram_row_bank_pc0 (dram_row_bank[0]),
    .dram_row_addr_pc0 (dram_row_addr[0]),
    .dram_col_valid_pc0(dram_col_valid[0]),
    .dram_col_write_pc0(dram_col_write[0]),
    .dram_col_bank_pc0 (dram_col_bank[0]),
    .dram_col_addr_pc0 (dram_col_addr[0]),
    .dram_wdata_pc0    (dram_wdata[0]),
    .dram_rdata_pc0    (288'b0),
    .simd_op_valid_pc0 (simd_op_valid[0]),
    .simd_op_ready_pc0 (1'b0),
    .simd_op_data_pc0  (simd_op_data[0]),
    .simd_res_valid_pc0(1'b0),
    .simd_res_ready_pc0(simd_res_ready[0]),
    .simd_res_data_pc0 (256'b0),
    .dram_row_valid_pc1(dram_row_valid[1]),
    .dram_row_cmd_pc1  (dram_row_cmd[1]),
    .dram_row_bank_pc1 (dram_row_bank[1]),
    .dram_row_addr_pc1 (dram_row_addr[1]),
    .dram_col_valid_pc1(dram_col_valid[1]),
    .dram_col_write_pc1(dram_col_write[1]),
    .dram_col_bank_pc1 (dram_col_bank[1]),
    .dram_col_addr_pc1 (dram_col_addr[1]),
    .dram_wdata_pc1    (dram_wdata[1]),
    .dram_rdata_pc1    (288'b0),
    .simd_op_valid_pc1 (simd_op_valid[1]),
    .simd_op_ready_pc1 (1'b0),
    .simd_op_data_pc1  (simd_op_data[1]),
    .simd_res_valid_pc1(1'b0),
    .simd_res_ready_pc1(simd_res_ready[1]),
    .simd_res_data_pc1 (256'b0),
    .dram_row_valid_pc2(dram_row_valid[2]),
    .dram_row_cmd_pc2  (dram_row_cmd[2]),
    .dram_row_bank_pc2 (dram_row_bank[2]),
    .dram_row_addr_pc2 (dram_row_addr[2]),
    .dram_col_valid_pc2(dram_col_valid[2]),
    .dram_col_write_pc2(dram_col_write[2]),
    .dram_col_bank_pc2 (dram_col_bank[2]),
    .dram_col_addr_pc2 (dram_col_addr[2]),
    .dram_wdata_pc2    (dram_wdata[2]),
    .dram_rdata_pc2    (288'b0),
    .simd_op_valid_pc2 (simd_op_valid[2]),
    .simd_op_ready_pc2 (1'b0),
    .simd_op_data_pc2  (simd_op_data[2]),
    .simd_res_valid_pc2(1'b0),
    .simd_res_ready_pc2(simd_res_ready[2]),
    .simd_res_data_pc2 (256'b0),
    .dram_row_valid_pc3(dram_row_valid[3]),
    .dram_row_cmd_pc3  (dram_row_cmd[3]),
    .dram_row_bank_pc3 (dram_row_bank[3]),
    .dram_row_addr_pc3 (dram_row_addr[3]),
    .dram_col_valid_pc3(dram_col_valid[3]),
    .dram_col_write_pc3(dram_col_write[3]),
    .dram_col_bank_pc3 (dram_col_bank[3]),
    .dram_col_addr_pc3 (dram_col_addr[3]),
    .dram_wdata_pc3    (dram_wdata[3]),
    .dram_rdata_pc3    (288'b0),
    .simd_op_valid_pc3 (simd_op_valid[3]),
    .simd_op_ready_pc3 (1'b0),
    .simd_op_data_pc3  (simd_op_data[3]),
    .simd_res_valid_pc3(1'b0),
    .simd_res_ready_pc3(simd_res_ready[3]),
    .simd_res_data_pc3 (256'b0)
  );

  // Judging
  // From an unknown start, no control output may be X or Z from the end of each reset on, and no
  // port may take a transfer while its logic is in reset.
  int unknowns = 0;
  int noisy = 0;
  bit judge_known = 0;
  bit judge_quiet = 0;
  bit judge_wrck_quiet = 0;
  bit judge_wrck_known = 0;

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

  // Control outputs: the ack, the ready and valid of every port, and the DRAM command fields.
  // Sampled mid-cycle, away from every edge. The command fields have no reset of their own, so they
  // are judged from the end of reset; a valid, ready or ack from the moment the reset has acted.
  always @(negedge clk) begin
    if (judge_known) begin
      known("host_mode_ack", host_mode_ack);
      known("desc_ready", desc_ready);
      for (int pc = 0; pc < 4; pc++) begin
        known($sformatf("dram_row_valid_pc%0d", pc), dram_row_valid[pc]);
        known($sformatf("dram_row_cmd_pc%0d", pc), dram_row_cmd[pc]);
        known($sformatf("dram_row_bank_pc%0d", pc), dram_row_bank[pc]);
        known($sformatf("dram_row_addr_pc%0d", pc), dram_row_addr[pc]);
        known($sformatf("dram_col_valid_pc%0d", pc), dram_col_valid[pc]);
        known($sformatf("dram_col_write_pc%0d", pc), dram_col_write[pc]);
        known($sformatf("dram_col_bank_pc%0d", pc), dram_col_bank[pc]);
        known($sformatf("dram_col_addr_pc%0d", pc), dram_col_addr[pc]);
        known($sformatf("simd_op_valid_pc%0d", pc), simd_op_valid[pc]);
        known($sformatf("simd_res_ready_pc%0d", pc), simd_res_ready[pc]);
      end
    end

    // No transfer while the core logic is in reset
    if (judge_quiet) begin
      quiet("host_mode_ack", host_mode_ack);
      quiet("desc_ready", desc_ready);
      for (int pc = 0; pc < 4; pc++) begin
        quiet($sformatf("dram_row_valid_pc%0d", pc), dram_row_valid[pc]);
        quiet($sformatf("dram_col_valid_pc%0d", pc), dram_col_valid[pc]);
        quiet($sformatf("simd_op_valid_pc%0d", pc), simd_op_valid[pc]);
        quiet($sformatf("simd_res_ready_pc%0d", pc), simd_res_ready[pc]);
      end
    end
  end

  // wsp_so on its own clock
  always @(negedge wrck) begin
    if (judge_wrck_known)
      known("wsp_so", wsp_so);
    if (judge_wrck_quiet)
      quiet("wsp_so", wsp_so);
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
  int wrck_reset_cycles = 4;
  int misses = 0;

  logic [3:0] handshakes;
  logic [3:0] handshakes_before_reset;
  assign handshakes = {desc_ready, host_mode_ack, &simd_op_valid, &simd_res_ready};

  // Core reset is asserted from the fourth edge after the fall and released on the fourth after the
  // rise. The port registers also clear from the stage before it, so the ports are quiet from the
  // fourth edge after the fall to the fifth after the rise.
  task automatic core_reset(string name, bit first);
    rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        handshakes_before_reset = handshakes;
        $display("%s, cycle before core reset: desc_ready %b, host_mode_ack %b, simd_op_valid %b,", name,
                 desc_ready, host_mode_ack, simd_op_valid, " simd_res_ready %b, dram_row_valid %b,",
                 simd_res_ready, dram_row_valid, " dram_col_valid %b", dram_col_valid);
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
    repeat (5) @(posedge clk);
    judge_quiet = 0;
  endtask

  // Stimulus, each step from a quarter cycle after an edge
  task automatic miss(string what);
    misses++;
    $display("%0t: stimulus missed: %s", $realtime, what);
  endtask

  task automatic send_word(logic [63:0] word);
    bit taken = 0;
    desc_data = word;
    desc_valid = 1'b1;
    for (int cycle = 0; cycle < WAIT_CYCLES && !taken; cycle++) begin
      @(negedge clk);
      taken = desc_ready === 1'b1;
      @(posedge clk);
      #(clk_period / 4);
    end
    desc_valid = 1'b0;
    if (!taken)
      miss($sformatf("descriptor word %h not taken in %0d cycles", word, WAIT_CYCLES));
  endtask

  task automatic wait_for(string what, ref logic [3:0] value, input logic [3:0] expected);
    for (int cycle = 0; cycle < WAIT_CYCLES && value !== expected; cycle++) begin
      @(posedge clk);
      #(clk_period / 4);
    end
    if (value !== expected)
      miss($sformatf("%s not seen in %0d cycles", what, WAIT_CYCLES));
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("wrck_reset_cycles=%d", wrck_reset_cycles));
    $display("rst_n low for %0d clk cycles of %0.2f ns, wrstn low for %0d wrck cycles", reset_cycles, clk_period,
             wrck_reset_cycles);

    repeat (POWER_UP_CYCLES) @(posedge clk);
    #(clk_period / 4);
    fork
      core_reset("first reset", 1);
      begin
        // wrck reset: two edges after each change of wrstn, so wsp_so is low from the third
        wrstn = 1'b0;
        fork
          begin
            repeat (3) @(posedge wrck);
            judge_wrck_quiet = 1;
          end
          begin
            repeat (wrck_reset_cycles) @(posedge wrck);
            #(WRCK_PERIOD / 4);
            wrstn = 1'b1;
            judge_wrck_known = 1;
          end
        join
        repeat (2) @(posedge wrck);
        judge_wrck_quiet = 0;
      end
    join

    repeat (AFTER_RESET_CYCLES) @(posedge clk);
    #(clk_period / 4);

    // Second reset: every handshake high
    // With bank group 0 disabled, the read row is retired and each partition streams zero beats,
    // which wait in the operand FIFO because simd_op_ready stays low. simd_res_valid stays low, so
    // simd_res_ready stays high. The host request is held through the reset.
    send_word({1'b1, 23'b0, 8'h05, 32'h0});
    send_word(64'h0);
    host_mode_req = 1'b1;
    wait_for("desc_ready, host_mode_ack, simd_op_valid and simd_res_ready high", handshakes, 4'b1111);
    core_reset("second reset", 0);
    host_mode_req = 1'b0;
    if (handshakes_before_reset !== 4'b1111)
      miss("a handshake low in the cycle before core reset");

    // Third reset: the second RD of a row due at the DRAM pins in its first cycle
    // The reset falls in the cycle in which the row's first RD is at the pins, and the second RD
    // follows tCCD (4 cycles at the reset values) later.
    send_word(64'h0);
    wait_for("the first RD at the DRAM pins", dram_col_valid, 4'b1111);
    core_reset("third reset", 0);

    // Fourth reset: a host request's PREA due at the DRAM pins in its first cycle
    // Once the recovery PREA and its tRP have passed, with no bank open, a request raised in cycle h
    // has its PREA at the pins in h + 4. The request rises with the reset.
    wait_for("the recovery PREA at the DRAM pins", dram_row_valid, 4'b1111);
    repeat (RESET_TRP + 8) @(posedge clk);
    #(clk_period / 4);
    host_mode_req = 1'b1;
    core_reset("fourth reset", 0);
    host_mode_req = 1'b0;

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

// Shift-mode bench of the routed top netlist, with the routed partition netlist in each slot
`timescale 1ns/1ps
module scan_shift_dma_tb;

  `include "chains.svh"

  localparam real CLK_PERIOD = 10.0;
  localparam real WRCK_PERIOD = 20.0;

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int FLUSH = longest() + 64;
  localparam int STREAM = longest() + 256;

  logic clk = 1'b0;
  logic wrck = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(WRCK_PERIOD / 2) wrck = ~wrck;

  wire  [10:0] scan_in;
  logic [10:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  // Shift mode, every other input idle
  kamnik_dma dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .wrck              (wrck),
    .wrstn             (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .host_mode_req     (1'b0),
    .desc_valid        (1'b0),
    .desc_data         (64'b0),
    .wsp_select_wir    (1'b0),
    .wsp_capture_wr    (1'b0),
    .wsp_shift_wr      (1'b0),
    .wsp_update_wr     (1'b0),
    .wsp_si            (1'b0),
    .dram_rdata_pc0    (288'b0),
    .simd_op_ready_pc0 (1'b0),
    .simd_res_valid_pc0(1'b0),
    .simd_res_data_pc0 (256'b0),
    .dram_rdata_pc1    (288'b0),
    .simd_op_ready_pc1 (1'b0),
    .simd_res_valid_pc1(1'b0),
    .simd_res_data_pc1 (256'b0),
    .dram_rdata_pc2    (288'b0),
    .simd_op_ready_pc2 (1'b0),
    .simd_res_valid_pc2(1'b0),
    .simd_res_data_pc2 (256'b0),
    .dram_rdata_pc3    (288'b0),
    .simd_op_ready_pc3 (1'b0),
    .simd_res_valid_pc3(1'b0),
    .simd_res_data_pc3 (256'b0)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = CHAIN_ON_WRCK[chain] ? wrck : clk;

    scan_chain_checker #(
      .CHAIN   (CHAIN_PORT[chain]),
      .LENGTH  (CHAIN_LENGTH[chain]),
      .INVERTED(CHAIN_INVERTED[chain]),
      .FLUSH   (FLUSH),
      .STREAM  (STREAM)
    ) u_checker (
      .clock   (shift_clock),
      .scan_in (scan_in[CHAIN_PORT[chain]]),
      .scan_out(scan_out[CHAIN_PORT[chain]]),
      .done    (done[chain]),
      .errors  (errors[chain])
    );
  end

  initial begin
    int total;
    fork
      wait (&done);
      begin
        #((2 * FLUSH + STREAM + 16) * WRCK_PERIOD);
        $error("watchdog: the chains did not finish");
      end
    join_any
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      total += errors[chain];
    if (&done && total == 0)
      $display("SCAN PASS");
    else begin
      $error("%0d errors over %0d chains", total, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

// Shift-mode bench of the routed partition netlist
`timescale 1ns/1ps
module scan_shift_channel_tb;

  `include "chains.svh"

  localparam real CLK_PERIOD = 10.0;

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
  always #(CLK_PERIOD / 2) clk = ~clk;

  wire  [1:0] scan_in;
  logic [1:0] scan_out;
  logic [CHAINS-1:0] done;
  int errors [CHAINS];

  // Shift mode, every other input idle
  kamnik_channel dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cmd_row_valid    (1'b0),
    .cmd_row_cmd      (2'b0),
    .cmd_row_bank     (4'b0),
    .cmd_row_addr     (14'b0),
    .cmd_col_valid    (1'b0),
    .cmd_col_write    (1'b0),
    .cmd_col_bank     (4'b0),
    .cmd_col_addr     (3'b0),
    .cmd_col_slot     (1'b0),
    .cmd_op_valid     (1'b0),
    .cmd_op_buffer    (2'b0),
    .cmd_op_slot      (1'b0),
    .cmd_op_discard   (1'b0),
    .cmd_res_valid    (1'b0),
    .cmd_res_buffer   (2'b0),
    .cmd_res_slot     (1'b0),
    .cmd_res_discard  (1'b0),
    .cfg_read_latency (5'b0),
    .cfg_write_latency(5'b0),
    .dram_rdata       (288'b0),
    .simd_op_ready    (1'b0),
    .simd_res_valid   (1'b0),
    .simd_res_data    (256'b0)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_checker #(
      .CHAIN   (CHAIN_PORT[chain]),
      .LENGTH  (CHAIN_LENGTH[chain]),
      .INVERTED(CHAIN_INVERTED[chain]),
      .FLUSH   (FLUSH),
      .STREAM  (STREAM)
    ) u_checker (
      .clock   (clk),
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
        #((2 * FLUSH + STREAM + 16) * CLK_PERIOD);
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

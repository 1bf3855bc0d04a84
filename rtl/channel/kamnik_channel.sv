// Kamnik-DMA pseudo-channel partition
//
// The partition issues the top's broadcast commands to its DRAM pins, decodes read bursts into its
// staging buffers and streams those rows to the SIMD operand port, and collects result rows from
// the SIMD result port into the buffers and drains them, encoded, to the DRAM. Its west pins
// return the slot and row events that the top's issue decision needs, and the error reports.
module kamnik_channel #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // West: broadcast command, jobs and configuration
  input  logic         cmd_row_valid,
  input  logic [1:0]   cmd_row_cmd,
  input  logic [3:0]   cmd_row_bank,
  input  logic [13:0]  cmd_row_addr,
  input  logic         cmd_col_valid,
  input  logic         cmd_col_write,
  input  logic [3:0]   cmd_col_bank,
  input  logic [2:0]   cmd_col_addr,
  input  logic         cmd_col_slot,
  input  logic         cmd_op_valid,
  input  logic [1:0]   cmd_op_buffer,
  input  logic         cmd_op_slot,
  input  logic         cmd_op_discard,
  input  logic         cmd_res_valid,
  input  logic [1:0]   cmd_res_buffer,
  input  logic         cmd_res_slot,
  input  logic         cmd_res_discard,
  input  logic [4:0]   cfg_read_latency,
  input  logic [4:0]   cfg_write_latency,

  // West: events and error reports
  output logic [7:0]   evt_slot_free,
  output logic [7:0]   evt_row_done,
  output logic [3:0]   evt_drain_ready,
  output logic [3:0]   evt_fill_ready,
  output logic         err_valid,
  output logic         err_uncorrectable,
  output logic [3:0]   err_bank,
  output logic [13:0]  err_row,
  output logic [4:0]   err_beat,
  output logic [5:0]   err_symbol,

  // South: DRAM
  output logic         dram_row_valid,
  output logic [1:0]   dram_row_cmd,
  output logic [3:0]   dram_row_bank,
  output logic [13:0]  dram_row_addr,
  output logic         dram_col_valid,
  output logic         dram_col_write,
  output logic [3:0]   dram_col_bank,
  output logic [2:0]   dram_col_addr,
  output logic [287:0] dram_wdata,
  input  logic [287:0] dram_rdata,

  // North: SIMD streams
  output logic         simd_op_valid,
  input  logic         simd_op_ready,
  output logic [255:0] simd_op_data,
  input  logic         simd_res_valid,
  output logic         simd_res_ready,
  input  logic [255:0] simd_res_data
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Core reset: one register at the partition input. The port registers (the DRAM command valids,
  // simd_op_valid and simd_res_ready) clear from rst_n itself as well, so that they are low from the
  // first cycle of core reset.

  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // Command register and DRAM command pins

  logic        row_valid;
  logic [1:0]  row_cmd;
  logic [3:0]  row_bank;
  logic [13:0] row_addr;
  logic        col_valid;
  logic        col_write;
  logic [3:0]  col_bank;
  logic [2:0]  col_addr;
  logic        col_slot;
  logic [4:0]  read_latency;
  logic [4:0]  write_latency;

  command_receiver u_command (
    .clk              (clk),
    .reset_n          (reset_n),
    .port_reset_n     (rst_n),
    .cmd_row_valid    (cmd_row_valid),
    .cmd_row_cmd      (cmd_row_cmd),
    .cmd_row_bank     (cmd_row_bank),
    .cmd_row_addr     (cmd_row_addr),
    .cmd_col_valid    (cmd_col_valid),
    .cmd_col_write    (cmd_col_write),
    .cmd_col_bank     (cmd_col_bank),
    .cmd_col_addr     (cmd_col_addr),
    .cmd_col_slot     (cmd_col_slot),
    .cfg_read_latency (cfg_read_latency),
    .cfg_write_latency(cfg_write_latency),
    .row_valid        (row_valid),
    .row_cmd          (row_cmd),
    .row_bank         (row_bank),
    .row_addr         (row_addr),
    .col_valid        (col_valid),
    .col_write        (col_write),
    .col_bank         (col_bank),
    .col_addr         (col_addr),
    .col_slot         (col_slot),
    .read_latency     (read_latency),
    .write_latency    (write_latency),
    .dram_row_valid   (dram_row_valid),
    .dram_row_cmd     (dram_row_cmd),
    .dram_row_bank    (dram_row_bank),
    .dram_row_addr    (dram_row_addr),
    .dram_col_valid   (dram_col_valid),
    .dram_col_write   (dram_col_write),
    .dram_col_bank    (dram_col_bank),
    .dram_col_addr    (dram_col_addr)
  );

  // Read return

  logic         fill_valid;
  logic [1:0]   fill_buffer;
  logic         fill_slot;
  logic [5:0]   fill_address;
  logic [255:0] fill_data;
  logic         fill_last;

  read_path #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_read (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .row_valid        (row_valid),
    .row_cmd          (row_cmd),
    .row_bank         (row_bank),
    .row_addr         (row_addr),
    .col_valid        (col_valid),
    .col_write        (col_write),
    .col_bank         (col_bank),
    .col_addr         (col_addr),
    .col_slot         (col_slot),
    .read_latency     (read_latency),
    .dram_rdata       (dram_rdata),
    .fill_valid       (fill_valid),
    .fill_buffer      (fill_buffer),
    .fill_slot        (fill_slot),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .fill_last        (fill_last),
    .err_valid        (err_valid),
    .err_uncorrectable(err_uncorrectable),
    .err_bank         (err_bank),
    .err_row          (err_row),
    .err_beat         (err_beat),
    .err_symbol       (err_symbol)
  );

  // Write drain

  logic                              drain_valid;
  logic [1:0]                        drain_buffer;
  logic [5:0]                        drain_address;
  logic [STAGING_BUFFERS-1:0][255:0] read_data;

  write_path #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_write (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_mode    (test_mode),
    .col_valid    (col_valid),
    .col_write    (col_write),
    .col_group    (col_bank[3:2]),
    .col_addr     (col_addr),
    .col_slot     (col_slot),
    .write_latency(write_latency),
    .drain_valid  (drain_valid),
    .drain_buffer (drain_buffer),
    .drain_address(drain_address),
    .read_data    (read_data),
    .dram_wdata   (dram_wdata)
  );

  // Staging buffers

  logic         operand_request;
  logic [1:0]   operand_buffer;
  logic [5:0]   operand_address;
  logic         operand_grant;
  logic         result_request;
  logic [1:0]   result_buffer;
  logic [5:0]   result_address;
  logic [255:0] result_data;
  logic         result_grant;

  staging_buffers #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_buffers (
    .clk            (clk),
    .fill_valid     (fill_valid),
    .fill_buffer    (fill_buffer),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .drain_valid    (drain_valid),
    .drain_buffer   (drain_buffer),
    .drain_address  (drain_address),
    .operand_request(operand_request),
    .operand_buffer (operand_buffer),
    .operand_address(operand_address),
    .operand_grant  (operand_grant),
    .result_request (result_request),
    .result_buffer  (result_buffer),
    .result_address (result_address),
    .result_data    (result_data),
    .result_grant   (result_grant),
    .read_data      (read_data)
  );

  // Operand stream. Job messages are taken straight from the pins, because a message at the pins
  // in cycle c is in the job list from cycle c+1 and counts in the events of cycle c+1.

  logic       operand_end;
  logic [2:0] operand_end_slot;
  logic [3:0] fill_ready;

  operand_stream #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_operand (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (rst_n),
    .test_mode    (test_mode),
    .job_valid    (cmd_op_valid),
    .job_buffer   (cmd_op_buffer),
    .job_slot     (cmd_op_slot),
    .job_discard  (cmd_op_discard),
    .read_latency (read_latency),
    .fill_last    (fill_last),
    .fill_buffer  (fill_buffer),
    .fill_slot    (fill_slot),
    .read_request (operand_request),
    .read_buffer  (operand_buffer),
    .read_address (operand_address),
    .read_grant   (operand_grant),
    .read_data    (read_data),
    .simd_op_ready(simd_op_ready),
    .simd_op_valid(simd_op_valid),
    .simd_op_data (simd_op_data),
    .job_end      (operand_end),
    .job_end_slot (operand_end_slot),
    .fill_ready   (fill_ready)
  );

  // Result stream

  logic       result_end;
  logic [2:0] result_end_slot;
  logic       result_end_discard;
  logic [3:0] drain_ready;

  result_stream #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_result (
    .clk            (clk),
    .reset_n        (reset_n),
    .port_reset_n   (rst_n),
    .test_mode      (test_mode),
    .job_valid      (cmd_res_valid),
    .job_buffer     (cmd_res_buffer),
    .job_slot       (cmd_res_slot),
    .job_discard    (cmd_res_discard),
    .write_latency  (write_latency),
    .simd_res_valid (simd_res_valid),
    .simd_res_data  (simd_res_data),
    .simd_res_ready (simd_res_ready),
    .write_request  (result_request),
    .write_buffer   (result_buffer),
    .write_address  (result_address),
    .write_data     (result_data),
    .write_grant    (result_grant),
    .job_end        (result_end),
    .job_end_slot   (result_end_slot),
    .job_end_discard(result_end_discard),
    .drain_ready    (drain_ready)
  );

  // Events

  event_registers #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_events (
    .clk               (clk),
    .reset_n           (reset_n),
    .operand_end       (operand_end),
    .operand_end_slot  (operand_end_slot),
    .result_end        (result_end),
    .result_end_slot   (result_end_slot),
    .result_end_discard(result_end_discard),
    .drain_ready       (drain_ready),
    .fill_ready        (fill_ready),
    .evt_slot_free     (evt_slot_free),
    .evt_row_done      (evt_row_done),
    .evt_drain_ready   (evt_drain_ready),
    .evt_fill_ready    (evt_fill_ready)
  );

endmodule

// Kamnik-DMA top: four pseudo-channel partitions under the shared job engine.
// The top registers the host ports, queues descriptors, holds the configuration registers, and
// collects the partitions' error reports into a log that the IEEE 1500 port reads on wrck. The
// engine's issue register drives the four partitions' command ports directly, and the partitions'
// DRAM and SIMD ports are the top's ports.
module kamnik_dma (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           wrck,
  input  logic           wrstn,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [10:0]    scan_in,
  output logic [10:0]    scan_out,
  input  logic           host_mode_req,
  output logic           host_mode_ack,
  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [63:0]    desc_data,
  input  logic           wsp_select_wir,
  input  logic           wsp_capture_wr,
  input  logic           wsp_shift_wr,
  input  logic           wsp_update_wr,
  input  logic           wsp_si,
  output logic           wsp_so,
  output logic           dram_row_valid_pc0,
  output logic [1:0]     dram_row_cmd_pc0,
  output logic [3:0]     dram_row_bank_pc0,
  output logic [13:0]    dram_row_addr_pc0,
  output logic           dram_col_valid_pc0,
  output logic           dram_col_write_pc0,
  output logic [3:0]     dram_col_bank_pc0,
  output logic [2:0]     dram_col_addr_pc0,
  output logic [287:0]   dram_wdata_pc0,
  input  logic [287:0]   dram_rdata_pc0,
  output logic           simd_op_valid_pc0,
  input  logic           simd_op_ready_pc0,
  output logic [255:0]   simd_op_data_pc0,
  input  logic           simd_res_valid_pc0,
  output logic           simd_res_ready_pc0,
  input  logic [255:0]   simd_res_data_pc0,
  output logic           dram_row_valid_pc1,
  output logic [1:0]     dram_row_cmd_pc1,
  output logic [3:0]     dram_row_bank_pc1,
  output logic [13:0]    dram_row_addr_pc1,
  output logic           dram_col_valid_pc1,
  output logic           dram_col_write_pc1,
  output logic [3:0]     dram_col_bank_pc1,
  output logic [2:0]     dram_col_addr_pc1,
  output logic [287:0]   dram_wdata_pc1,
  input  logic [287:0]   dram_rdata_pc1,
  output logic           simd_op_valid_pc1,
  input  logic           simd_op_ready_pc1,
  output logic [255:0]   simd_op_data_pc1,
  input  logic           simd_res_valid_pc1,
  output logic           simd_res_ready_pc1,
  input  logic [255:0]   simd_res_data_pc1,
  output logic           dram_row_valid_pc2,
  output logic [1:0]     dram_row_cmd_pc2,
  output logic [3:0]     dram_row_bank_pc2,
  output logic [13:0]    dram_row_addr_pc2,
  output logic           dram_col_valid_pc2,
  output logic           dram_col_write_pc2,
  output logic [3:0]     dram_col_bank_pc2,
  output logic [2:0]     dram_col_addr_pc2,
  output logic [287:0]   dram_wdata_pc2,
  input  logic [287:0]   dram_rdata_pc2,
  output logic           simd_op_valid_pc2,
  input  logic           simd_op_ready_pc2,
  output logic [255:0]   simd_op_data_pc2,
  input  logic           simd_res_valid_pc2,
  output logic           simd_res_ready_pc2,
  input  logic [255:0]   simd_res_data_pc2,
  output logic           dram_row_valid_pc3,
  output logic [1:0]     dram_row_cmd_pc3,
  output logic [3:0]     dram_row_bank_pc3,
  output logic [13:0]    dram_row_addr_pc3,
  output logic           dram_col_valid_pc3,
  output logic           dram_col_write_pc3,
  output logic [3:0]     dram_col_bank_pc3,
  output logic [2:0]     dram_col_addr_pc3,
  output logic [287:0]   dram_wdata_pc3,
  input  logic [287:0]   dram_rdata_pc3,
  output logic           simd_op_valid_pc3,
  input  logic           simd_op_ready_pc3,
  output logic [255:0]   simd_op_data_pc3,
  input  logic           simd_res_valid_pc3,
  output logic           simd_res_ready_pc3,
  input  logic [255:0]   simd_res_data_pc3
);

  logic [3:0]  partition_reset_n;
  logic        core_reset_n;
  logic        port_reset_n;
  logic        clk_log_reset_n;
  logic        wrck_reset_n;
  logic        wrck_log_reset_n;

  logic        host_request;

  logic        packet_valid;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;
  logic        head_valid;
  logic [63:0] head_descriptor;
  logic        head_dispatch;

  logic [7:0]  cfg_trcd;
  logic [7:0]  cfg_trp;
  logic [7:0]  cfg_tras;
  logic [7:0]  cfg_trc;
  logic [7:0]  cfg_trrd;
  logic [7:0]  cfg_tccd_s;
  logic [7:0]  cfg_tccd_l;
  logic [7:0]  cfg_twr;
  logic [7:0]  cfg_trtp;
  logic [4:0]  cfg_read_latency;
  logic [4:0]  cfg_write_latency;
  logic [9:0]  cfg_trfc;
  logic [3:0]  cfg_group_enable;
  logic [3:0]  cfg_buffer_split;
  logic        clear_counters;
  logic        clear_overflow;

  logic        cmd_row_valid;
  logic [1:0]  cmd_row_cmd;
  logic [3:0]  cmd_row_bank;
  logic [13:0] cmd_row_addr;
  logic        cmd_col_valid;
  logic        cmd_col_write;
  logic [3:0]  cmd_col_bank;
  logic [2:0]  cmd_col_addr;
  logic        cmd_col_slot;
  logic        cmd_op_valid;
  logic [1:0]  cmd_op_buffer;
  logic        cmd_op_slot;
  logic        cmd_op_discard;
  logic        cmd_res_valid;
  logic [1:0]  cmd_res_buffer;
  logic        cmd_res_slot;
  logic        cmd_res_discard;

  logic [7:0]  evt_slot_free_pc0;
  logic [7:0]  evt_slot_free_pc1;
  logic [7:0]  evt_slot_free_pc2;
  logic [7:0]  evt_slot_free_pc3;
  logic [7:0]  evt_row_done_pc0;
  logic [7:0]  evt_row_done_pc1;
  logic [7:0]  evt_row_done_pc2;
  logic [7:0]  evt_row_done_pc3;
  logic [3:0]  evt_drain_ready_pc0;
  logic [3:0]  evt_drain_ready_pc1;
  logic [3:0]  evt_drain_ready_pc2;
  logic [3:0]  evt_drain_ready_pc3;
  logic [3:0]  evt_fill_ready_pc0;
  logic [3:0]  evt_fill_ready_pc1;
  logic [3:0]  evt_fill_ready_pc2;
  logic [3:0]  evt_fill_ready_pc3;

  logic        retired_valid;
  logic [3:0]  retired_bank;
  logic [13:0] retired_row;
  logic        retired_direction;

  logic [3:0]       err_valid;
  logic [3:0]       err_uncorrectable;
  logic [3:0][3:0]  err_bank;
  logic [3:0][13:0] err_row;
  logic [3:0][4:0]  err_beat;
  logic [3:0][5:0]  err_symbol;

  logic        log_ready;
  logic        log_write;
  logic [45:0] log_entry;
  logic        overflow;
  logic        wrck_log_valid;
  logic [45:0] wrck_log_entry;
  logic        wrck_overflow;
  logic        wrck_log_read;

  // Resets
  reset_control u_reset (
    .clk              (clk),
    .wrck             (wrck),
    .rst_n            (rst_n),
    .wrstn            (wrstn),
    .partition_reset_n(partition_reset_n),
    .core_reset_n     (core_reset_n),
    .port_reset_n     (port_reset_n),
    .clk_log_reset_n  (clk_log_reset_n),
    .wrck_reset_n     (wrck_reset_n),
    .wrck_log_reset_n (wrck_log_reset_n)
  );

  // Host request pin register
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      host_request <= 1'b0;
    else
      host_request <= host_mode_req;
  end

  // Descriptor ingress and queue
  descriptor_queue u_queue (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_reset_n   (port_reset_n),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .packet_valid   (packet_valid),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .head_valid     (head_valid),
    .head_descriptor(head_descriptor),
    .head_dispatch  (head_dispatch)
  );

  // Configuration registers
  config_registers u_config (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .write_valid      (packet_valid),
    .write_address    (packet_address),
    .write_data       (packet_data),
    .cfg_trcd         (cfg_trcd),
    .cfg_trp          (cfg_trp),
    .cfg_tras         (cfg_tras),
    .cfg_trc          (cfg_trc),
    .cfg_trrd         (cfg_trrd),
    .cfg_tccd_s       (cfg_tccd_s),
    .cfg_tccd_l       (cfg_tccd_l),
    .cfg_twr          (cfg_twr),
    .cfg_trtp         (cfg_trtp),
    .cfg_read_latency (cfg_read_latency),
    .cfg_write_latency(cfg_write_latency),
    .cfg_trfc         (cfg_trfc),
    .cfg_group_enable (cfg_group_enable),
    .cfg_buffer_split (cfg_buffer_split),
    .clear_counters   (clear_counters),
    .clear_overflow   (clear_overflow)
  );

  // Job engine and issue register
  job_engine u_engine (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .port_reset_n       (port_reset_n),
    .test_mode          (test_mode),
    .head_valid         (head_valid),
    .head_descriptor    (head_descriptor),
    .head_dispatch      (head_dispatch),
    .cfg_trcd           (cfg_trcd),
    .cfg_trp            (cfg_trp),
    .cfg_tras           (cfg_tras),
    .cfg_trc            (cfg_trc),
    .cfg_trrd           (cfg_trrd),
    .cfg_tccd_s         (cfg_tccd_s),
    .cfg_tccd_l         (cfg_tccd_l),
    .cfg_twr            (cfg_twr),
    .cfg_trtp           (cfg_trtp),
    .cfg_read_latency   (cfg_read_latency),
    .cfg_write_latency  (cfg_write_latency),
    .cfg_trfc           (cfg_trfc),
    .cfg_group_enable   (cfg_group_enable),
    .cfg_buffer_split   (cfg_buffer_split),
    .host_request       (host_request),
    .host_mode_ack      (host_mode_ack),
    .evt_slot_free_pc0  (evt_slot_free_pc0),
    .evt_slot_free_pc1  (evt_slot_free_pc1),
    .evt_slot_free_pc2  (evt_slot_free_pc2),
    .evt_slot_free_pc3  (evt_slot_free_pc3),
    .evt_row_done_pc0   (evt_row_done_pc0),
    .evt_row_done_pc1   (evt_row_done_pc1),
    .evt_row_done_pc2   (evt_row_done_pc2),
    .evt_row_done_pc3   (evt_row_done_pc3),
    .evt_drain_ready_pc0(evt_drain_ready_pc0),
    .evt_drain_ready_pc1(evt_drain_ready_pc1),
    .evt_drain_ready_pc2(evt_drain_ready_pc2),
    .evt_drain_ready_pc3(evt_drain_ready_pc3),
    .evt_fill_ready_pc0 (evt_fill_ready_pc0),
    .evt_fill_ready_pc1 (evt_fill_ready_pc1),
    .evt_fill_ready_pc2 (evt_fill_ready_pc2),
    .evt_fill_ready_pc3 (evt_fill_ready_pc3),
    .cmd_row_valid      (cmd_row_valid),
    .cmd_row_cmd        (cmd_row_cmd),
    .cmd_row_bank       (cmd_row_bank),
    .cmd_row_addr       (cmd_row_addr),
    .cmd_col_valid      (cmd_col_valid),
    .cmd_col_write      (cmd_col_write),
    .cmd_col_bank       (cmd_col_bank),
    .cmd_col_addr       (cmd_col_addr),
    .cmd_col_slot       (cmd_col_slot),
    .cmd_op_valid       (cmd_op_valid),
    .cmd_op_buffer      (cmd_op_buffer),
    .cmd_op_slot        (cmd_op_slot),
    .cmd_op_discard     (cmd_op_discard),
    .cmd_res_valid      (cmd_res_valid),
    .cmd_res_buffer     (cmd_res_buffer),
    .cmd_res_slot       (cmd_res_slot),
    .cmd_res_discard    (cmd_res_discard),
    .retired_valid      (retired_valid),
    .retired_bank       (retired_bank),
    .retired_row        (retired_row),
    .retired_direction  (retired_direction)
  );

  // Partition pc0
  kamnik_channel u_channel0 (
    .clk              (clk),
    .rst_n            (partition_reset_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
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
    .evt_slot_free    (evt_slot_free_pc0),
    .evt_row_done     (evt_row_done_pc0),
    .evt_drain_ready  (evt_drain_ready_pc0),
    .evt_fill_ready   (evt_fill_ready_pc0),
    .err_valid        (err_valid[0]),
    .err_uncorrectable(err_uncorrectable[0]),
    .err_bank         (err_bank[0]),
    .err_row          (err_row[0]),
    .err_beat         (err_beat[0]),
    .err_symbol       (err_symbol[0]),
    .dram_row_valid   (dram_row_valid_pc0),
    .dram_row_cmd     (dram_row_cmd_pc0),
    .dram_row_bank    (dram_row_bank_pc0),
    .dram_row_addr    (dram_row_addr_pc0),
    .dram_col_valid   (dram_col_valid_pc0),
    .dram_col_write   (dram_col_write_pc0),
    .dram_col_bank    (dram_col_bank_pc0),
    .dram_col_addr    (dram_col_addr_pc0),
    .dram_wdata       (dram_wdata_pc0),
    .dram_rdata       (dram_rdata_pc0),
    .simd_op_valid    (simd_op_valid_pc0),
    .simd_op_ready    (simd_op_ready_pc0),
    .simd_op_data     (simd_op_data_pc0),
    .simd_res_valid   (simd_res_valid_pc0),
    .simd_res_ready   (simd_res_ready_pc0),
    .simd_res_data    (simd_res_data_pc0)
  );

  // Partition pc1
  kamnik_channel u_channel1 (
    .clk              (clk),
    .rst_n            (partition_reset_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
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
    .evt_slot_free    (evt_slot_free_pc1),
    .evt_row_done     (evt_row_done_pc1),
    .evt_drain_ready  (evt_drain_ready_pc1),
    .evt_fill_ready   (evt_fill_ready_pc1),
    .err_valid        (err_valid[1]),
    .err_uncorrectable(err_uncorrectable[1]),
    .err_bank         (err_bank[1]),
    .err_row          (err_row[1]),
    .err_beat         (err_beat[1]),
    .err_symbol       (err_symbol[1]),
    .dram_row_valid   (dram_row_valid_pc1),
    .dram_row_cmd     (dram_row_cmd_pc1),
    .dram_row_bank    (dram_row_bank_pc1),
    .dram_row_addr    (dram_row_addr_pc1),
    .dram_col_valid   (dram_col_valid_pc1),
    .dram_col_write   (dram_col_write_pc1),
    .dram_col_bank    (dram_col_bank_pc1),
    .dram_col_addr    (dram_col_addr_pc1),
    .dram_wdata       (dram_wdata_pc1),
    .dram_rdata       (dram_rdata_pc1),
    .simd_op_valid    (simd_op_valid_pc1),
    .simd_op_ready    (simd_op_ready_pc1),
    .simd_op_data     (simd_op_data_pc1),
    .simd_res_valid   (simd_res_valid_pc1),
    .simd_res_ready   (simd_res_ready_pc1),
    .simd_res_data    (simd_res_data_pc1)
  );

  // Partition pc2
  kamnik_channel u_channel2 (
    .clk              (clk),
    .rst_n            (partition_reset_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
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
    .evt_slot_free    (evt_slot_free_pc2),
    .evt_row_done     (evt_row_done_pc2),
    .evt_drain_ready  (evt_drain_ready_pc2),
    .evt_fill_ready   (evt_fill_ready_pc2),
    .err_valid        (err_valid[2]),
    .err_uncorrectable(err_uncorrectable[2]),
    .err_bank         (err_bank[2]),
    .err_row          (err_row[2]),
    .err_beat         (err_beat[2]),
    .err_symbol       (err_symbol[2]),
    .dram_row_valid   (dram_row_valid_pc2),
    .dram_row_cmd     (dram_row_cmd_pc2),
    .dram_row_bank    (dram_row_bank_pc2),
    .dram_row_addr    (dram_row_addr_pc2),
    .dram_col_valid   (dram_col_valid_pc2),
    .dram_col_write   (dram_col_write_pc2),
    .dram_col_bank    (dram_col_bank_pc2),
    .dram_col_addr    (dram_col_addr_pc2),
    .dram_wdata       (dram_wdata_pc2),
    .dram_rdata       (dram_rdata_pc2),
    .simd_op_valid    (simd_op_valid_pc2),
    .simd_op_ready    (simd_op_ready_pc2),
    .simd_op_data     (simd_op_data_pc2),
    .simd_res_valid   (simd_res_valid_pc2),
    .simd_res_ready   (simd_res_ready_pc2),
    .simd_res_data    (simd_res_data_pc2)
  );

  // Partition pc3
  kamnik_channel u_channel3 (
    .clk              (clk),
    .rst_n            (partition_reset_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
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
    .evt_slot_free    (evt_slot_free_pc3),
    .evt_row_done     (evt_row_done_pc3),
    .evt_drain_ready  (evt_drain_ready_pc3),
    .evt_fill_ready   (evt_fill_ready_pc3),
    .err_valid        (err_valid[3]),
    .err_uncorrectable(err_uncorrectable[3]),
    .err_bank         (err_bank[3]),
    .err_row          (err_row[3]),
    .err_beat         (err_beat[3]),
    .err_symbol       (err_symbol[3]),
    .dram_row_valid   (dram_row_valid_pc3),
    .dram_row_cmd     (dram_row_cmd_pc3),
    .dram_row_bank    (dram_row_bank_pc3),
    .dram_row_addr    (dram_row_addr_pc3),
    .dram_col_valid   (dram_col_valid_pc3),
    .dram_col_write   (dram_col_write_pc3),
    .dram_col_bank    (dram_col_bank_pc3),
    .dram_col_addr    (dram_col_addr_pc3),
    .dram_wdata       (dram_wdata_pc3),
    .dram_rdata       (dram_rdata_pc3),
    .simd_op_valid    (simd_op_valid_pc3),
    .simd_op_ready    (simd_op_ready_pc3),
    .simd_op_data     (simd_op_data_pc3),
    .simd_res_valid   (simd_res_valid_pc3),
    .simd_res_ready   (simd_res_ready_pc3),
    .simd_res_data    (simd_res_data_pc3)
  );

  // Error collector and log
  error_collector u_collector (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .log_rst_n        (clk_log_reset_n),
    .test_mode        (test_mode),
    .err_valid        (err_valid),
    .err_uncorrectable(err_uncorrectable),
    .err_bank         (err_bank),
    .err_row          (err_row),
    .err_beat         (err_beat),
    .err_symbol       (err_symbol),
    .retired_valid    (retired_valid),
    .retired_bank     (retired_bank),
    .retired_row      (retired_row),
    .retired_direction(retired_direction),
    .clear_counters   (clear_counters),
    .clear_overflow   (clear_overflow),
    .log_ready        (log_ready),
    .log_write        (log_write),
    .log_entry        (log_entry),
    .overflow         (overflow)
  );

  error_log u_log (
    .clk          (clk),
    .clk_rst_n    (clk_log_reset_n),
    .write        (log_write),
    .write_entry  (log_entry),
    .ready        (log_ready),
    .overflow     (overflow),
    .wrck         (wrck),
    .wrck_rst_n   (wrck_log_reset_n),
    .read         (wrck_log_read),
    .entry_valid  (wrck_log_valid),
    .entry        (wrck_log_entry),
    .wrck_overflow(wrck_overflow)
  );

  // IEEE 1500 wrapper
  wrapper_1500 u_wrapper (
    .wrck          (wrck),
    .rst_n         (wrck_reset_n),
    .data_rst_n    (wrck_log_reset_n),
    .wsp_select_wir(wsp_select_wir),
    .wsp_capture_wr(wsp_capture_wr),
    .wsp_shift_wr  (wsp_shift_wr),
    .wsp_update_wr (wsp_update_wr),
    .wsp_si        (wsp_si),
    .wsp_so        (wsp_so),
    .log_valid     (wrck_log_valid),
    .log_entry     (wrck_log_entry),
    .log_overflow  (wrck_overflow),
    .log_read      (wrck_log_read)
  );

  // Top chains are inserted after synthesis
  assign scan_out[10:8] = 3'b000;

endmodule

// Job engine: dispatch, slot reservation, command decision and the issue register
//
// Every decision of cycle t is loaded only into the issue register, which drives the partitions'
// cmd_ ports in cycle t+1 and, from there, updates the queues, slot states, timers and bookings
// one cycle late. In cycle t each of those keeps its flags for both outcomes (without the command,
// and with it, from the configuration of cycle t), so in cycle t+1 the issue register only selects.
// The partitions' events and the host request enter the decision last: a few gates from the
// evt_ pins to the issue register and to the sticky event flags of the slots.
module job_engine #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,
  input  logic        test_mode,
  input  logic        head_valid,
  // Kind, the ignored fields and bits 15:14 of the descriptor are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        head_dispatch,
  input  logic [7:0]  cfg_trcd,
  input  logic [7:0]  cfg_trp,
  input  logic [7:0]  cfg_tras,
  input  logic [7:0]  cfg_trc,
  input  logic [7:0]  cfg_trrd,
  input  logic [7:0]  cfg_tccd_s,
  input  logic [7:0]  cfg_tccd_l,
  input  logic [7:0]  cfg_twr,
  input  logic [7:0]  cfg_trtp,
  input  logic [4:0]  cfg_read_latency,
  input  logic [4:0]  cfg_write_latency,
  input  logic [9:0]  cfg_trfc,
  input  logic [3:0]  cfg_group_enable,
  input  logic [3:0]  cfg_buffer_split,
  input  logic        host_request,
  output logic        host_mode_ack,
  input  logic [7:0]  evt_slot_free_pc0,
  input  logic [7:0]  evt_slot_free_pc1,
  input  logic [7:0]  evt_slot_free_pc2,
  input  logic [7:0]  evt_slot_free_pc3,
  input  logic [7:0]  evt_row_done_pc0,
  input  logic [7:0]  evt_row_done_pc1,
  input  logic [7:0]  evt_row_done_pc2,
  input  logic [7:0]  evt_row_done_pc3,
  input  logic [3:0]  evt_drain_ready_pc0,
  input  logic [3:0]  evt_drain_ready_pc1,
  input  logic [3:0]  evt_drain_ready_pc2,
  input  logic [3:0]  evt_drain_ready_pc3,
  input  logic [3:0]  evt_fill_ready_pc0,
  input  logic [3:0]  evt_fill_ready_pc1,
  input  logic [3:0]  evt_fill_ready_pc2,
  input  logic [3:0]  evt_fill_ready_pc3,
  output logic        cmd_row_valid,
  output logic [1:0]  cmd_row_cmd,
  output logic [3:0]  cmd_row_bank,
  output logic [13:0] cmd_row_addr,
  output logic        cmd_col_valid,
  output logic        cmd_col_write,
  output logic [3:0]  cmd_col_bank,
  output logic [2:0]  cmd_col_addr,
  output logic        cmd_col_slot,
  output logic        cmd_op_valid,
  output logic [1:0]  cmd_op_buffer,
  output logic        cmd_op_slot,
  output logic        cmd_op_discard,
  output logic        cmd_res_valid,
  output logic [1:0]  cmd_res_buffer,
  output logic        cmd_res_slot,
  output logic        cmd_res_discard,
  output logic        retired_valid,
  output logic [3:0]  retired_bank,
  output logic [13:0] retired_row,
  output logic        retired_direction
);

  function automatic logic [1:0] buffer_of(input logic [1:0] group);
    return 2'(32'(group) % STAGING_BUFFERS);
  endfunction

  // Issue register, beside its cmd_ outputs
  logic [3:0] issued_activate;
  logic [3:0] issued_precharge;
  logic       issued_precharge_all;
  logic [3:0] issued_column;
  logic [1:0] issued_read_group;
  logic [1:0] issued_result_group;
  logic [1:0] issued_column_buffer;
  logic       issued_drain_end;

  assign issued_column_buffer = buffer_of(cmd_col_bank[3:2]);
  assign issued_drain_end = cmd_col_valid & cmd_col_write & (cmd_col_addr == 3'd7);

  // Descriptor at the head
  logic        descriptor_write;
  logic [1:0]  descriptor_group;
  logic [1:0]  descriptor_bank;
  logic [13:0] descriptor_row;
  logic        retire;

  assign descriptor_write = head_descriptor[62];
  assign descriptor_group = head_descriptor[19:18];
  assign descriptor_bank = head_descriptor[17:16];
  assign descriptor_row = head_descriptor[13:0];
  assign retire = !cfg_group_enable[descriptor_group];

  // Reservation queues
  logic       read_queue_full;
  logic       read_head_valid;
  logic [1:0] read_head_group;
  logic       read_head_discard;
  logic       result_queue_full;
  logic       result_head_valid;
  logic [1:0] result_head_group;
  logic       result_head_discard;

  reservation_queue u_read_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (head_dispatch & !descriptor_write),
    .push_group  (descriptor_group),
    .push_discard(retire),
    .issued_grant(cmd_op_valid),
    .full        (read_queue_full),
    .head_valid  (read_head_valid),
    .head_group  (read_head_group),
    .head_discard(read_head_discard)
  );

  reservation_queue u_result_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (head_dispatch & descriptor_write),
    .push_group  (descriptor_group),
    .push_discard(retire),
    .issued_grant(cmd_res_valid),
    .full        (result_queue_full),
    .head_valid  (result_head_valid),
    .head_group  (result_head_group),
    .head_discard(result_head_discard)
  );

  // Group queues
  logic [2*STAGING_BUFFERS-1:0] row_done_seen;
  logic [3:0]       group_full;
  logic [3:0]       job_valid;
  logic [3:0]       job_write;
  logic [3:0][1:0]  job_bank;
  logic [3:0][13:0] job_row;
  logic [3:0]       job_has_slot;
  logic [3:0]       job_slot;
  logic [3:0]       job_opened;
  logic [3:0][3:0]  job_columns;

  for (genvar g = 0; g < 4; g++) begin : g_group
    group_queue u_queue (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_mode               (test_mode),
      .push                    (head_dispatch & !retire & (descriptor_group == 2'(g))),
      .push_write              (descriptor_write),
      .push_bank               (descriptor_bank),
      .push_row                (descriptor_row),
      .issued_activate         (issued_activate[g]),
      .issued_column           (issued_column[g]),
      .issued_precharge        (issued_precharge[g]),
      .issued_precharge_all    (issued_precharge_all),
      .issued_read_slot_given  (cmd_op_valid & !cmd_op_discard & (issued_read_group == 2'(g))),
      .issued_read_slot        (cmd_op_slot),
      .issued_result_slot_given(cmd_res_valid & !cmd_res_discard & (issued_result_group == 2'(g))),
      .issued_result_slot      (cmd_res_slot),
      .buffer_split            (cfg_buffer_split[buffer_of(2'(g))]),
      .row_done_seen           (row_done_seen[2*buffer_of(2'(g)) +: 2]),
      .full                    (group_full[g]),
      .head_valid              (job_valid[g]),
      .head_write              (job_write[g]),
      .head_bank               (job_bank[g]),
      .head_row                (job_row[g]),
      .head_has_slot           (job_has_slot[g]),
      .head_slot               (job_slot[g]),
      .head_opened             (job_opened[g]),
      .head_columns            (job_columns[g])
    );
  end

  // Dispatch, with the queue sizes at the start of the cycle
  logic reservation_full;

  assign reservation_full = descriptor_write ? result_queue_full : read_queue_full;
  assign head_dispatch = rst_n & head_valid & !reservation_full & (retire | !group_full[descriptor_group]);

  assign retired_valid = head_dispatch & retire;
  assign retired_bank = {descriptor_group, descriptor_bank};
  assign retired_row = descriptor_row;
  assign retired_direction = descriptor_write;

  // Slots
  logic [3:0][7:0]               slot_free_events;
  logic [3:0][7:0]               row_done_events;
  logic [3:0][3:0]               drain_ready_events;
  logic [3:0][3:0]               fill_ready_events;
  logic [1:0]                    read_buffer;
  logic [1:0]                    result_buffer;
  logic                          read_grant;
  logic                          read_slot;
  logic                          result_grant;
  logic                          result_slot;
  logic [2*STAGING_BUFFERS-1:0]  row_complete;

  assign slot_free_events = {evt_slot_free_pc3, evt_slot_free_pc2, evt_slot_free_pc1, evt_slot_free_pc0};
  assign row_done_events = {evt_row_done_pc3, evt_row_done_pc2, evt_row_done_pc1, evt_row_done_pc0};
  assign drain_ready_events = {evt_drain_ready_pc3, evt_drain_ready_pc2, evt_drain_ready_pc1, evt_drain_ready_pc0};
  assign fill_ready_events = {evt_fill_ready_pc3, evt_fill_ready_pc2, evt_fill_ready_pc1, evt_fill_ready_pc0};
  assign read_buffer = buffer_of(read_head_group);
  assign result_buffer = buffer_of(result_head_group);

  slot_tracker #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_slots (
    .clk                  (clk),
    .rst_n                (rst_n),
    .slot_free_events     (slot_free_events),
    .row_done_events      (row_done_events),
    .issued_read          (cmd_op_valid),
    .issued_read_buffer   (cmd_op_buffer),
    .issued_read_slot     (cmd_op_slot),
    .issued_result        (cmd_res_valid),
    .issued_result_buffer (cmd_res_buffer),
    .issued_result_slot   (cmd_res_slot),
    .issued_result_discard(cmd_res_discard),
    .issued_drain_end     (issued_drain_end),
    .issued_drain_buffer  (issued_column_buffer),
    .issued_drain_slot    (cmd_col_slot),
    .read_request         (read_head_valid),
    .read_buffer          (read_buffer),
    .result_request       (result_head_valid),
    .result_buffer        (result_buffer),
    .buffer_split         (cfg_buffer_split),
    .read_grant           (read_grant),
    .read_slot            (read_slot),
    .result_grant         (result_grant),
    .result_slot          (result_slot),
    .row_complete         (row_complete),
    .row_done_seen        (row_done_seen)
  );

  // Timers and bookings
  logic [15:0]                activate_ready;
  logic                       activate_spacing_ready;
  logic [3:0]                 active_time_ready;
  logic [3:0]                 column_delay_ready;
  logic [3:0]                 close_ready;
  logic [3:0]                 group_column_ready;
  logic                       read_column_ready;
  logic                       write_column_ready;
  logic [STAGING_BUFFERS-1:0] read_free;
  logic [STAGING_BUFFERS-1:0] write_free;

  bank_timers u_timers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_trcd              (cfg_trcd),
    .cfg_trp               (cfg_trp),
    .cfg_tras              (cfg_tras),
    .cfg_trc               (cfg_trc),
    .cfg_trrd              (cfg_trrd),
    .cfg_tccd_s            (cfg_tccd_s),
    .cfg_tccd_l            (cfg_tccd_l),
    .cfg_twr               (cfg_twr),
    .cfg_trtp              (cfg_trtp),
    .cfg_write_latency     (cfg_write_latency),
    .issued_activate       (issued_activate),
    .issued_precharge      (issued_precharge),
    .issued_precharge_all  (issued_precharge_all),
    .issued_row_bank       (cmd_row_bank[1:0]),
    .issued_column         (issued_column),
    .issued_write          (cmd_col_write),
    .activate_ready        (activate_ready),
    .activate_spacing_ready(activate_spacing_ready),
    .active_time_ready     (active_time_ready),
    .column_delay_ready    (column_delay_ready),
    .close_ready           (close_ready),
    .group_column_ready    (group_column_ready),
    .read_column_ready     (read_column_ready),
    .write_column_ready    (write_column_ready)
  );

  port_booking #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_booking (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_read_latency (cfg_read_latency),
    .cfg_write_latency(cfg_write_latency),
    .issued_column    (cmd_col_valid),
    .issued_write     (cmd_col_write),
    .issued_buffer    (issued_column_buffer),
    .read_free        (read_free),
    .write_free       (write_free)
  );

  // Host mode and recovery
  logic commands_allowed;
  logic precharge_all;

  host_control u_host (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_reset_n     (port_reset_n),
    .host_request     (host_request),
    .close_ready      (&(active_time_ready & close_ready)),
    .cfg_trp          (cfg_trp),
    .cfg_tras         (cfg_tras),
    .cfg_twr          (cfg_twr),
    .cfg_trtp         (cfg_trtp),
    .cfg_write_latency(cfg_write_latency),
    .cfg_trfc         (cfg_trfc),
    .commands_allowed (commands_allowed),
    .precharge_all    (precharge_all),
    .host_mode_ack    (host_mode_ack)
  );

  // Decision
  logic        row_valid;
  logic [1:0]  row_command;
  logic [3:0]  row_bank;
  logic [13:0] row_address;
  logic [3:0]  row_activate;
  logic [3:0]  row_precharge;
  logic        column_valid;
  logic        column_write;
  logic [3:0]  column_bank;
  logic [2:0]  column_address;
  logic        column_slot;
  logic [3:0]  column_group;

  command_scheduler #(
    .STAGING_BUFFERS(STAGING_BUFFERS)
  ) u_scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .head_valid            (job_valid),
    .head_write            (job_write),
    .head_bank             (job_bank),
    .head_row              (job_row),
    .head_has_slot         (job_has_slot),
    .head_slot             (job_slot),
    .head_opened           (job_opened),
    .head_columns          (job_columns),
    .activate_ready        (activate_ready),
    .activate_spacing_ready(activate_spacing_ready),
    .active_time_ready     (active_time_ready),
    .column_delay_ready    (column_delay_ready),
    .close_ready           (close_ready),
    .group_column_ready    (group_column_ready),
    .read_column_ready     (read_column_ready),
    .write_column_ready    (write_column_ready),
    .read_free             (read_free),
    .write_free            (write_free),
    .commands_allowed      (commands_allowed),
    .precharge_all         (precharge_all),
    .host_request          (host_request),
    .row_complete          (row_complete),
    .drain_ready_events    (drain_ready_events),
    .fill_ready_events     (fill_ready_events),
    .row_valid             (row_valid),
    .row_command           (row_command),
    .row_bank              (row_bank),
    .row_address           (row_address),
    .row_activate          (row_activate),
    .row_precharge         (row_precharge),
    .column_valid          (column_valid),
    .column_write          (column_write),
    .column_bank           (column_bank),
    .column_address        (column_address),
    .column_slot           (column_slot),
    .column_group          (column_group)
  );

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_row_valid <= 1'b0;
      cmd_row_cmd <= 2'd0;
      cmd_row_bank <= 4'd0;
      cmd_row_addr <= 14'd0;
      cmd_col_valid <= 1'b0;
      cmd_col_write <= 1'b0;
      cmd_col_bank <= 4'd0;
      cmd_col_addr <= 3'd0;
      cmd_col_slot <= 1'b0;
      cmd_op_valid <= 1'b0;
      cmd_op_buffer <= 2'd0;
      cmd_op_slot <= 1'b0;
      cmd_op_discard <= 1'b0;
      cmd_res_valid <= 1'b0;
      cmd_res_buffer <= 2'd0;
      cmd_res_slot <= 1'b0;
      cmd_res_discard <= 1'b0;
      issued_activate <= 4'd0;
      issued_precharge <= 4'd0;
      issued_precharge_all <= 1'b0;
      issued_column <= 4'd0;
      issued_read_group <= 2'd0;
      issued_result_group <= 2'd0;
    end else begin
      cmd_row_valid <= row_valid;
      cmd_row_cmd <= row_command;
      cmd_row_bank <= row_bank;
      cmd_row_addr <= row_address;
      cmd_col_valid <= column_valid;
      cmd_col_write <= column_write;
      cmd_col_bank <= column_bank;
      cmd_col_addr <= column_address;
      cmd_col_slot <= column_slot;
      cmd_op_valid <= read_grant;
      cmd_op_buffer <= read_buffer;
      cmd_op_slot <= read_slot;
      cmd_op_discard <= read_head_discard;
      cmd_res_valid <= result_grant;
      cmd_res_buffer <= result_buffer;
      cmd_res_slot <= result_slot;
      cmd_res_discard <= result_head_discard;
      issued_activate <= row_activate;
      issued_precharge <= row_precharge;
      issued_precharge_all <= precharge_all;
      issued_column <= column_group;
      issued_read_group <= read_head_group;
      issued_result_group <= result_head_group;
    end
  end

endmodule

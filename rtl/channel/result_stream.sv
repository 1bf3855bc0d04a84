// Result stream: pin register, four-beat result FIFO, result jobs and the buffer fill
//
// An accepted beat sits one cycle in the pin register and then enters the FIFO. The oldest result
// job writes the FIFO head to its slot whenever the buffer port is free (a discarded job drops it),
// and simd_res_ready is raised only when the FIFO and the pin register will hold at most three
// beats. From the jobs as they stand at the end of each cycle we also derive, per buffer, whether
// a write drain may start.
module result_stream #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         test_mode,

  // Job message at the pins
  input  logic         job_valid,
  input  logic [1:0]   job_buffer,
  input  logic         job_slot,
  input  logic         job_discard,

  input  logic [4:0]   write_latency,

  // SIMD result port
  input  logic         simd_res_valid,
  input  logic [255:0] simd_res_data,
  output logic         simd_res_ready,

  // Buffer port
  output logic         write_request,
  output logic [1:0]   write_buffer,
  output logic [5:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_grant,

  // Job end, for evt_row_done and evt_slot_free
  output logic         job_end,
  output logic [2:0]   job_end_slot,
  output logic         job_end_discard,

  // evt_drain_ready for the next cycle
  output logic [3:0]   drain_ready
);

  localparam int SLOTS = 2 * STAGING_BUFFERS;

  typedef struct packed {
    logic [1:0] buffer;
    logic       slot;
    logic       discard;
  } job_t;

  // Pin register

  logic         accept;
  logic         pin_full;
  logic [255:0] pin_data;
  logic         pin_clk;

  // simd_res_valid also feeds the ready register directly, because ready in the next cycle counts
  // the beat accepted in this one.
  assign accept = simd_res_valid & simd_res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pin_full <= 1'b0;
    else
      pin_full <= accept;
  end

  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk)
    pin_data <= simd_res_data;

  // FIFO

  logic                  take;
  logic [3:0]            beat_valid;
  logic [255:0]          beat_head;
  logic [3:0]            beat_next_valid;

  shift_fifo #(
    .WIDTH(256),
    .DEPTH(4)
  ) u_beats (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (pin_full),
    .push_data  (pin_data),
    .pop        (take),
    .valid      (beat_valid),
    .head       (beat_head),
    .second     (),
    .next_valid (beat_next_valid),
    .next_head  (),
    .next_second()
  );

  // Ready: FIFO and pin register together hold at most three beats in the next cycle

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n)
      simd_res_ready <= 1'b0;
    else
      simd_res_ready <= accept ? ~beat_next_valid[2] : ~beat_next_valid[3];
  end

  // Jobs

  job_t job;
  job_t head_job;
  job_t next_head_job;
  job_t next_second_job;
  logic [SLOTS-1:0] job_present;
  logic [SLOTS-1:0] job_next_present;

  assign job = '{buffer: job_buffer, slot: job_slot, discard: job_discard};

  shift_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(SLOTS)
  ) u_jobs (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (job_valid),
    .push_data  (job),
    .pop        (job_end),
    .valid      (job_present),
    .head       (head_job),
    .second     (),
    .next_valid (job_next_present),
    .next_head  (next_head_job),
    .next_second(next_second_job)
  );

  // Fill

  logic [4:0] beat;
  logic [4:0] next_beat;
  logic       ready_to_take;

  assign ready_to_take = beat_valid[0] & job_present[0];
  assign write_request = ready_to_take & ~head_job.discard;
  assign write_buffer = head_job.buffer;
  assign write_address = {head_job.slot, beat};
  assign write_data = beat_head;
  assign take = ready_to_take & (head_job.discard | write_grant);
  assign job_end = take && beat == 5'd31;
  assign job_end_slot = {head_job.buffer, head_job.slot};
  assign job_end_discard = head_job.discard;

  assign next_beat = take ? beat + 5'd1 : beat;

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat <= '0;
    else
      beat <= next_beat;
  end

  // Write drain start, from the receiving job and the one after it at the end of this cycle. The
  // beat count wraps to zero at the job end, which is the count of the job that follows. A
  // discarded job writes nothing, so it counts as using no buffer.

  logic near_end;

  assign near_end = 6'(next_beat) + 6'(write_latency) >= 6'd31;

  always_comb begin
    drain_ready = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      logic head_here;
      logic second_here;
      head_here = job_next_present[0] && !next_head_job.discard && next_head_job.buffer == 2'(b);
      second_here = job_next_present[1] && !next_second_job.discard && next_second_job.buffer == 2'(b);
      drain_ready[b] = head_here ? near_end : !second_here;
    end
  end

endmodule

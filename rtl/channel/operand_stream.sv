// Operand stream: operand jobs, buffer drain and the four-beat operand FIFO
//
// The oldest operand job reads its row beat by beat once the row is complete in its buffer (a
// discarded job sends zero beats without a read), while the FIFO has room for the beat and the DRAM
// side leaves the port. A beat enters the FIFO the cycle after its read. The FIFO head is the
// simd_op_data register itself, backed by three more entries. From the jobs as they stand at the
// end of each cycle we also derive, per buffer, whether a read row's DRAM fill may start.
module operand_stream #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              port_reset_n,
  input  logic                              test_mode,

  // Job message at the pins
  input  logic                              job_valid,
  input  logic [1:0]                        job_buffer,
  input  logic                              job_slot,
  input  logic                              job_discard,

  input  logic [4:0]                        read_latency,

  // Last fill write of a read row
  input  logic                              fill_last,
  input  logic [1:0]                        fill_buffer,
  input  logic                              fill_slot,

  // Buffer port
  output logic                              read_request,
  output logic [1:0]                        read_buffer,
  output logic [5:0]                        read_address,
  input  logic                              read_grant,
  input  logic [STAGING_BUFFERS-1:0][255:0] read_data,

  // SIMD operand port
  input  logic                              simd_op_ready,
  output logic                              simd_op_valid,
  output logic [255:0]                      simd_op_data,

  // Job end, for evt_slot_free
  output logic                              job_end,
  output logic [2:0]                        job_end_slot,

  // evt_fill_ready for the next cycle
  output logic [3:0]                        fill_ready
);

  localparam int SLOTS = 2 * STAGING_BUFFERS;

  typedef struct packed {
    logic [1:0] buffer;
    logic       slot;
    logic       discard;
  } job_t;

  // Jobs

  job_t job;
  job_t head_job;
  job_t second_job;
  logic [SLOTS-1:0] job_present;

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
    .second     (second_job),
    .next_valid (),
    .next_head  (),
    .next_second()
  );

  // Complete rows. The top issues the bursts of a row in order, so the write of beat 31 marks the
  // whole row as filled.

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0] row_complete;
  logic [2:0]       head_slot;

  assign head_slot = {head_job.buffer, head_job.slot};

  logic [SLOTS-1:0] next_row_complete;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      if (fill_last && {fill_buffer, fill_slot} == 3'(s))
        next_row_complete[s] = 1'b1;
      else if (job_end && !head_job.discard && head_slot == 3'(s))
        next_row_complete[s] = 1'b0;
      else
        next_row_complete[s] = row_complete[s];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      row_complete <= '0;
    else
      row_complete <= next_row_complete;
  end

  // FIFO state

  logic       head_valid;
  logic [2:0] backing_valid;
  logic       read_pending;
  logic       fifo_room;

  // Entries at the start of the cycle plus the read still on its way must stay below four
  assign fifo_room = ~backing_valid[2] & ~(backing_valid[1] & read_pending);

  // Drain

  logic [4:0] beat;
  logic       ready_to_read;
  logic       advance;

  assign ready_to_read = job_present[0] & (head_job.discard | row_complete[head_slot[SLOT_BITS-1:0]]) & fifo_room;
  assign read_request = ready_to_read & ~head_job.discard;
  assign read_buffer = head_job.buffer;
  assign read_address = {head_job.slot, beat};
  assign advance = ready_to_read & (head_job.discard | read_grant);
  assign job_end = advance && beat == 5'd31;
  assign job_end_slot = head_slot;

  logic [4:0] next_beat;

  // The count wraps to zero at the job end, which is the count of the job that follows.
  assign next_beat = advance ? beat + 5'd1 : beat;

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat <= '0;
    else
      beat <= next_beat;
  end

  // Read data select, one cycle after the read; a discarded job selects nothing and so sends zeros

  logic [STAGING_BUFFERS-1:0] data_select;
  logic [255:0]               incoming;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      data_select <= '0;
    end else begin
      read_pending <= advance;
      for (int b = 0; b < STAGING_BUFFERS; b++)
        data_select[b] <= read_request && read_grant && head_job.buffer == 2'(b);
    end
  end

  always_comb begin
    incoming = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++)
      incoming |= read_data[b] & {256{data_select[b]}};
  end

  // FIFO: head register at the pins and three entries behind it

  logic                  pop;
  logic                  head_free;
  logic                  head_load;
  logic                  backing_push;
  logic                  backing_pop;
  logic [255:0]          backing_head;
  logic                  head_clk;

  // simd_op_ready is not registered first, because a beat taken in this cycle must leave the head
  // register at its end.
  assign pop = head_valid & simd_op_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (backing_valid[0] | read_pending);
  assign backing_pop = head_free & backing_valid[0];
  assign backing_push = read_pending & ~(head_free & ~backing_valid[0]);

  shift_fifo #(
    .WIDTH(256),
    .DEPTH(3)
  ) u_backing (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (backing_push),
    .push_data  (incoming),
    .pop        (backing_pop),
    .valid      (backing_valid),
    .head       (backing_head),
    .second     (),
    .next_valid (),
    .next_head  (),
    .next_second()
  );

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= backing_valid[0] | read_pending;
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk)
    simd_op_data <= backing_valid[0] ? backing_head : incoming;

  assign simd_op_valid = head_valid;

  // Fill start. Each slot holds at most one operand job, so the jobs of a buffer are kept per
  // slot, with the slot of the older one when both slots hold a job.

  logic [SLOTS-1:0]           slot_held;
  logic [SLOTS-1:0]           slot_discard;
  logic [STAGING_BUFFERS-1:0] older_slot;
  logic [SLOTS-1:0]           slot_kept;
  logic [SLOTS-1:0]           next_slot_held;
  logic [SLOTS-1:0]           next_slot_discard;
  logic [STAGING_BUFFERS-1:0] next_older_slot;
  logic [2:0]                 job_slot_index;
  logic [2:0]                 second_slot;
  logic                       near_end;

  assign job_slot_index = {job_buffer, job_slot};
  assign second_slot = {second_job.buffer, second_job.slot};
  assign near_end = 6'(next_beat) + 6'(read_latency) >= 6'd25;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic arrives;
      arrives = job_valid && job_slot_index == 3'(s);
      slot_kept[s] = slot_held[s] && !(job_end && head_slot == 3'(s));
      next_slot_held[s] = slot_kept[s] || arrives;
      next_slot_discard[s] = arrives ? job_discard : slot_discard[s];
    end
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      next_older_slot[b] = older_slot[b];
      if (job_valid && job_buffer == 2'(b))
        next_older_slot[b] = next_slot_held[2*b + 1 - int'(job_slot)] ? ~job_slot : job_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_held <= '0;
      slot_discard <= '0;
      older_slot <= '0;
    end else begin
      slot_held <= next_slot_held;
      slot_discard <= next_slot_discard;
      older_slot <= next_older_slot;
    end
  end

  // A filled row holds the fill of its buffer back until, as the oldest job, it has at most
  // RL + 7 beats left to read, unless an unfilled row of the same buffer is older and so drains
  // first. A discarded job has no fill writes, so its row never counts as filled. A job message
  // of this cycle is the youngest job and not filled, so it cannot change the result, and we
  // leave it out to keep the job pins off this path.
  always_comb begin
    fill_ready = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      fill_ready[b] = 1'b1;
      for (int s = 0; s < 2; s++) begin
        int   own;
        int   other;
        logic filled;
        logic oldest;
        logic behind_unfilled;
        own = 2*b + s;
        other = 2*b + 1 - s;
        filled = slot_kept[own] && next_row_complete[own];
        oldest = job_end ? job_present[1] && second_slot == 3'(own) : job_present[0] && head_slot == 3'(own);
        behind_unfilled = slot_kept[other] && !slot_discard[other] && !next_row_complete[other] && older_slot[b] == 1'(1 - s);
        if (filled && !(oldest && near_end) && !behind_unfilled)
          fill_ready[b] = 1'b0;
      end
    end
  end

endmodule

// Row slots of the staging buffers and their reservation
//
// A slot is free, held for the partitions (read rows and discarded rows, freed by evt_slot_free)
// or held for a write drain (result rows, freed by their eighth WR). Per slot and partition a sticky
// flag keeps the events seen since the reservation, and the events of this cycle enter last: a slot
// is free if its state says so, or if every partition's event or sticky flag says so. Reservations
// and drain ends reach the state one cycle after their decision, through the issue register.
module slot_tracker #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0][7:0]              slot_free_events,
  input  logic [3:0][7:0]              row_done_events,
  input  logic                         issued_read,
  input  logic [1:0]                   issued_read_buffer,
  input  logic                         issued_read_slot,
  input  logic                         issued_result,
  input  logic [1:0]                   issued_result_buffer,
  input  logic                         issued_result_slot,
  input  logic                         issued_result_discard,
  input  logic                         issued_drain_end,
  input  logic [1:0]                   issued_drain_buffer,
  input  logic                         issued_drain_slot,
  input  logic                         read_request,
  input  logic [1:0]                   read_buffer,
  input  logic                         result_request,
  input  logic [1:0]                   result_buffer,
  input  logic [3:0]                   buffer_split,
  output logic                         read_grant,
  output logic                         read_slot,
  output logic                         result_grant,
  output logic                         result_slot,
  output logic [2*STAGING_BUFFERS-1:0] row_complete,
  output logic [2*STAGING_BUFFERS-1:0] row_done_seen
);

  localparam int SLOTS = 2 * STAGING_BUFFERS;

  logic [SLOTS-1:0]      held_for_partitions;
  logic [SLOTS-1:0]      held_for_drain;
  logic [SLOTS-1:0][3:0] seen;
  logic [SLOTS-1:0]      partitions_now;
  logic [SLOTS-1:0]      drain_now;
  logic [SLOTS-1:0][3:0] seen_now;
  logic [SLOTS-1:0]      free;

  // Slot states and late terms
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam logic [1:0] BUFFER = 2'(s / 2);
    localparam logic       SLOT = 1'(s % 2);

    logic       read_here;
    logic       result_here;
    logic       drained;
    logic [3:0] freed;
    logic [3:0] done;

    assign read_here = issued_read & (issued_read_buffer == BUFFER) & (issued_read_slot == SLOT);
    assign result_here = issued_result & (issued_result_buffer == BUFFER) & (issued_result_slot == SLOT);
    assign drained = issued_drain_end & (issued_drain_buffer == BUFFER) & (issued_drain_slot == SLOT);

    // State after last cycle's decisions
    always_comb begin
      if (read_here || result_here) begin
        partitions_now[s] = read_here | issued_result_discard;
        drain_now[s] = result_here & !issued_result_discard;
        seen_now[s] = '0;
      end else begin
        partitions_now[s] = held_for_partitions[s];
        drain_now[s] = held_for_drain[s] & !drained;
        seen_now[s] = seen[s];
      end
    end

    // Late terms: the events of this cycle, one per partition
    for (genvar p = 0; p < 4; p++) begin : g_partition
      assign freed[p] = seen_now[s][p] | slot_free_events[p][s];
      assign done[p] = seen_now[s][p] | row_done_events[p][s];
    end

    assign free[s] = (!partitions_now[s] & !drain_now[s]) | (partitions_now[s] & (&freed));
    assign row_complete[s] = drain_now[s] & (&done);
    assign row_done_seen[s] = drain_now[s] & (&seen_now[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_for_partitions[s] <= 1'b0;
        held_for_drain[s] <= 1'b0;
        seen[s] <= '0;
      end else begin
        held_for_partitions[s] <= partitions_now[s];
        held_for_drain[s] <= drain_now[s];
        for (int p = 0; p < 4; p++)
          seen[s][p] <= seen_now[s][p] | (partitions_now[s] & slot_free_events[p][s]) | (drain_now[s] & row_done_events[p][s]);
      end
    end
  end

  // Reservation: the read head first, then the result head with what is left
  logic [STAGING_BUFFERS-1:0] read_any_free;
  logic [STAGING_BUFFERS-1:0] result_any_free;
  logic [STAGING_BUFFERS-1:0] both_free;
  logic                       shared_buffer;

  assign shared_buffer = read_request & (read_buffer == result_buffer) & !buffer_split[result_buffer];

  always_comb begin
    read_grant = 1'b0;
    read_slot = 1'b0;
    result_grant = 1'b0;
    result_slot = 1'b0;
    for (int b = 0; b < STAGING_BUFFERS; b++) begin
      read_any_free[b] = free[2*b] | (!buffer_split[b] & free[2*b+1]);
      result_any_free[b] = free[2*b+1] | (!buffer_split[b] & free[2*b]);
      both_free[b] = free[2*b] & free[2*b+1];
      if (read_buffer == 2'(b)) begin
        read_grant = read_request & read_any_free[b];
        read_slot = !free[2*b];
      end
      // Without a split, a read of the same buffer takes the lower free slot and leaves the upper.
      if (result_buffer == 2'(b)) begin
        result_grant = result_request & (shared_buffer ? both_free[b] : result_any_free[b]);
        result_slot = shared_buffer | buffer_split[b] | !free[2*b];
      end
    end
  end

endmodule

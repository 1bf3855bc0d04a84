// Row jobs of one bank group in descriptor order, four deep, head in entry 0
//
// Only the head issues commands, and its progress (row opened, column commands decided) is kept
// beside the queue. Every decision reaches the queue one cycle late, through the issue register:
// a PRE removes the head, an ACT or a column command advances it, and a reservation gives its slot
// to the oldest job of that direction without one. A PREA closes the head's row, and a head with
// all eight columns decided needs no PRE after it, so it leaves. A complete result row moves to the
// head, one cycle after it qualifies, past read jobs that still wait for their slot.
module group_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic        push_write,
  input  logic [1:0]  push_bank,
  input  logic [13:0] push_row,
  input  logic        issued_activate,
  input  logic        issued_column,
  input  logic        issued_precharge,
  input  logic        issued_precharge_all,
  input  logic        issued_read_slot_given,
  input  logic        issued_read_slot,
  input  logic        issued_result_slot_given,
  input  logic        issued_result_slot,
  input  logic        buffer_split,
  input  logic [1:0]  row_done_seen,
  output logic        full,
  output logic        head_valid,
  output logic        head_write,
  output logic [1:0]  head_bank,
  output logic [13:0] head_row,
  output logic        head_has_slot,
  output logic        head_slot,
  output logic        head_opened,
  output logic [3:0]  head_columns
);

  logic [3:0]       valid;
  logic [3:0]       write;
  logic [3:0][1:0]  bank;
  logic [3:0][13:0] row;
  logic [3:0]       has_slot;
  logic [3:0]       slot;
  logic             opened;
  logic [3:0]       columns;

  logic [3:0]       valid_now;
  logic [3:0]       write_now;
  logic [3:0][1:0]  bank_now;
  logic [3:0][13:0] row_now;
  logic [3:0]       has_slot_now;
  logic [3:0]       slot_now;
  logic [3:0]       read_target;
  logic [3:0]       result_target;
  logic [3:0]       has_slot_recorded;
  logic [3:0]       slot_recorded;
  logic [3:0]       push_here;
  logic [3:1]       first_with_slot;
  logic [3:1]       same_row;
  logic [3:0]       promote;
  logic             reorder;
  logic [3:0][1:0]  source;
  logic             opened_now;
  logic [3:0]       columns_now;
  logic             finished;

  // The head closed by last cycle's PRE or PREA leaves now.
  assign finished = issued_precharge | (issued_precharge_all & (columns == 4'd8));
  assign valid_now = finished ? {1'b0, valid[3:1]} : valid;
  assign write_now = finished ? {1'b0, write[3:1]} : write;
  assign bank_now = finished ? {2'b00, bank[3:1]} : bank;
  assign row_now = finished ? {14'd0, row[3:1]} : row;
  assign has_slot_now = finished ? {1'b0, has_slot[3:1]} : has_slot;
  assign slot_now = finished ? {1'b0, slot[3:1]} : slot;

  // Slot given last cycle: oldest job of its direction still without one
  always_comb begin
    logic read_open;
    logic result_open;
    logic waiting;
    read_open = issued_read_slot_given;
    result_open = issued_result_slot_given;
    for (int i = 0; i < 4; i++) begin
      waiting = valid_now[i] & !has_slot_now[i];
      read_target[i] = read_open & waiting & !write_now[i];
      result_target[i] = result_open & waiting & write_now[i];
      read_open = read_open & !read_target[i];
      result_open = result_open & !result_target[i];
    end
  end

  assign has_slot_recorded = has_slot_now | read_target | result_target;
  assign slot_recorded = (read_target & {4{issued_read_slot}}) | (result_target & {4{issued_result_slot}}) | (~read_target & ~result_target & slot_now);

  // Promotion of a complete result row
  //
  // Under BUFFER_SPLIT a complete result row needs nothing but its own WRs, so it may pass reads
  // that still wait for their slot. Its row done flags are the sticky ones, without this cycle's
  // events, which keeps the events out of this path. A read of the same bank and row is not passed.
  always_comb begin
    logic found;
    found = 1'b0;
    first_with_slot = '0;
    for (int i = 1; i < 4; i++) begin
      first_with_slot[i] = !found & valid_now[i] & has_slot_recorded[i];
      found = found | (valid_now[i] & has_slot_recorded[i]);
    end
  end

  always_comb begin
    same_row = '0;
    for (int i = 1; i < 4; i++)
      for (int k = 0; k < i; k++)
        same_row[i] = same_row[i] | ({bank_now[k], row_now[k]} == {bank_now[i], row_now[i]});
  end

  for (genvar i = 0; i < 4; i++) begin : g_promote
    if (i == 0) begin : g_head
      assign promote[i] = 1'b0;
    end else begin : g_later
      assign promote[i] = first_with_slot[i] & write_now[i] & !same_row[i] & row_done_seen[slot_recorded[i]];
    end
  end

  assign reorder = buffer_split & valid_now[0] & !has_slot_recorded[0] & (|promote);

  // Head job and its progress
  assign opened_now = !issued_precharge & !issued_precharge_all & (opened | issued_activate);
  assign columns_now = finished ? 4'd0 : columns + {3'd0, issued_column};

  assign full = valid_now[3];
  assign head_valid = valid_now[0];
  assign head_write = write_now[0];
  assign head_bank = bank_now[0];
  assign head_row = row_now[0];
  assign head_has_slot = has_slot_recorded[0];
  assign head_slot = slot_recorded[0];
  assign head_opened = opened_now;
  assign head_columns = columns_now;

  // New job at the first free entry
  assign push_here = {4{push}} & ~valid_now & {valid_now[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      opened <= 1'b0;
      columns <= '0;
    end else begin
      valid <= valid_now | push_here;
      opened <= opened_now;
      columns <= columns_now;
    end
  end

  // Entry order for next cycle: the promoted job first, the jobs it passed one place later

  always_comb begin
    source[0] = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (reorder & promote[k])
        source[0] = 2'(k);
    end
    for (int i = 1; i < 4; i++)
      source[i] = (reorder & (|(promote >> i))) ? 2'(i - 1) : 2'(i);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      has_slot[i] <= has_slot_recorded[source[i]] & !push_here[i];
      slot[i] <= slot_recorded[source[i]];
    end
  end

  // Job fields change only on a push, a pop or a promotion.
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk        (clk),
    .enable     (push | finished | reorder),
    .test_enable(test_mode),
    .gated_clk  (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    for (int i = 0; i < 4; i++) begin
      write[i] <= push_here[i] ? push_write : write_now[source[i]];
      bank[i] <= push_here[i] ? push_bank : bank_now[source[i]];
      row[i] <= push_here[i] ? push_row : row_now[source[i]];
    end
  end

endmodule

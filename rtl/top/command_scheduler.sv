// Row and column decisions over the four bank groups
//
// Everything that the last decision changed arrives here as registered flags already selected by
// the issue register, so each group's candidate is an early AND of flags. The partitions' events
// and the host request enter last: row complete (AND over the partitions, OR with the sticky
// flag, from the slot tracker), drain ready and fill ready (AND over the partitions), then the
// rotation's pick over four groups, into the issue register. Each bus has its own rotation pointer.
module command_scheduler #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   head_valid,
  input  logic [3:0]                   head_write,
  input  logic [3:0][1:0]              head_bank,
  input  logic [3:0][13:0]             head_row,
  input  logic [3:0]                   head_has_slot,
  input  logic [3:0]                   head_slot,
  input  logic [3:0]                   head_opened,
  input  logic [3:0][3:0]              head_columns,
  input  logic [15:0]                  activate_ready,
  input  logic                         activate_spacing_ready,
  input  logic [3:0]                   active_time_ready,
  input  logic [3:0]                   column_delay_ready,
  input  logic [3:0]                   close_ready,
  input  logic [3:0]                   group_column_ready,
  input  logic                         read_column_ready,
  input  logic                         write_column_ready,
  input  logic [STAGING_BUFFERS-1:0]   read_free,
  input  logic [STAGING_BUFFERS-1:0]   write_free,
  input  logic                         commands_allowed,
  input  logic                         precharge_all,
  input  logic                         host_request,
  input  logic [2*STAGING_BUFFERS-1:0] row_complete,
  input  logic [3:0][3:0]              drain_ready_events,
  input  logic [3:0][3:0]              fill_ready_events,
  output logic                         row_valid,
  output logic [1:0]                   row_command,
  output logic [3:0]                   row_bank,
  output logic [13:0]                  row_address,
  output logic [3:0]                   row_activate,
  output logic [3:0]                   row_precharge,
  output logic                         column_valid,
  output logic                         column_write,
  output logic [3:0]                   column_bank,
  output logic [2:0]                   column_address,
  output logic                         column_slot,
  output logic [3:0]                   column_group
);

  localparam logic [1:0] ACTIVATE = 2'd1;
  localparam logic [1:0] PRECHARGE = 2'd2;
  localparam logic [1:0] PRECHARGE_ALL = 2'd3;

  function automatic logic [3:0] rotation_pick(input logic [3:0] candidate, input logic [1:0] pointer);
    logic [3:0] first;
    logic [3:0] winner;
    first = 4'b0001 << pointer;
    for (int g = 0; g < 4; g++) begin
      logic blocked;
      blocked = (first[(g+3)%4] & candidate[(g+3)%4])
              | (first[(g+2)%4] & (candidate[(g+2)%4] | candidate[(g+3)%4]))
              | (first[(g+1)%4] & (candidate[(g+1)%4] | candidate[(g+2)%4] | candidate[(g+3)%4]));
      winner[g] = candidate[g] & !blocked;
    end
    return winner;
  endfunction

  // Drain and fill start, every partition agreeing
  logic [STAGING_BUFFERS-1:0] drain_ready;
  logic [STAGING_BUFFERS-1:0] fill_ready;

  for (genvar b = 0; b < STAGING_BUFFERS; b++) begin : g_start
    assign drain_ready[b] = drain_ready_events[0][b] & drain_ready_events[1][b] & drain_ready_events[2][b] & drain_ready_events[3][b];
    assign fill_ready[b] = fill_ready_events[0][b] & fill_ready_events[1][b] & fill_ready_events[2][b] & fill_ready_events[3][b];
  end

  // Candidates per group
  logic [3:0] activate_early;
  logic [3:0] precharge_early;
  logic [3:0] column_early;
  logic [3:0] first_write;
  logic [3:0] first_read;
  logic [3:0] complete;
  logic [3:0] start_allowed;
  logic [3:0] row_candidate;
  logic [3:0] column_candidate;
  logic [3:0] column_started;

  for (genvar g = 0; g < 4; g++) begin : g_group
    localparam int BUFFER = g % STAGING_BUFFERS;

    logic columns_left;
    logic bus_ready;
    logic port_free;

    assign columns_left = head_columns[g] < 4'd8;
    assign bus_ready = head_write[g] ? write_column_ready : read_column_ready;
    assign port_free = head_write[g] ? write_free[BUFFER] : read_free[BUFFER];
    assign first_write[g] = head_write[g] & (head_columns[g] == 4'd0);
    assign first_read[g] = !head_write[g] & (head_columns[g] == 4'd0);
    assign column_started[g] = head_columns[g] != 4'd0;

    assign activate_early[g] = commands_allowed & head_valid[g] & !head_opened[g] & head_has_slot[g]
                             & activate_ready[{2'(g), head_bank[g]}] & activate_spacing_ready;
    assign precharge_early[g] = commands_allowed & head_valid[g] & head_opened[g] & !columns_left
                              & active_time_ready[g] & close_ready[g];
    assign column_early[g] = commands_allowed & head_valid[g] & head_opened[g] & columns_left & column_delay_ready[g]
                           & group_column_ready[g] & bus_ready & port_free;

    // Late terms
    assign complete[g] = !head_write[g] | (head_slot[g] ? row_complete[2*BUFFER+1] : row_complete[2*BUFFER]);
    assign start_allowed[g] = (!first_write[g] | drain_ready[BUFFER]) & (!first_read[g] | fill_ready[BUFFER]);
    assign row_candidate[g] = !host_request & (precharge_early[g] | (activate_early[g] & complete[g]));
    assign column_candidate[g] = !host_request & column_early[g] & start_allowed[g];
  end

  // Rotation
  logic [1:0] row_pointer;
  logic [1:0] column_pointer;
  logic [3:0] row_winner;
  logic [3:0] column_winner;
  logic [3:0] started_candidate;

  assign row_winner = rotation_pick(row_candidate, row_pointer);

  // A row whose bursts have begun goes first, so that its eight bursts stay together and its
  // buffer sees one 32-cycle window. Both picks run side by side to keep the late path short.
  assign started_candidate = column_candidate & column_started;
  assign column_winner = (|started_candidate) ? rotation_pick(started_candidate, column_pointer)
                                              : rotation_pick(column_candidate, column_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pointer <= 2'd0;
      column_pointer <= 2'd0;
    end else begin
      if (|row_winner)
        row_pointer <= row_bank[3:2] + 2'd1;
      if (|column_winner)
        column_pointer <= column_bank[3:2] + 2'd1;
    end
  end

  // Row command
  always_comb begin
    row_activate = row_winner & ~precharge_early;
    row_precharge = row_winner & precharge_early;
    row_valid = precharge_all | (|row_winner);
    row_command = 2'd0;
    row_bank = 4'd0;
    row_address = 14'd0;
    if (precharge_all)
      row_command = PRECHARGE_ALL;
    else if (|row_precharge)
      row_command = PRECHARGE;
    else if (|row_activate)
      row_command = ACTIVATE;
    for (int g = 0; g < 4; g++) begin
      if (row_winner[g])
        row_bank = {2'(g), head_bank[g]};
      if (row_activate[g])
        row_address = head_row[g];
    end
  end

  // Column command
  always_comb begin
    column_group = column_winner;
    column_valid = |column_winner;
    column_write = 1'b0;
    column_bank = 4'd0;
    column_address = 3'd0;
    column_slot = 1'b0;
    for (int g = 0; g < 4; g++) begin
      if (column_winner[g]) begin
        column_write = head_write[g];
        column_bank = {2'(g), head_bank[g]};
        column_address = head_columns[g][2:0];
        column_slot = head_slot[g];
      end
    end
  end

endmodule

// Error collector between the partitions' reports and the error log.
// Corrected reports are counted per partition and bank group, and only the first one after a
// clear is offered to the log. Each partition and the retired-job report have one held register,
// and one held report per cycle is written while the log has room, uncorrectable ones first.
// An offer that finds its register still occupied is lost and sets the sticky overflow flag.
module error_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             log_rst_n,
  input  logic             test_mode,
  input  logic [3:0]       err_valid,
  input  logic [3:0]       err_uncorrectable,
  input  logic [3:0][3:0]  err_bank,
  input  logic [3:0][13:0] err_row,
  input  logic [3:0][4:0]  err_beat,
  input  logic [3:0][5:0]  err_symbol,
  input  logic             retired_valid,
  input  logic [3:0]       retired_bank,
  input  logic [13:0]      retired_row,
  input  logic             retired_direction,
  input  logic             clear_counters,
  input  logic             clear_overflow,
  input  logic             log_ready,
  output logic             log_write,
  output logic [45:0]      log_entry,
  output logic             overflow
);

  localparam logic [12:0] COUNT_MAX = '1;

  logic [3:0][3:0][12:0] counter;
  logic [3:0][3:0]       counter_clk;
  logic [3:0][3:0]       counter_enable;
  logic [3:0][3:0]       counter_zero;
  logic [3:0][12:0]      reported_count;
  logic [3:0][12:0]      next_count;
  logic [3:0]            corrected;
  logic [3:0]            offer;

  logic [3:0]            held_valid;
  logic [3:0]            held_uncorrectable;
  logic [3:0][3:0]       held_bank;
  logic [3:0][13:0]      held_row;
  logic [3:0][4:0]       held_beat;
  logic [3:0][5:0]       held_symbol;
  logic [3:0][12:0]      held_count;
  logic [3:0]            held_clk;
  logic [3:0]            take;
  logic [3:0]            lost;

  logic                  retired_held_valid;
  logic [3:0]            retired_held_bank;
  logic [13:0]           retired_held_row;
  logic                  retired_held_direction;
  logic                  retired_clk;
  logic                  retired_take;
  logic                  retired_lost;

  logic [3:0]            uncorrectable_request;
  logic [3:0]            corrected_request;
  logic [3:0]            uncorrectable_grant;
  logic [3:0]            corrected_grant;
  logic                  retired_grant;
  logic [3:0]            written;

  // Counters per partition and bank group
  // One incrementer per partition is enough, because a partition reports one beat per cycle
  // and only the counter of that beat's group is clocked. The zero and full flags come straight
  // from the counters, to keep the late report fields off the long compares.
  for (genvar pc = 0; pc < 4; pc++) begin : g_counters
    assign corrected[pc] = err_valid[pc] && !err_uncorrectable[pc];
    assign reported_count[pc] = counter[pc][err_bank[pc][3:2]];

    always_comb begin
      if (!rst_n || clear_counters)
        next_count[pc] = '0;
      else
        next_count[pc] = reported_count[pc] + 13'd1;
    end

    for (genvar bg = 0; bg < 4; bg++) begin : g_group
      logic [12:0] count;

      assign counter_zero[pc][bg] = count == '0;
      assign counter_enable[pc][bg] = !rst_n || clear_counters
                                      || (corrected[pc] && err_bank[pc][3:2] == 2'(bg) && count != COUNT_MAX);

      clock_gate u_counter_gate (
        .clk        (clk),
        .enable     (counter_enable[pc][bg]),
        .test_enable(test_mode),
        .gated_clk  (counter_clk[pc][bg])
      );

      always_ff @(posedge counter_clk[pc][bg])
        count <= next_count[pc];

      assign counter[pc][bg] = count;
    end

    // Offer: every uncorrectable report, the first corrected one since a clear
    assign offer[pc] = err_valid[pc] && (err_uncorrectable[pc] || counter_zero[pc][err_bank[pc][3:2]]);

    // Count of the held report's group, for its log entry
    assign held_count[pc] = counter[pc][held_bank[pc][3:2]];
  end

  // Write order: uncorrectable pc0 to pc3, retired job, corrected pc0 to pc3
  assign uncorrectable_request = held_valid & held_uncorrectable;
  assign corrected_request = held_valid & ~held_uncorrectable;

  always_comb begin
    uncorrectable_grant = '0;
    corrected_grant = '0;
    retired_grant = 1'b0;
    if (log_ready) begin
      if (uncorrectable_request[0])
        uncorrectable_grant[0] = 1'b1;
      else if (uncorrectable_request[1])
        uncorrectable_grant[1] = 1'b1;
      else if (uncorrectable_request[2])
        uncorrectable_grant[2] = 1'b1;
      else if (uncorrectable_request[3])
        uncorrectable_grant[3] = 1'b1;
      else if (retired_held_valid)
        retired_grant = 1'b1;
      else if (corrected_request[0])
        corrected_grant[0] = 1'b1;
      else if (corrected_request[1])
        corrected_grant[1] = 1'b1;
      else if (corrected_request[2])
        corrected_grant[2] = 1'b1;
      else if (corrected_request[3])
        corrected_grant[3] = 1'b1;
    end
  end

  assign written = uncorrectable_grant | corrected_grant;
  assign log_write = |written || retired_grant;

  // Log entry, an AND-OR select of the granted report
  always_comb begin
    log_entry = '0;
    for (int pc = 0; pc < 4; pc++) begin
      if (written[pc])
        log_entry = log_entry | {1'b0, held_uncorrectable[pc], 2'(pc), held_bank[pc], held_row[pc],
                                 held_beat[pc], held_symbol[pc], held_count[pc]};
    end
    if (retired_grant)
      log_entry = log_entry | {2'd2, 2'd0, retired_held_bank, retired_held_row, 4'd0,
                               retired_held_direction, 6'd0, 13'd0};
  end

  // Held partition reports
  // A register that is written to the log in this cycle takes a new offer.
  for (genvar pc = 0; pc < 4; pc++) begin : g_held
    assign take[pc] = offer[pc] && (!held_valid[pc] || written[pc]);
    assign lost[pc] = offer[pc] && held_valid[pc] && !written[pc];

    clock_gate u_held_gate (
      .clk        (clk),
      .enable     (take[pc]),
      .test_enable(test_mode),
      .gated_clk  (held_clk[pc])
    );

    logic        uncorrectable;
    logic [3:0]  bank;
    logic [13:0] row;
    logic [4:0]  beat;
    logic [5:0]  symbol;

    always_ff @(posedge held_clk[pc]) begin
      uncorrectable <= err_uncorrectable[pc];
      bank <= err_bank[pc];
      row <= err_row[pc];
      beat <= err_beat[pc];
      symbol <= err_symbol[pc];
    end

    assign held_uncorrectable[pc] = uncorrectable;
    assign held_bank[pc] = bank;
    assign held_row[pc] = row;
    assign held_beat[pc] = beat;
    assign held_symbol[pc] = symbol;

    always_ff @(posedge clk) begin
      if (!rst_n)
        held_valid[pc] <= 1'b0;
      else
        held_valid[pc] <= take[pc] || (held_valid[pc] && !written[pc]);
    end
  end

  // Held retired-job report
  assign retired_take = retired_valid && (!retired_held_valid || retired_grant);
  assign retired_lost = retired_valid && retired_held_valid && !retired_grant;

  clock_gate u_retired_gate (
    .clk        (clk),
    .enable     (retired_take),
    .test_enable(test_mode),
    .gated_clk  (retired_clk)
  );

  always_ff @(posedge retired_clk) begin
    retired_held_bank <= retired_bank;
    retired_held_row <= retired_row;
    retired_held_direction <= retired_direction;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      retired_held_valid <= 1'b0;
    else
      retired_held_valid <= retired_take || (retired_held_valid && !retired_grant);
  end

  // Overflow flag
  // A loss in the cycle of a clear still sets the flag, so that no loss goes unseen.
  always_ff @(posedge clk) begin
    if (!log_rst_n)
      overflow <= 1'b0;
    else if (|lost || retired_lost)
      overflow <= 1'b1;
    else if (clear_overflow)
      overflow <= 1'b0;
  end

endmodule

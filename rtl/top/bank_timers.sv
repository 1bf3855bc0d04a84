// DRAM timing of the banks, the bank groups and the two column buses
//
// Each rule is a timer that a command loads with its length minus one and that counts down to
// zero, where the rule is met. The command decided in cycle t reaches the timers through the issue
// register in cycle t+1, so every timer keeps its count and ready flag for the case without that
// command, and the lengths are taken from the configuration in cycle t for the case with it.
// The ready outputs are then a two-way select of registered flags by the issue register.
module bank_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_trcd,
  input  logic [7:0]  cfg_trp,
  input  logic [7:0]  cfg_tras,
  input  logic [7:0]  cfg_trc,
  input  logic [7:0]  cfg_trrd,
  input  logic [7:0]  cfg_tccd_s,
  input  logic [7:0]  cfg_tccd_l,
  input  logic [7:0]  cfg_twr,
  input  logic [7:0]  cfg_trtp,
  input  logic [4:0]  cfg_write_latency,
  input  logic [3:0]  issued_activate,
  input  logic [3:0]  issued_precharge,
  input  logic        issued_precharge_all,
  input  logic [1:0]  issued_row_bank,
  input  logic [3:0]  issued_column,
  input  logic        issued_write,
  output logic [15:0] activate_ready,
  output logic        activate_spacing_ready,
  output logic [3:0]  active_time_ready,
  output logic [3:0]  column_delay_ready,
  output logic [3:0]  close_ready,
  output logic [3:0]  group_column_ready,
  output logic        read_column_ready,
  output logic        write_column_ready
);

  function automatic logic [7:0] count_of(input logic [7:0] length);
    return (length == 8'd0) ? 8'd0 : length - 8'd1;
  endfunction

  // Lengths in the decision cycle
  logic [7:0] cycle_count;
  logic       cycle_ready;
  logic [7:0] precharge_count;
  logic       precharge_ready;
  logic [7:0] active_count;
  logic       active_ready;
  logic [7:0] column_delay_count;
  logic       column_delay_length_ready;
  logic [7:0] activate_spacing_count;
  logic       activate_spacing_length_ready;
  logic [7:0] group_column_count;
  logic       group_column_length_ready;
  logic [7:0] bus_column_count;
  logic       bus_column_length_ready;
  logic [8:0] read_close_count;
  logic       read_close_ready;
  logic [8:0] write_close_count;
  logic [8:0] write_close_length;

  assign write_close_length = 9'(cfg_write_latency) + 9'd4 + 9'(cfg_twr);

  always_ff @(posedge clk) begin
    cycle_count <= count_of(cfg_trc);
    cycle_ready <= cfg_trc <= 8'd1;
    precharge_count <= count_of(cfg_trp);
    precharge_ready <= cfg_trp <= 8'd1;
    active_count <= count_of(cfg_tras);
    active_ready <= cfg_tras <= 8'd1;
    column_delay_count <= count_of(cfg_trcd);
    column_delay_length_ready <= cfg_trcd <= 8'd1;
    activate_spacing_count <= count_of(cfg_trrd);
    activate_spacing_length_ready <= cfg_trrd <= 8'd1;
    group_column_count <= count_of(cfg_tccd_l);
    group_column_length_ready <= cfg_tccd_l <= 8'd1;
    bus_column_count <= count_of(cfg_tccd_s);
    bus_column_length_ready <= cfg_tccd_s <= 8'd1;
    read_close_count <= 9'(count_of(cfg_trtp));
    read_close_ready <= cfg_trtp <= 8'd1;
    write_close_count <= write_close_length - 9'd1;
  end

  // ACT to ACT of a bank (tRC) and PRE to ACT (tRP)
  for (genvar b = 0; b < 16; b++) begin : g_bank
    localparam int GROUP = b / 4;
    localparam logic [1:0] BANK = 2'(b % 4);

    logic       activated;
    logic       precharged;
    logic       precharge_longer;
    logic [7:0] count;
    logic [7:0] kept_count;
    logic       kept_ready;

    assign activated = issued_activate[GROUP] & (issued_row_bank == BANK);
    assign precharged = issued_precharge_all | (issued_precharge[GROUP] & (issued_row_bank == BANK));

    // A precharge only lengthens what the last ACT left, so the two rules share one count.
    assign precharge_longer = precharged & (precharge_count > kept_count);
    assign count = activated ? cycle_count : (precharge_longer ? precharge_count : kept_count);
    assign activate_ready[b] = activated ? cycle_ready : kept_ready & (!precharged | precharge_ready);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_count <= '0;
        kept_ready <= 1'b1;
      end else begin
        kept_count <= (count == 8'd0) ? 8'd0 : count - 8'd1;
        kept_ready <= count <= 8'd1;
      end
    end
  end

  // ACT to ACT of any bank
  countdown_timer #(
    .WIDTH(8)
  ) u_activate_spacing (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (|issued_activate),
    .restart_count(activate_spacing_count),
    .restart_ready(activate_spacing_length_ready),
    .ready        (activate_spacing_ready)
  );

  // Per group: tRAS, tRCD, tRTP or write recovery, tCCD_L
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [8:0] close_count;
    logic       close_length_ready;

    // Write recovery is at least WL + 4 cycles long, so it never ends in the next cycle.
    assign close_count = issued_write ? write_close_count : read_close_count;
    assign close_length_ready = !issued_write & read_close_ready;

    countdown_timer #(
      .WIDTH(8)
    ) u_active_time (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (issued_activate[g]),
      .restart_count(active_count),
      .restart_ready(active_ready),
      .ready        (active_time_ready[g])
    );

    countdown_timer #(
      .WIDTH(8)
    ) u_column_delay (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (issued_activate[g]),
      .restart_count(column_delay_count),
      .restart_ready(column_delay_length_ready),
      .ready        (column_delay_ready[g])
    );

    countdown_timer #(
      .WIDTH(9)
    ) u_close (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (issued_column[g]),
      .restart_count(close_count),
      .restart_ready(close_length_ready),
      .ready        (close_ready[g])
    );

    countdown_timer #(
      .WIDTH(8)
    ) u_group_column (
      .clk          (clk),
      .rst_n        (rst_n),
      .restart      (issued_column[g]),
      .restart_count(group_column_count),
      .restart_ready(group_column_length_ready),
      .ready        (group_column_ready[g])
    );
  end

  // Same-kind column spacing on the read and write data buses
  countdown_timer #(
    .WIDTH(8)
  ) u_read_column (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      ((|issued_column) & !issued_write),
    .restart_count(bus_column_count),
    .restart_ready(bus_column_length_ready),
    .ready        (read_column_ready)
  );

  countdown_timer #(
    .WIDTH(8)
  ) u_write_column (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      ((|issued_column) & issued_write),
    .restart_count(bus_column_count),
    .restart_ready(bus_column_length_ready),
    .ready        (write_column_ready)
  );

endmodule

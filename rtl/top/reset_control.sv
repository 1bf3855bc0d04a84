// Reset synchronizers and the core reset distribution.
// Both pins are sampled as data by plain two-flop synchronizers, so every internal reset
// asserts and releases on a clock edge. The core reset then takes one distribution register
// per branch. Each partition registers its branch once more at its input, and the top's own
// branch takes a matching fourth stage here, so every clk register leaves reset on one edge.
// The port registers also clear from the distribution stage, one cycle ahead of core reset, so
// that every port is closed from the first cycle of core reset to the cycle after its last.
module reset_control (
  input  logic       clk,
  input  logic       wrck,
  input  logic       rst_n,
  input  logic       wrstn,
  output logic [3:0] partition_reset_n,
  output logic       core_reset_n,
  output logic       port_reset_n,
  output logic       clk_log_reset_n,
  output logic       wrck_reset_n,
  output logic       wrck_log_reset_n
);

  logic core_sync_n;
  logic top_distribution_n;
  logic wrck_reset_in_clk_n;
  logic core_reset_in_wrck_n;

  // Core reset synchronizer
  // The pin enters as data, so the synchronizer itself has no reset.
  sync_2ff u_core_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_sync_n)
  );

  // Distribution, one register per branch
  always_ff @(posedge clk) begin
    partition_reset_n <= {4{core_sync_n}};
    top_distribution_n <= core_sync_n;
  end

  // Matching stage for the partitions' input register
  always_ff @(posedge clk)
    core_reset_n <= top_distribution_n;

  // The stage before core reset, for the top's port registers
  assign port_reset_n = top_distribution_n;

  // IEEE 1500 reset synchronizer
  sync_2ff u_wrck_sync (
    .clk  (wrck),
    .rst_n(1'b1),
    .d    (wrstn),
    .q    (wrck_reset_n)
  );

  // Each reset into the other domain
  // The crossings start from the resets themselves, and a log pointer clears only on the edge
  // after its own reset, so the other side sees the reset no later than the pointer jump.
  sync_2ff u_wrck_reset_to_clk (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (wrck_reset_n),
    .q    (wrck_reset_in_clk_n)
  );

  sync_2ff u_core_reset_to_wrck (
    .clk  (wrck),
    .rst_n(1'b1),
    .d    (core_reset_n),
    .q    (core_reset_in_wrck_n)
  );

  // Error log pointers, cleared by either reset
  assign clk_log_reset_n = core_reset_n & wrck_reset_in_clk_n;
  assign wrck_log_reset_n = wrck_reset_n & core_reset_in_wrck_n;

endmodule

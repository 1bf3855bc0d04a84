// Host mode handshake and the recovery after core reset or host mode
//
// After core reset and after the host hands the DRAM back, the engine waits the recovery time and
// then decides PREA. In normal operation a host request blocks every other command and gets its
// PREA once no bank has tRAS, tRTP or write recovery pending. host_mode_ack rises tRP after that
// PREA reaches the DRAM pins, stays high whatever the timing registers do after that, and falls one
// cycle after the request does. It is low from the first cycle of core reset to the cycle after
// its last.
//
// A core reset does not reset the DRAM, which may still need the timings that were configured before
// it, while the registers have returned to their reset values. After core reset the recovery is
// therefore the largest that the registers can describe (tRFC's 1023 cycles), and the PREA that ends
// it is followed by the largest tRP (255 cycles) before the next ACT or host_mode_ack.
module host_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_reset_n,
  input  logic       host_request,
  input  logic       close_ready,
  input  logic [7:0] cfg_trp,
  input  logic [7:0] cfg_tras,
  input  logic [7:0] cfg_twr,
  input  logic [7:0] cfg_trtp,
  input  logic [4:0] cfg_write_latency,
  input  logic [9:0] cfg_trfc,
  output logic       commands_allowed,
  output logic       precharge_all,
  output logic       host_mode_ack
);

  typedef enum logic [1:0] {
    RECOVERY,
    SETTLE,
    NORMAL,
    HOST
  } mode_t;

  // Largest recovery (tRFC, 10 bits) and largest tRP (8 bits) after core reset
  localparam logic [9:0] RESET_RECOVERY = 10'd1023;
  localparam logic [9:0] RESET_PRECHARGE = 10'd255;

  mode_t      mode;
  mode_t      mode_next;
  logic [9:0] elapsed;
  logic [9:0] elapsed_next;
  logic       after_reset;
  logic       after_reset_next;
  logic       recovery_done;
  logic       acknowledge_due;
  logic       acknowledge_next;

  // Recovery time from the current registers, compared one term at a time; after core reset the
  // largest
  assign recovery_done = after_reset ? elapsed >= RESET_RECOVERY
                       : (elapsed >= 10'(cfg_tras))
                       & (elapsed >= 10'(cfg_trtp))
                       & (elapsed >= 10'(cfg_write_latency) + 10'd4 + 10'(cfg_twr))
                       & (elapsed >= cfg_trfc);

  // The ack register loads in cycle p + 2 + tRP, so the ack shows at p + 3 + tRP. The tRP of that
  // cycle decides the rise only: once high, the ack holds until the request falls.
  assign acknowledge_due = elapsed >= (after_reset ? RESET_PRECHARGE : 10'(cfg_trp)) + 10'd2;

  assign commands_allowed = mode == NORMAL;

  always_comb begin
    mode_next = mode;
    precharge_all = 1'b0;
    acknowledge_next = 1'b0;
    after_reset_next = after_reset;
    elapsed_next = (elapsed == 10'h3ff) ? elapsed : elapsed + 10'd1;
    if (mode == RECOVERY) begin
      if (recovery_done) begin
        precharge_all = 1'b1;
        mode_next = host_request ? HOST : (after_reset ? SETTLE : NORMAL);
        elapsed_next = 10'd1;
      end
    end else if (mode == SETTLE) begin
      // The PREA was decided in cycle p and elapsed is 1 in p + 1, so the first ACT can be decided
      // in p + 255.
      if (elapsed >= RESET_PRECHARGE - 10'd1) begin
        mode_next = NORMAL;
        after_reset_next = 1'b0;
      end
    end else if (mode == NORMAL) begin
      elapsed_next = elapsed;
      if (host_request && close_ready) begin
        precharge_all = 1'b1;
        mode_next = HOST;
        elapsed_next = 10'd1;
      end
    end else begin
      if (host_request) begin
        acknowledge_next = host_mode_ack | acknowledge_due;
      end else begin
        mode_next = RECOVERY;
        elapsed_next = 10'd1;
        after_reset_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= RECOVERY;
      elapsed <= '0;
      after_reset <= 1'b1;
    end else begin
      mode <= mode_next;
      elapsed <= elapsed_next;
      after_reset <= after_reset_next;
    end
  end

  // The stage before core reset clears the ack too, so that it is low in the first cycle of core
  // reset
  always_ff @(posedge clk) begin
    if (!rst_n || !port_reset_n)
      host_mode_ack <= 1'b0;
    else
      host_mode_ack <= acknowledge_next;
  end

endmodule

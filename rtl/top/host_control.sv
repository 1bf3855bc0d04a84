// Host mode handshake and the recovery after core reset or host mode
//
// After core reset and after the host hands the DRAM back, the engine waits the recovery time and
// then decides PREA. In normal operation a host request blocks every other command and gets its
// PREA once no bank has tRAS, tRTP or write recovery pending. host_mode_ack rises tRP after that
// PREA reaches the DRAM pins and falls one cycle after the request does.
module host_control (
  input  logic       clk,
  input  logic       rst_n,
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
    NORMAL,
    HOST
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [9:0] elapsed;
  logic [9:0] elapsed_next;
  logic       recovery_done;
  logic       acknowledge_due;
  logic       acknowledge_next;

  // Recovery time from the current registers, compared one term at a time
  assign recovery_done = (elapsed >= 10'(cfg_tras))
                       & (elapsed >= 10'(cfg_trtp))
                       & (elapsed >= 10'(cfg_write_latency) + 10'd4 + 10'(cfg_twr))
                       & (elapsed >= cfg_trfc);

  // The ack register loads in cycle p + 2 + tRP, so the ack shows at p + 3 + tRP.
  assign acknowledge_due = elapsed >= 10'(cfg_trp) + 10'd2;

  assign commands_allowed = mode == NORMAL;

  always_comb begin
    mode_next = mode;
    precharge_all = 1'b0;
    acknowledge_next = 1'b0;
    elapsed_next = (elapsed == 10'h3ff) ? elapsed : elapsed + 10'd1;
    if (mode == RECOVERY) begin
      if (recovery_done) begin
        precharge_all = 1'b1;
        mode_next = host_request ? HOST : NORMAL;
        elapsed_next = 10'd1;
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
        acknowledge_next = acknowledge_due;
      end else begin
        mode_next = RECOVERY;
        elapsed_next = 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= RECOVERY;
      elapsed <= '0;
      host_mode_ack <= 1'b0;
    end else begin
      mode <= mode_next;
      elapsed <= elapsed_next;
      host_mode_ack <= acknowledge_next;
    end
  end

endmodule

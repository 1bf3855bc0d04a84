// Event registers at the west pins, read by the top's issue decision
module event_registers #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       operand_end,
  input  logic [2:0] operand_end_slot,
  input  logic       result_end,
  input  logic [2:0] result_end_slot,
  input  logic       result_end_discard,
  input  logic [3:0] drain_ready,
  input  logic [3:0] fill_ready,

  output logic [7:0] evt_slot_free,
  output logic [7:0] evt_row_done,
  output logic [3:0] evt_drain_ready,
  output logic [3:0] evt_fill_ready
);

  localparam int SLOTS = 2 * STAGING_BUFFERS;

  // Slots of buffers that are not built stay low.

  for (genvar s = 0; s < 8; s++) begin : g_slot
    if (s < SLOTS) begin : g_built
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          evt_slot_free[s] <= 1'b0;
          evt_row_done[s] <= 1'b0;
        end else begin
          evt_slot_free[s] <= (operand_end && operand_end_slot == 3'(s)) || (result_end && result_end_discard && result_end_slot == 3'(s));
          evt_row_done[s] <= result_end && !result_end_discard && result_end_slot == 3'(s);
        end
      end
    end else begin : g_absent
      assign evt_slot_free[s] = 1'b0;
      assign evt_row_done[s] = 1'b0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    if (b < STAGING_BUFFERS) begin : g_built
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          evt_drain_ready[b] <= 1'b0;
          evt_fill_ready[b] <= 1'b0;
        end else begin
          evt_drain_ready[b] <= drain_ready[b];
          evt_fill_ready[b] <= fill_ready[b];
        end
      end
    end else begin : g_absent
      assign evt_drain_ready[b] = 1'b0;
      assign evt_fill_ready[b] = 1'b0;
    end
  end

endmodule

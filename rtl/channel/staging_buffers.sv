// Staging buffers and their port arbitration
//
// Each buffer is a single-ported SRAM. The DRAM fill and the write drain always get the port, and
// the top never books both on one buffer in the same cycle. The result fill gets the port when the
// DRAM side leaves it, and the operand drain when neither of the others uses it.
module staging_buffers #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                              clk,

  // DRAM fill
  input  logic                              fill_valid,
  input  logic [1:0]                        fill_buffer,
  input  logic [5:0]                        fill_address,
  input  logic [255:0]                      fill_data,

  // Write drain
  input  logic                              drain_valid,
  input  logic [1:0]                        drain_buffer,
  input  logic [5:0]                        drain_address,

  // Operand drain
  input  logic                              operand_request,
  input  logic [1:0]                        operand_buffer,
  input  logic [5:0]                        operand_address,
  output logic                              operand_grant,

  // Result fill
  input  logic                              result_request,
  input  logic [1:0]                        result_buffer,
  input  logic [5:0]                        result_address,
  input  logic [255:0]                      result_data,
  output logic                              result_grant,

  output logic [STAGING_BUFFERS-1:0][255:0] read_data
);

  // Arbitration

  logic [3:0] dram_busy;

  always_comb begin
    dram_busy = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++)
      dram_busy[b] = (fill_valid && fill_buffer == 2'(b)) || (drain_valid && drain_buffer == 2'(b));
  end

  assign result_grant = result_request & ~dram_busy[result_buffer];
  assign operand_grant = operand_request & ~dram_busy[operand_buffer] & ~(result_grant && result_buffer == operand_buffer);

  // Buffers

  for (genvar b = 0; b < STAGING_BUFFERS; b++) begin : g_buffer
    logic         fill_hit;
    logic         drain_hit;
    logic         operand_hit;
    logic         result_hit;
    logic [5:0]   address;
    logic [255:0] write_data;

    assign fill_hit = fill_valid && fill_buffer == 2'(b);
    assign drain_hit = drain_valid && drain_buffer == 2'(b);
    assign operand_hit = operand_grant && operand_buffer == 2'(b);
    assign result_hit = result_grant && result_buffer == 2'(b);

    // At most one hit per buffer, so the address is an AND-OR of the four
    assign address = ({6{fill_hit}} & fill_address) | ({6{drain_hit}} & drain_address) | ({6{operand_hit}} & operand_address) | ({6{result_hit}} & result_address);

    assign write_data = fill_hit ? fill_data : result_data;

    staging_ram u_ram (
      .clk       (clk),
      .enable    (fill_hit | drain_hit | operand_hit | result_hit),
      .write     (fill_hit | result_hit),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[b])
    );
  end

endmodule

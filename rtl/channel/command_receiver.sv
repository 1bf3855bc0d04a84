// Partition command register and DRAM command pin register
//
// The broadcast command and the latencies are registered straight from the pins, and the command
// goes out to the DRAM pins one register later. The pin registers carry no reset, so that nothing
// sits between a pin and its flop. Only the DRAM command valids are cleared in reset, which is
// enough for the DRAM and for every user of the command register downstream. They clear from the
// stage before the partition's core reset too (port_reset_n), so that they are low from its first
// cycle.
module command_receiver (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,

  // Broadcast from the top
  input  logic        cmd_row_valid,
  input  logic [1:0]  cmd_row_cmd,
  input  logic [3:0]  cmd_row_bank,
  input  logic [13:0] cmd_row_addr,
  input  logic        cmd_col_valid,
  input  logic        cmd_col_write,
  input  logic [3:0]  cmd_col_bank,
  input  logic [2:0]  cmd_col_addr,
  input  logic        cmd_col_slot,
  input  logic [4:0]  cfg_read_latency,
  input  logic [4:0]  cfg_write_latency,

  // Command register
  output logic        row_valid,
  output logic [1:0]  row_cmd,
  output logic [3:0]  row_bank,
  output logic [13:0] row_addr,
  output logic        col_valid,
  output logic        col_write,
  output logic [3:0]  col_bank,
  output logic [2:0]  col_addr,
  output logic        col_slot,
  output logic [4:0]  read_latency,
  output logic [4:0]  write_latency,

  // DRAM command pins
  output logic        dram_row_valid,
  output logic [1:0]  dram_row_cmd,
  output logic [3:0]  dram_row_bank,
  output logic [13:0] dram_row_addr,
  output logic        dram_col_valid,
  output logic        dram_col_write,
  output logic [3:0]  dram_col_bank,
  output logic [2:0]  dram_col_addr
);

  // Command register

  always_ff @(posedge clk) begin
    row_valid <= cmd_row_valid;
    row_cmd <= cmd_row_cmd;
    row_bank <= cmd_row_bank;
    row_addr <= cmd_row_addr;
    col_valid <= cmd_col_valid;
    col_write <= cmd_col_write;
    col_bank <= cmd_col_bank;
    col_addr <= cmd_col_addr;
    col_slot <= cmd_col_slot;
    read_latency <= cfg_read_latency;
    write_latency <= cfg_write_latency;
  end

  // DRAM command pin register

  always_ff @(posedge clk) begin
    if (!reset_n || !port_reset_n) begin
      dram_row_valid <= 1'b0;
      dram_col_valid <= 1'b0;
    end else begin
      dram_row_valid <= row_valid;
      dram_col_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    dram_row_cmd <= row_cmd;
    dram_row_bank <= row_bank;
    dram_row_addr <= row_addr;
    dram_col_write <= col_write;
    dram_col_bank <= col_bank;
    dram_col_addr <= col_addr;
  end

endmodule

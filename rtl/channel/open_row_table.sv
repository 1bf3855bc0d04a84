// Open row of each bank, written by ACT
module open_row_table (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [3:0]  write_bank,
  input  logic [13:0] write_row,
  input  logic [3:0]  read_bank,
  output logic [13:0] read_row
);

  logic [15:0][13:0] row;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        bank_clk;
    logic [13:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write && write_bank == 4'(b)),
      .test_enable(test_mode),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk)
      stored <= write_row;

    assign row[b] = stored;
  end

  assign read_row = row[read_bank];

endmodule

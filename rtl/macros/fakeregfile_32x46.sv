// Simulation model of the error log register file macro
module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0 && $isunknown({wen_in, waddr_in})) begin
      for (int n = 0; n < 32; n++)
        memory[n] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0 && $isunknown({ren_in, raddr_in}))
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule

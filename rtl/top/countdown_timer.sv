// Countdown timer whose restart is applied from the issue register one cycle after the decision
module countdown_timer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [WIDTH-1:0] restart_count,
  input  logic             restart_ready,
  output logic             ready
);

  logic [WIDTH-1:0] kept_count;
  logic             kept_ready;
  logic [WIDTH-1:0] count;

  // Value in this cycle
  assign count = restart ? restart_count : kept_count;
  assign ready = restart ? restart_ready : kept_ready;

  // Value in the next cycle without a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_count <= '0;
      kept_ready <= 1'b1;
    end else begin
      kept_count <= (count == '0) ? '0 : count - 1'b1;
      kept_ready <= count <= WIDTH'(1);
    end
  end

endmodule

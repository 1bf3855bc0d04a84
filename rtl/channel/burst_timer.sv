// Delay line that turns a column command into its four beat cycles
//
// The command enters the line from the partition command register at stage (latency - OFFSET)
// and moves one stage towards stage 0 per cycle, so it reaches stage 0 in cycle
// T + latency - OFFSET, where T is its cycle at the DRAM command pins. Stage 0 marks beat 0, and
// three more flops mark beats 1 to 3. Column commands of one kind are at least four cycles apart,
// so bursts never overlap.
module burst_timer #(
  parameter int OFFSET = 0
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       command,
  input  logic [4:0] latency,
  output logic       beat_valid,
  output logic [1:0] beat_index
);

  localparam int STAGES = 32 - OFFSET;

  // Each command leaves the line at its own latency, so a latency written while bursts are
  // still in the line cannot move or repeat them.

  logic [4:0]        insert_stage;
  logic [STAGES-1:0] line;
  logic [STAGES:0]   line_above;

  assign insert_stage = latency - 5'(OFFSET);
  assign line_above = {1'b0, line};

  always_ff @(posedge clk) begin
    if (!reset_n)
      line <= '0;
    else
      for (int s = 0; s < STAGES; s++)
        line[s] <= line_above[s+1] | (command && insert_stage == 5'(s));
  end

  // Beats 1 to 3

  logic [2:0] follower;

  always_ff @(posedge clk) begin
    if (!reset_n)
      follower <= '0;
    else
      follower <= {follower[1:0], line[0]};
  end

  assign beat_valid = line[0] | (|follower);
  assign beat_index = {follower[1] | follower[2], follower[0] | follower[2]};

endmodule

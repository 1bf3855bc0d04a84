// Jobs of one direction waiting for a staging-buffer slot, four deep, head in entry 0
module reservation_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [1:0] push_group,
  input  logic       push_discard,
  input  logic       issued_grant,
  output logic       full,
  output logic       head_valid,
  output logic [1:0] head_group,
  output logic       head_discard
);

  logic [3:0]      valid;
  logic [3:0][1:0] group;
  logic [3:0]      discard;
  logic [3:0]      valid_now;
  logic [3:0][1:0] group_now;
  logic [3:0]      discard_now;
  logic [3:0]      push_here;

  // The head granted last cycle leaves now.
  assign valid_now = issued_grant ? {1'b0, valid[3:1]} : valid;
  assign group_now = issued_grant ? {2'b00, group[3:1]} : group;
  assign discard_now = issued_grant ? {1'b0, discard[3:1]} : discard;

  assign full = valid_now[3];
  assign head_valid = valid_now[0];
  assign head_group = group_now[0];
  assign head_discard = discard_now[0];

  // New job at the first free entry
  assign push_here = {4{push}} & ~valid_now & {valid_now[2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_now | push_here;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      group[i] <= push_here[i] ? push_group : group_now[i];
      discard[i] <= push_here[i] ? push_discard : discard_now[i];
    end
  end

endmodule

// In-order queue whose oldest entry always sits in entry 0
//
// A pop moves every entry one place towards entry 0, and a push lands in the first free entry
// (after the move). Each entry has its own clock gate, so an entry is clocked only when it moves or
// is written. The occupancy is a thermometer code. The next state of the first two entries is also
// given out, for users that must see the queue as it stands at the end of the cycle.
module shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        test_mode,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic [DEPTH-1:0]            valid,
  output logic [WIDTH-1:0]            head,
  output logic [WIDTH-1:0]            second,
  output logic [DEPTH-1:0]            next_valid,
  output logic [WIDTH-1:0]            next_head,
  output logic [WIDTH-1:0]            next_second
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;

  // Occupancy after the pop, then after the push

  logic [DEPTH:0] valid_above;
  logic [DEPTH-1:0] shifted_valid;

  assign valid_above = {1'b0, valid};

  always_comb begin
    shifted_valid = valid;
    if (pop)
      shifted_valid = valid_above[DEPTH:1];
  end

  always_comb begin
    next_valid = shifted_valid;
    if (push)
      next_valid = {shifted_valid[DEPTH-2:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= next_valid;
  end

  // Entries

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             move;
    logic             load;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] stored;
    logic             entry_clk;

    assign move = pop & valid_above[i+1];

    if (i == 0) begin : g_first
      assign load = push & ~shifted_valid[0];
    end else begin : g_rest
      assign load = push & ~shifted_valid[i] & shifted_valid[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign data = push_data;
    end else begin : g_inner
      assign data = move ? entry[i+1] : push_data;
    end

    assign next_entry[i] = (move | load) ? data : entry[i];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (move | load),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= data;

    assign entry[i] = stored;
  end

  assign head = entry[0];
  assign second = entry[1];
  assign next_head = next_entry[0];
  assign next_second = next_entry[1];

endmodule

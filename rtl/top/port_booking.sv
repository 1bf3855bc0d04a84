// Port booking of the staging buffers by DRAM fills and write drains
//
// A RD decided in cycle t fills its buffer in cycles t+RL+7 to t+RL+10, and a WR drains it in
// cycles t+WL+1 to t+WL+4. We keep the conflicts instead of the booked cycles: per buffer and
// column kind, a shift register marks the coming decision cycles in which a command of that kind
// would meet a booking, so the scheduler reads bit 0. A column command adds its windows one cycle
// after its decision, from the issue register, with RL and WL as they were in the decision cycle.
module port_booking #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 cfg_read_latency,
  input  logic [4:0]                 cfg_write_latency,
  input  logic                       issued_column,
  input  logic                       issued_write,
  input  logic [1:0]                 issued_buffer,
  output logic [STAGING_BUFFERS-1:0] read_free,
  output logic [STAGING_BUFFERS-1:0] write_free
);

  // Farthest conflicts: a RD 26 cycles after a WR (WL 31, RL 2), a WR 38 cycles after a RD (RL 31, WL 2)
  localparam int READ_SPAN = 26;
  localparam int WRITE_SPAN = 38;

  // Conflict windows by distance from the decision
  int                  latency_difference;
  logic [READ_SPAN:1]  read_after_write;
  logic [WRITE_SPAN:1] write_after_read;
  logic [READ_SPAN:1]  read_after_write_window;
  logic [WRITE_SPAN:1] write_after_read_window;

  assign latency_difference = int'(cfg_write_latency) - int'(cfg_read_latency);

  always_comb begin
    for (int d = 1; d <= READ_SPAN; d++)
      read_after_write[d] = (latency_difference >= d + 3) && (latency_difference <= d + 9);
    for (int d = 1; d <= WRITE_SPAN; d++)
      write_after_read[d] = (latency_difference >= 3 - d) && (latency_difference <= 9 - d);
  end

  always_ff @(posedge clk) begin
    read_after_write_window <= read_after_write;
    write_after_read_window <= write_after_read;
  end

  for (genvar b = 0; b < STAGING_BUFFERS; b++) begin : g_buffer
    logic                  issued_here;
    logic [READ_SPAN-1:0]  read_blocked;
    logic [WRITE_SPAN-1:0] write_blocked;
    logic [READ_SPAN-1:0]  read_blocked_kept;
    logic [WRITE_SPAN-1:0] write_blocked_kept;

    assign issued_here = issued_column & (issued_buffer == 2'(b));

    // Same-kind commands meet within three cycles of each other.
    always_comb begin
      for (int j = 0; j < READ_SPAN; j++)
        read_blocked[j] = read_blocked_kept[j] | (issued_here & (issued_write ? read_after_write_window[j+1] : (j < 3)));
      for (int j = 0; j < WRITE_SPAN; j++)
        write_blocked[j] = write_blocked_kept[j] | (issued_here & (issued_write ? (j < 3) : write_after_read_window[j+1]));
    end

    assign read_free[b] = !read_blocked[0];
    assign write_free[b] = !write_blocked[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_blocked_kept <= '0;
        write_blocked_kept <= '0;
      end else begin
        read_blocked_kept <= {1'b0, read_blocked[READ_SPAN-1:1]};
        write_blocked_kept <= {1'b0, write_blocked[WRITE_SPAN-1:1]};
      end
    end
  end

endmodule

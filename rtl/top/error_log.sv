// Error log, 32 entries, written on clk and read on wrck.
// Each pointer crosses to the other clock as a 6-bit Gray code through a two-flop synchronizer.
// The write pointer's Gray register follows the binary pointer one cycle later, so an entry is
// in the register file before the pointer that covers it leaves the clk domain. The read side
// reads the entry at its next read pointer on every wrck edge, so the oldest entry is ready for
// a capture on the following edge.
module error_log (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        write,
  input  logic [45:0] write_entry,
  output logic        ready,
  input  logic        overflow,
  input  logic        wrck,
  input  logic        wrck_rst_n,
  input  logic        read,
  output logic        entry_valid,
  output logic [45:0] entry,
  output logic        wrck_overflow
);

  logic [5:0] write_pointer;
  logic [5:0] write_gray;
  logic [5:0] read_gray_seen;
  logic [5:0] read_pointer_seen;
  logic       full;

  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic [5:0] write_gray_seen;

  // Write side
  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      write_pointer <= 6'd0;
      write_gray <= 6'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 6'd1;
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(6)
  ) u_read_pointer_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (read_gray),
    .q    (read_gray_seen)
  );

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_gray_to_binary
    assign read_pointer_seen[bit_index] = ^read_gray_seen[5:bit_index];
  end

  assign full = write_pointer[5] != read_pointer_seen[5] && write_pointer[4:0] == read_pointer_seen[4:0];
  assign ready = clk_rst_n && !full;

  // Register file
  error_log_ram u_ram (
    .write_clk    (clk),
    .write_enable (write),
    .write_address(write_pointer[4:0]),
    .write_data   (write_entry),
    .read_clk     (wrck),
    .read_enable  (1'b1),
    .read_address (read_pointer_next[4:0]),
    .read_data    (entry)
  );

  // Read side
  assign read_pointer_next = read_pointer + {5'd0, read};

  always_ff @(posedge wrck) begin
    if (!wrck_rst_n) begin
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(6)
  ) u_write_pointer_sync (
    .clk  (wrck),
    .rst_n(wrck_rst_n),
    .d    (write_gray),
    .q    (write_gray_seen)
  );

  assign entry_valid = write_gray_seen != read_gray;

  // Overflow flag for the IEEE 1500 side
  sync_2ff u_overflow_sync (
    .clk  (wrck),
    .rst_n(wrck_rst_n),
    .d    (overflow),
    .q    (wrck_overflow)
  );

endmodule

// Write drain: buffer reads timed from WL, encoder and the dram_wdata register
//
// Each WR leaves a tag (buffer, slot, burst index) in an in-order queue, and a one-bit delay line
// marks its four buffer reads, starting two cycles before the first beat is due at the pins. The
// read data is selected in the next cycle, encoded and registered at dram_wdata.
module write_path #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              test_mode,

  // Command register
  input  logic                              col_valid,
  input  logic                              col_write,
  input  logic [1:0]                        col_group,
  input  logic [2:0]                        col_addr,
  input  logic                              col_slot,
  input  logic [4:0]                        write_latency,

  // Staging buffer drain
  output logic                              drain_valid,
  output logic [1:0]                        drain_buffer,
  output logic [5:0]                        drain_address,
  input  logic [STAGING_BUFFERS-1:0][255:0] read_data,

  output logic [287:0]                      dram_wdata
);

  // A tag lives from the WR at the DRAM pins to its last buffer read, WL + 2 cycles (33 at most),
  // and WRs are at least four cycles apart.
  localparam int TAGS = 9;

  typedef struct packed {
    logic [1:0] buffer;
    logic       slot;
    logic [2:0] burst;
  } tag_t;

  // Read timing

  logic       write_command;
  logic       beat_valid;
  logic [1:0] beat_index;

  assign write_command = col_valid & col_write;

  burst_timer #(
    .OFFSET(2)
  ) u_timer (
    .clk       (clk),
    .reset_n   (reset_n),
    .command   (write_command),
    .latency   (write_latency),
    .beat_valid(beat_valid),
    .beat_index(beat_index)
  );

  // Tags

  tag_t new_tag;
  tag_t tag;

  // Bank group g uses buffer g mod STAGING_BUFFERS
  assign new_tag.buffer = ({1'b0, col_group} >= 3'(STAGING_BUFFERS)) ? 2'({1'b0, col_group} - 3'(STAGING_BUFFERS)) : col_group;
  assign new_tag.slot = col_slot;
  assign new_tag.burst = col_addr;

  shift_fifo #(
    .WIDTH($bits(tag_t)),
    .DEPTH(TAGS)
  ) u_tags (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (write_command),
    .push_data  (new_tag),
    .pop        (beat_valid && beat_index == 2'd3),
    .valid      (),
    .head       (tag),
    .second     (),
    .next_valid (),
    .next_head  (),
    .next_second()
  );

  assign drain_valid = beat_valid;
  assign drain_buffer = tag.buffer;
  assign drain_address = {tag.slot, tag.burst, beat_index};

  // Read data select, one cycle after the read

  logic [STAGING_BUFFERS-1:0] data_select;
  logic [255:0]               drain_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      data_select <= '0;
    else
      for (int b = 0; b < STAGING_BUFFERS; b++)
        data_select[b] <= beat_valid && tag.buffer == 2'(b);
  end

  always_comb begin
    drain_data = '0;
    for (int b = 0; b < STAGING_BUFFERS; b++)
      drain_data |= read_data[b] & {256{data_select[b]}};
  end

  // Encoder and dram_wdata register

  logic [287:0] codeword;
  logic         wdata_clk;

  rs_encoder u_encoder (
    .data    (drain_data),
    .codeword(codeword)
  );

  clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (|data_select),
    .test_enable(test_mode),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk)
    dram_wdata <= codeword;

endmodule

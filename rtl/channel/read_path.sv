// Read return: rdata pin register, decoder, staging buffer fill and error reports
//
// Each RD leaves a tag (bank, row, slot, burst index) in an in-order queue, and a one-bit delay
// line marks when its four beats are at dram_rdata. The beats are registered at the pin, decoded in
// three stages and written to the staging buffer. The decoder carries the beat index, and the
// fourth beat of a burst retires the tag. Corrected and uncorrectable beats load the error report.
module read_path #(
  parameter int STAGING_BUFFERS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // Command register
  input  logic         row_valid,
  input  logic [1:0]   row_cmd,
  input  logic [3:0]   row_bank,
  input  logic [13:0]  row_addr,
  input  logic         col_valid,
  input  logic         col_write,
  input  logic [3:0]   col_bank,
  input  logic [2:0]   col_addr,
  input  logic         col_slot,
  input  logic [4:0]   read_latency,

  input  logic [287:0] dram_rdata,

  // Staging buffer fill
  output logic         fill_valid,
  output logic [1:0]   fill_buffer,
  output logic         fill_slot,
  output logic [5:0]   fill_address,
  output logic [255:0] fill_data,
  output logic         fill_last,

  // Error report
  output logic         err_valid,
  output logic         err_uncorrectable,
  output logic [3:0]   err_bank,
  output logic [13:0]  err_row,
  output logic [4:0]   err_beat,
  output logic [5:0]   err_symbol
);

  localparam logic [1:0] ACT = 2'd1;

  // A tag lives from the RD at the DRAM pins to its last fill write, RL + 8 cycles (39 at most),
  // and RDs are at least four cycles apart.
  localparam int TAGS = 10;

  typedef struct packed {
    logic [3:0]  bank;
    logic [13:0] row;
    logic        slot;
    logic [2:0]  burst;
  } tag_t;

  // Open rows

  logic [13:0] open_row;

  open_row_table u_open_rows (
    .clk       (clk),
    .test_mode (test_mode),
    .write     (row_valid && row_cmd == ACT),
    .write_bank(row_bank),
    .write_row (row_addr),
    .read_bank (col_bank),
    .read_row  (open_row)
  );

  // Beat timing

  logic       read_command;
  logic       beat_valid;
  logic [1:0] beat_index;

  assign read_command = col_valid & ~col_write;

  burst_timer #(
    .OFFSET(0)
  ) u_timer (
    .clk       (clk),
    .reset_n   (reset_n),
    .command   (read_command),
    .latency   (read_latency),
    .beat_valid(beat_valid),
    .beat_index(beat_index)
  );

  // rdata pin register

  logic         rdata_clk;
  logic         rdata_valid;
  logic [287:0] rdata_word;
  logic [1:0]   rdata_beat;

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(test_mode),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_word <= dram_rdata;
    rdata_beat <= beat_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rdata_valid <= 1'b0;
    else
      rdata_valid <= beat_valid;
  end

  // Decoder

  logic         decoded_valid;
  logic [255:0] decoded_data;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;
  logic [5:0]   decoded_symbol;
  logic [1:0]   decoded_beat;

  rs_decoder #(
    .TAG_WIDTH(2)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .in_valid         (rdata_valid),
    .in_word          (rdata_word),
    .in_tag           (rdata_beat),
    .out_valid        (decoded_valid),
    .out_data         (decoded_data),
    .out_corrected    (decoded_corrected),
    .out_uncorrectable(decoded_uncorrectable),
    .out_symbol       (decoded_symbol),
    .out_tag          (decoded_beat)
  );

  // Tags. The decoder takes exactly three cycles, so the fourth beat of a burst leaves it three
  // cycles after it enters. We time the tag pop from the decoder input, so that its fanout over
  // the queue starts at a flop.

  logic [2:0] tag_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      tag_done <= '0;
    else
      tag_done <= {tag_done[1:0], rdata_valid && rdata_beat == 2'd3};
  end

  tag_t new_tag;
  tag_t tag;

  assign new_tag = '{bank: col_bank, row: open_row, slot: col_slot, burst: col_addr};

  shift_fifo #(
    .WIDTH($bits(tag_t)),
    .DEPTH(TAGS)
  ) u_tags (
    .clk        (clk),
    .reset_n    (reset_n),
    .test_mode  (test_mode),
    .push       (read_command),
    .push_data  (new_tag),
    .pop        (tag_done[2]),
    .valid      (),
    .head       (tag),
    .second     (),
    .next_valid (),
    .next_head  (),
    .next_second()
  );

  // Fill

  assign fill_valid = decoded_valid;
  // Bank group g uses buffer g mod STAGING_BUFFERS
  assign fill_buffer = ({1'b0, tag.bank[3:2]} >= 3'(STAGING_BUFFERS)) ? 2'({1'b0, tag.bank[3:2]} - 3'(STAGING_BUFFERS)) : tag.bank[3:2];
  assign fill_slot = tag.slot;
  assign fill_address = {tag.slot, tag.burst, decoded_beat};
  assign fill_data = decoded_data;
  assign fill_last = decoded_valid && tag.burst == 3'd7 && decoded_beat == 2'd3;

  // Error report

  logic report;

  assign report = decoded_valid & (decoded_corrected | decoded_uncorrectable);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_valid <= 1'b0;
      err_uncorrectable <= 1'b0;
      err_bank <= '0;
      err_row <= '0;
      err_beat <= '0;
      err_symbol <= '0;
    end else begin
      err_valid <= report;
      if (report) begin
        err_uncorrectable <= decoded_uncorrectable;
        err_bank <= tag.bank;
        err_row <= tag.row;
        err_beat <= {tag.burst, decoded_beat};
        err_symbol <= decoded_symbol;
      end
    end
  end

endmodule

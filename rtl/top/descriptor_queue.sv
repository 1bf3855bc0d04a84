// Descriptor ingress, the 256-entry descriptor queue and its two-entry prefetch buffer.
// Every accepted word spends one cycle in the ingress register, where a configuration packet
// is handed to the registers and a descriptor either bypasses an empty queue into the prefetch
// buffer or is written to the SRAM. The SRAM is read whenever it is not written, holds unread
// descriptors and the prefetch buffer has room counting the read in flight.
// Only the descriptor fields that the engine uses are stored: direction, bank group, bank and row.
module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_reset_n,
  input  logic        test_mode,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        packet_valid,
  output logic [7:0]  packet_address,
  output logic [31:0] packet_data,
  output logic        head_valid,
  output logic [63:0] head_descriptor,
  input  logic        head_dispatch
);

  // Queue memory limit that desc_ready keeps, counted at the end of a cycle
  localparam int READY_LIMIT = 253;

  // Stored descriptor: {direction, bg, bank, row}
  localparam int FIELD_WIDTH = 19;

  logic                   accept;
  logic                   ingress_clk;
  logic                   ingress_valid;
  logic                   ingress_kind;
  logic                   ingress_direction;
  logic [7:0]             ingress_address;
  logic [31:0]            ingress_data;
  logic [FIELD_WIDTH-1:0] ingress_fields;
  logic                   ingress_descriptor;

  logic [7:0]             write_pointer;
  logic [7:0]             read_pointer;
  logic [7:0]             unread_count;
  logic [8:0]             stored_next;
  logic                   holds_unread;
  logic                   read_in_flight;
  logic                   bypass;
  logic                   memory_write;
  logic                   memory_read;
  logic [63:0]            memory_read_data;
  logic [FIELD_WIDTH-1:0] memory_fields;

  logic                   head_present;
  logic                   second_present;
  logic [FIELD_WIDTH-1:0] head_fields;
  logic [FIELD_WIDTH-1:0] second_fields;
  logic                   arrival;
  logic [FIELD_WIDTH-1:0] arrival_fields;
  logic                   load_head;
  logic                   load_second;
  logic                   head_clk;
  logic                   second_clk;

  // Ingress register
  // Bits 61:40 are ignored by both kinds of word and are not stored.
  assign accept = desc_valid && desc_ready;

  clock_gate u_ingress_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_mode),
    .gated_clk  (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_kind <= desc_data[63];
    ingress_direction <= desc_data[62];
    ingress_address <= desc_data[39:32];
    ingress_data <= desc_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= accept;
  end

  assign ingress_descriptor = ingress_valid && !ingress_kind;
  assign ingress_fields = {ingress_direction, ingress_data[19:16], ingress_data[13:0]};

  // Configuration packet
  assign packet_valid = ingress_valid && ingress_kind;
  assign packet_address = ingress_address;
  assign packet_data = ingress_data;

  // Bypass or memory write
  assign holds_unread = unread_count != 8'd0;
  assign bypass = ingress_descriptor && !holds_unread && !read_in_flight && !second_present;
  assign memory_write = ingress_descriptor && !bypass;

  // Memory read, only in a cycle without a write
  assign memory_read = !memory_write && holds_unread && !second_present
                       && !(head_present && read_in_flight);

  descriptor_ram u_ram (
    .clk       (clk),
    .enable    (memory_write || memory_read),
    .write     (memory_write),
    .address   (memory_write ? write_pointer : read_pointer),
    .write_data({1'b0, ingress_fields[18], 42'd0, ingress_fields[17:14], 2'b00, ingress_fields[13:0]}),
    .read_data (memory_read_data)
  );

  assign memory_fields = {memory_read_data[62], memory_read_data[19:16], memory_read_data[13:0]};

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      unread_count <= 8'd0;
      read_in_flight <= 1'b0;
    end else begin
      if (memory_write)
        write_pointer <= write_pointer + 8'd1;
      if (memory_read)
        read_pointer <= read_pointer + 8'd1;
      if (memory_write)
        unread_count <= unread_count + 8'd1;
      else if (memory_read)
        unread_count <= unread_count - 8'd1;
      read_in_flight <= memory_read;
    end
  end

  // Ready for the next cycle
  // A descriptor whose read is in flight still counts as stored, so the count after this
  // cycle is the unread count at its start plus this cycle's write.
  assign stored_next = {1'b0, unread_count} + {8'd0, memory_write};

  // Low from the first cycle of core reset to the cycle after its last, since the stage before
  // core reset clears it too
  always_ff @(posedge clk) begin
    if (!rst_n || !port_reset_n)
      desc_ready <= 1'b0;
    else
      desc_ready <= stored_next <= 9'(READY_LIMIT);
  end

  // Prefetch buffer
  // A bypassed descriptor and a landing read never meet, because a bypass needs no read in flight.
  assign arrival = bypass || read_in_flight;
  assign arrival_fields = bypass ? ingress_fields : memory_fields;

  assign load_head = head_dispatch ? (second_present || arrival) : (!head_present && arrival);
  assign load_second = arrival && (head_dispatch ? second_present : head_present);

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_enable(test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_dispatch && second_present)
      head_fields <= second_fields;
    else
      head_fields <= arrival_fields;
  end

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (load_second),
    .test_enable(test_mode),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk)
    second_fields <= arrival_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      second_present <= 1'b0;
    end else if (head_dispatch) begin
      head_present <= second_present || arrival;
      second_present <= second_present && arrival;
    end else begin
      head_present <= head_present || arrival;
      second_present <= second_present || (head_present && arrival);
    end
  end

  // Head descriptor in its word layout, ignored fields zero
  assign head_valid = head_present;
  assign head_descriptor = {1'b0, head_fields[18], 42'd0, head_fields[17:14], 2'b00, head_fields[13:0]};

endmodule

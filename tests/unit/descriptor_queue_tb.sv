// Unit testbench of descriptor_queue and config_registers
module descriptor_queue_tb;

  localparam int MEMORY_DEPTH = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        packet_valid;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;
  logic        head_valid;
  logic [63:0] head_descriptor;
  logic        head_dispatch = 1'b0;

  logic [7:0]  cfg_trcd;
  logic [7:0]  cfg_trp;
  logic [7:0]  cfg_tras;
  logic [7:0]  cfg_trc;
  logic [7:0]  cfg_trrd;
  logic [7:0]  cfg_tccd_s;
  logic [7:0]  cfg_tccd_l;
  logic [7:0]  cfg_twr;
  logic [7:0]  cfg_trtp;
  logic [4:0]  cfg_read_latency;
  logic [4:0]  cfg_write_latency;
  logic [9:0]  cfg_trfc;
  logic [3:0]  cfg_group_enable;
  logic [3:0]  cfg_buffer_split;
  logic        clear_counters;
  logic        clear_overflow;

  descriptor_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    // One reset drives both: this bench has no stage ahead of core reset
    .port_reset_n   (rst_n),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .packet_valid   (packet_valid),
    .packet_address (packet_address),
    .packet_data    (packet_data),
    .head_valid     (head_valid),
    .head_descriptor(head_descriptor),
    .head_dispatch  (head_dispatch)
  );

  config_registers u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .write_valid      (packet_valid),
    .write_address    (packet_address),
    .write_data       (packet_data),
    .cfg_trcd         (cfg_trcd),
    .cfg_trp          (cfg_trp),
    .cfg_tras         (cfg_tras),
    .cfg_trc          (cfg_trc),
    .cfg_trrd         (cfg_trrd),
    .cfg_tccd_s       (cfg_tccd_s),
    .cfg_tccd_l       (cfg_tccd_l),
    .cfg_twr          (cfg_twr),
    .cfg_trtp         (cfg_trtp),
    .cfg_read_latency (cfg_read_latency),
    .cfg_write_latency(cfg_write_latency),
    .cfg_trfc         (cfg_trfc),
    .cfg_group_enable (cfg_group_enable),
    .cfg_buffer_split (cfg_buffer_split),
    .clear_counters   (clear_counters),
    .clear_overflow   (clear_overflow)
  );

  always #0.625 clk = ~clk;

  int cycle = 0;
  int failures = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Reference model, written from the queue rules of the specification

  typedef logic [63:0] word_t;

  bit    model_ready;
  bit    model_ingress_valid;
  word_t model_ingress;
  word_t model_memory[$];
  bit    model_in_flight;
  word_t model_in_flight_word;
  word_t model_prefetch[$];
  int    model_max_stored;
  int    model_bypasses;
  int    model_reads;
  int    model_writes;
  bit    last_accepted;

  // Configuration registers: TIMING0 to TIMING3, GROUP_ENABLE, BUFFER_SPLIT
  logic [31:0] model_register[1:6];
  bit          model_clear_counters;
  bit          model_clear_overflow;

  function automatic word_t stored_fields(input word_t word);
    return word & 64'h4000_0000_000F_3FFF;
  endfunction

  function automatic logic [31:0] register_mask(input int address);
    case (address)
      1, 2: return 32'hFFFF_FFFF;
      3: return 32'h001F_1FFF;
      4: return 32'h0000_03FF;
      default: return 32'h0000_000F;
    endcase
  endfunction

  task automatic model_reset();
    model_ready = 1'b0;
    model_ingress_valid = 1'b0;
    model_memory.delete();
    model_in_flight = 1'b0;
    model_prefetch.delete();
    model_register[1] = 32'h2018_0808;
    model_register[2] = 32'h0804_0402;
    model_register[3] = 32'h0008_1004;
    model_register[4] = 32'h0000_0068;
    model_register[5] = 32'h0000_000F;
    model_register[6] = 32'h0000_0000;
  endtask

  // One cycle of the model; the inputs are those sampled at the edge that ends the cycle
  task automatic model_step(input bit reset, input bit valid, input word_t data, input bit dispatch);
    bit    write;
    bit    bypass;
    bit    read;
    bit    next_in_flight;
    word_t next_in_flight_word;
    int    address;
    bit    ready_now;

    ready_now = model_ready;

    if (reset) begin
      model_reset();
      last_accepted = 1'b0;
      return;
    end

    write = 1'b0;
    bypass = 1'b0;
    if (model_ingress_valid && !model_ingress[63]) begin
      if (model_memory.size() == 0 && !model_in_flight && model_prefetch.size() < 2)
        bypass = 1'b1;
      else
        write = 1'b1;
    end
    read = !write && model_memory.size() > 0 && model_prefetch.size() + int'(model_in_flight) < 2;

    // Packet, applied at the end of the cycle after acceptance
    if (model_ingress_valid && model_ingress[63]) begin
      address = int'(model_ingress[39:32]);
      if (address >= 1 && address <= 6)
        model_register[address] = model_ingress[31:0] & register_mask(address);
    end

    if (dispatch)
      void'(model_prefetch.pop_front());
    if (model_in_flight)
      model_prefetch.push_back(model_in_flight_word);
    if (bypass)
      model_prefetch.push_back(model_ingress);
    next_in_flight = read;
    if (read)
      next_in_flight_word = model_memory.pop_front();
    if (write)
      model_memory.push_back(model_ingress);
    model_in_flight = next_in_flight;
    model_in_flight_word = next_in_flight_word;

    model_bypasses += int'(bypass);
    model_reads += int'(read);
    model_writes += int'(write);

    // A descriptor whose read is in flight still counts as stored
    model_ready = model_memory.size() + int'(model_in_flight) <= 253;
    if (model_memory.size() + int'(model_in_flight) > model_max_stored)
      model_max_stored = model_memory.size() + int'(model_in_flight);
    if (model_memory.size() > MEMORY_DEPTH || model_prefetch.size() > 2)
      fail("model overflow: the rules let the queue exceed its memory or the prefetch buffer");

    model_ingress_valid = valid && ready_now;
    model_ingress = data;
    last_accepted = valid && ready_now;
  endtask

  // Output check, against the model state of the current cycle
  task automatic check_outputs();
    if (desc_ready !== model_ready)
      fail($sformatf("desc_ready %b, expected %b", desc_ready, model_ready));
    if (head_valid !== (model_prefetch.size() > 0))
      fail($sformatf("head_valid %b, expected %0d entries", head_valid, model_prefetch.size()));
    else if (head_valid && head_descriptor !== stored_fields(model_prefetch[0]))
      fail($sformatf("head %h, expected %h", head_descriptor, stored_fields(model_prefetch[0])));
    if (packet_valid !== (model_ingress_valid && model_ingress[63]))
      fail($sformatf("packet_valid %b", packet_valid));
    else if (packet_valid && {packet_address, packet_data} !== model_ingress[39:0])
      fail("packet fields");
    if ({cfg_trc, cfg_tras, cfg_trp, cfg_trcd} !== model_register[1])
      fail("TIMING0 outputs");
    if ({cfg_twr, cfg_tccd_l, cfg_tccd_s, cfg_trrd} !== model_register[2])
      fail("TIMING1 outputs");
    if ({11'd0, cfg_write_latency, 3'd0, cfg_read_latency, cfg_trtp} !== model_register[3])
      fail("TIMING2 outputs");
    if ({22'd0, cfg_trfc} !== model_register[4])
      fail("TIMING3 outputs");
    if ({28'd0, cfg_group_enable} !== model_register[5] || {28'd0, cfg_buffer_split} !== model_register[6])
      fail("GROUP_ENABLE or BUFFER_SPLIT outputs");
  endtask

  task automatic check_clears();
    bit error_clear;
    error_clear = model_ingress_valid && model_ingress[63] && model_ingress[39:32] == 8'h07;
    model_clear_counters = error_clear && model_ingress[0];
    model_clear_overflow = error_clear && model_ingress[1];
    if (clear_counters !== model_clear_counters || clear_overflow !== model_clear_overflow)
      fail($sformatf("clears %b %b, expected %b %b", clear_counters, clear_overflow,
                     model_clear_counters, model_clear_overflow));
  endtask

  // Stimulus

  int valid_percent = 50;
  int packet_percent = 10;
  int dispatch_percent = 50;
  bit checking = 1'b0;
  int next_tag = 0;
  int dispatched = 0;

  function automatic word_t random_word(input bit packet);
    word_t word;
    word = {$urandom(), $urandom()};
    if (packet) begin
      word[63] = 1'b1;
      // Mostly listed addresses, some unlisted and the reserved one
      case ($urandom_range(9))
        0: word[39:32] = 8'($urandom());
        1: word[39:32] = 8'h08;
        2: word[39:32] = 8'h00;
        default: word[39:32] = 8'($urandom_range(7, 1));
      endcase
    end else begin
      word[63] = 1'b0;
      word[13:0] = 14'(next_tag);
      word[61:48] = 14'(next_tag);
      next_tag++;
    end
    return word;
  endfunction

  // Drives a random cycle, holding a word until it is accepted
  task automatic random_cycle();
    bit    valid;
    word_t data;
    bit    keep;
    keep = desc_valid && !last_accepted;
    valid = keep || $urandom_range(99) < valid_percent;
    data = keep ? desc_data : random_word($urandom_range(99) < packet_percent);
    @(negedge clk);
    if (checking) begin
      check_outputs();
      check_clears();
    end
    rst_n = 1'b1;
    desc_valid = valid;
    desc_data = data;
    head_dispatch = model_prefetch.size() > 0 && $urandom_range(99) < dispatch_percent;
    dispatched += int'(head_dispatch);
    model_step(1'b0, desc_valid, desc_data, head_dispatch);
  endtask

  task automatic idle_cycle(input bit dispatch);
    @(negedge clk);
    if (checking) begin
      check_outputs();
      check_clears();
    end
    rst_n = 1'b1;
    desc_valid = 1'b0;
    head_dispatch = dispatch && model_prefetch.size() > 0;
    dispatched += int'(head_dispatch);
    model_step(1'b0, 1'b0, desc_data, head_dispatch);
  endtask

  task automatic reset_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      if (checking)
        check_outputs();
      rst_n = 1'b0;
      desc_valid = $urandom_range(1);
      desc_data = random_word(1'b0);
      head_dispatch = 1'b0;
        model_step(1'b1, desc_valid, desc_data, 1'b0);
    end
  endtask

  // Watchdog
  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

  // Directed checks
  task automatic first_dispatch_latency();
    int accept_cycle;
    // Empty queue: a descriptor accepted in cycle t is the head in cycle t+2
    repeat (4) idle_cycle(1'b1);
    if (head_valid || model_prefetch.size() != 0)
      fail("queue not empty before the latency check");
    @(negedge clk);
    check_outputs();
    desc_valid = 1'b1;
    desc_data = random_word(1'b0);
    head_dispatch = 1'b0;
    model_step(1'b0, 1'b1, desc_data, 1'b0);
    accept_cycle = cycle;
    if (!desc_ready)
      fail("desc_ready low with an empty queue");
    idle_cycle(1'b0);
    if (head_valid)
      fail("head present one cycle after acceptance");
    idle_cycle(1'b0);
    if (!head_valid || cycle != accept_cycle + 2)
      fail($sformatf("head not present two cycles after acceptance (cycle %0d, accepted %0d)", cycle,
                     accept_cycle));
    idle_cycle(1'b1);
    repeat (3) idle_cycle(1'b1);
  endtask

  task automatic fill_and_drain();
    int ready_low_cycles;
    // Host always valid and nothing dispatched: the queue stops at its limit
    valid_percent = 100;
    packet_percent = 0;
    dispatch_percent = 0;
    ready_low_cycles = 0;
    repeat (400) begin
      random_cycle();
      ready_low_cycles += int'(!desc_ready);
    end
    if (model_max_stored < 254 || model_max_stored > 255)
      fail($sformatf("queue filled to %0d stored descriptors", model_max_stored));
    if (u_queue.unread_count != 8'(model_memory.size()))
      fail("unread count differs from the model");
    if (ready_low_cycles < 100)
      fail("desc_ready never held the host back");
    // Drain with back-to-back dispatch while the host keeps pushing
    dispatch_percent = 100;
    repeat (600) random_cycle();
    valid_percent = 0;
    repeat (600) random_cycle();
    if (head_valid || model_memory.size() != 0)
      fail("queue did not drain");
  endtask

  task automatic packets_between_descriptors();
    // A descriptor and a packet back to back, two packets to one address, then ERROR_CLEAR
    idle_cycle(1'b0);
    random_cycle_with(1'b1, random_word(1'b0), 1'b0);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h05, 32'h0000_0003}, 1'b0);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h05, 32'h0000_0009}, 1'b0);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h07, 32'h0000_0003}, 1'b1);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h07, 32'h0000_0002}, 1'b1);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h03, 32'hFFFF_FFFF}, 1'b1);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h08, 32'hFFFF_FFFF}, 1'b1);
    random_cycle_with(1'b1, {1'b1, 23'd0, 8'h04, 32'hFFFF_FFFF}, 1'b1);
    repeat (4) idle_cycle(1'b1);
    if (cfg_group_enable !== 4'h9)
      fail("the later of two packets to GROUP_ENABLE did not win");
    if (cfg_read_latency !== 5'h1F || cfg_write_latency !== 5'h1F || cfg_trfc !== 10'h3FF)
      fail("TIMING2 or TIMING3 fields");
  endtask

  // Presents one word and holds it until it is accepted
  task automatic random_cycle_with(input bit valid, input word_t data, input bit dispatch);
    bit accepted;
    do begin
      @(negedge clk);
      check_outputs();
      check_clears();
      accepted = !valid || desc_ready;
      rst_n = 1'b1;
      desc_valid = valid;
      desc_data = data;
      head_dispatch = dispatch && model_prefetch.size() > 0;
      model_step(1'b0, desc_valid, desc_data, head_dispatch);
    end while (!accepted);
  endtask

  task automatic clock_gates_in_shift_mode();
    // In shift mode every gated register is clocked: the ingress register follows desc_data
    // even without acceptance.
    @(negedge clk);
    test_mode = 1'b1;
    desc_valid = 1'b0;
    desc_data = 64'h8000_0007_DEAD_BEEF;
    @(negedge clk);
    if (u_queue.ingress_data !== 32'hDEAD_BEEF)
      fail("ingress register not clocked in shift mode");
    test_mode = 1'b0;
    desc_data = 64'h8000_0007_0000_0000;
    @(negedge clk);
    if (u_queue.ingress_data !== 32'hDEAD_BEEF)
      fail("ingress register clocked without acceptance");
    // Put the model back in step
    rst_n = 1'b0;
    model_reset();
    reset_cycles(3);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model_reset();

    // Reset and its release
    reset_cycles(6);
    checking = 1'b1;
    idle_cycle(1'b0);
    if (desc_ready)
      fail("desc_ready high in the first cycle out of reset");
    idle_cycle(1'b0);
    if (!desc_ready)
      fail("desc_ready low in the second cycle out of reset");

    first_dispatch_latency();
    packets_between_descriptors();

    // Random traffic at several loads
    for (int load = 0; load < 6; load++) begin
      valid_percent = 20 + 15 * load;
      packet_percent = 10 + 5 * load;
      dispatch_percent = 90 - 15 * load;
      repeat (1500) random_cycle();
    end

    fill_and_drain();

    // Reset in mid-traffic, then a word in the first cycle out of reset
    valid_percent = 80;
    packet_percent = 10;
    dispatch_percent = 30;
    repeat (300) random_cycle();
    reset_cycles(5);
    idle_cycle(1'b0);
    if (desc_ready)
      fail("desc_ready high in the first cycle out of reset");
    repeat (500) random_cycle();
    valid_percent = 0;
    dispatch_percent = 100;
    repeat (300) random_cycle();

    clock_gates_in_shift_mode();

    $display("descriptors generated %0d, dispatched %0d, bypasses %0d, memory writes %0d, reads %0d, peak stored %0d",
             next_tag, dispatched, model_bypasses, model_writes, model_reads, model_max_stored);
    if (model_bypasses == 0 || model_reads == 0)
      fail("bypass or memory read never happened");
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d failures", failures);
    $finish;
  end

endmodule

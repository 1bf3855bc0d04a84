// Unit testbench of the memory wrappers, the macro and clock gate models, and sync_2ff
module ram_models_tb;

  localparam int STAGING = 0;
  localparam int DESCRIPTOR = 1;
  localparam int RANDOM_ACCESSES = 4000;

  logic clk = 1'b0;
  logic read_clk = 1'b0;

  always #0.625 clk = ~clk;

  // Edges of read_clk never meet those of clk
  initial begin
    #0.3;
    forever #3.5 read_clk = ~read_clk;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%0t: %s", $time, message);
  endtask

  // Single-port SRAMs

  logic         staging_enable = 1'b0;
  logic         staging_write = 1'b0;
  logic [5:0]   staging_address = '0;
  logic [255:0] staging_write_data = '0;
  logic [255:0] staging_read_data;
  logic         descriptor_enable = 1'b0;
  logic         descriptor_write = 1'b0;
  logic [7:0]   descriptor_address = '0;
  logic [63:0]  descriptor_write_data = '0;
  logic [63:0]  descriptor_read_data;

  staging_ram u_staging (
    .clk       (clk),
    .enable    (staging_enable),
    .write     (staging_write),
    .address   (staging_address),
    .write_data(staging_write_data),
    .read_data (staging_read_data)
  );

  descriptor_ram u_descriptor (
    .clk       (clk),
    .enable    (descriptor_enable),
    .write     (descriptor_write),
    .address   (descriptor_address),
    .write_data(descriptor_write_data),
    .read_data (descriptor_read_data)
  );

  logic [255:0] shadow[2][256];
  bit           shadow_known[2][256];
  logic [255:0] read_expected[2];
  bit           read_known[2];
  int           reads_checked[2];

  function automatic logic [255:0] random_word();
    return {8{$urandom()}};
  endfunction

  // One access, driven after a falling edge and checked at the next one
  task automatic access(input int memory, input bit enable, input bit write, input int address,
                        input logic [255:0] data);
    logic [255:0] read_data;
    int depth;
    depth = (memory == STAGING) ? 64 : 256;
    if (memory == DESCRIPTOR)
      data[255:64] = '0;
    if (memory == STAGING) begin
      staging_enable = enable;
      staging_write = write;
      staging_address = 6'(address);
      staging_write_data = data;
    end else begin
      descriptor_enable = enable;
      descriptor_write = write;
      descriptor_address = 8'(address);
      descriptor_write_data = data[63:0];
    end
    @(negedge clk);
    if (enable && write) begin
      shadow[memory][address % depth] = data;
      shadow_known[memory][address % depth] = 1'b1;
    end else if (enable) begin
      read_expected[memory] = shadow[memory][address % depth];
      read_known[memory] = shadow_known[memory][address % depth];
    end
    read_data = (memory == STAGING) ? staging_read_data : 256'(descriptor_read_data);
    if (read_known[memory]) begin
      reads_checked[memory]++;
      if (read_data !== read_expected[memory])
        fail($sformatf("%s read %h, expected %h", (memory == STAGING) ? "staging" : "descriptor",
                       read_data, read_expected[memory]));
    end
  endtask

  task automatic test_single_port(input int memory);
    int depth;
    int address;
    logic [255:0] value;
    depth = (memory == STAGING) ? 64 : 256;

    // Fill, then read back
    for (int n = 0; n < depth; n++)
      access(memory, 1'b1, 1'b1, n, random_word());
    for (int n = 0; n < depth; n++)
      access(memory, 1'b1, 1'b0, n, random_word());

    // A write replaces the word and leaves the read data as it was
    address = $urandom_range(depth - 1);
    value = random_word();
    access(memory, 1'b1, 1'b0, (address + 1) % depth, '0);
    access(memory, 1'b1, 1'b1, address, value);
    access(memory, 1'b1, 1'b1, address, ~value);
    access(memory, 1'b1, 1'b0, address, '0);

    // Without enable nothing is written and the read data holds
    access(memory, 1'b0, 1'b1, address, value);
    access(memory, 1'b0, 1'b0, (address + 1) % depth, '0);
    access(memory, 1'b1, 1'b0, address, '0);

    for (int n = 0; n < RANDOM_ACCESSES; n++)
      access(memory, $urandom_range(99) < 75, $urandom_range(99) < 40, $urandom_range(depth - 1),
             random_word());
    access(memory, 1'b0, 1'b0, 0, '0);
  endtask

  // Register file: writes on clk, reads on read_clk

  logic        log_write_enable = 1'b0;
  logic [4:0]  log_write_address = '0;
  logic [45:0] log_write_data = '0;
  logic        log_read_enable = 1'b0;
  logic [4:0]  log_read_address = '0;
  logic [45:0] log_read_data;

  error_log_ram u_error_log (
    .write_clk    (clk),
    .write_enable (log_write_enable),
    .write_address(log_write_address),
    .write_data   (log_write_data),
    .read_clk     (read_clk),
    .read_enable  (log_read_enable),
    .read_address (log_read_address),
    .read_data    (log_read_data)
  );

  // Bare model with a random write mask
  logic [45:0] mask_write_mask = '0;
  logic [45:0] mask_read_data;

  fakeregfile_32x46 u_masked (
    .rdata_out(mask_read_data),
    .raddr_in (log_read_address),
    .ren_in   (log_read_enable),
    .wdata_in (log_write_data),
    .waddr_in (log_write_address),
    .wen_in   (log_write_enable),
    .wmask_in (mask_write_mask),
    .rclk     (read_clk),
    .wclk     (clk)
  );

  logic [45:0] log_shadow[32];
  logic [45:0] mask_shadow[32];
  bit          log_known[32];
  logic [45:0] log_expected;
  logic [45:0] mask_expected;
  bit          log_expected_known = 1'b0;
  int          log_reads_checked = 0;
  bit          log_running = 1'b0;

  always @(posedge clk) begin
    if (log_write_enable) begin
      log_shadow[log_write_address] = log_write_data;
      mask_shadow[log_write_address] = (log_write_data & mask_write_mask) |
                                       (mask_shadow[log_write_address] & ~mask_write_mask);
      log_known[log_write_address] = 1'b1;
    end
  end

  always @(posedge read_clk) begin
    if (log_read_enable) begin
      log_expected = log_shadow[log_read_address];
      mask_expected = mask_shadow[log_read_address];
      log_expected_known = log_known[log_read_address];
    end
  end

  always @(negedge read_clk) begin
    if (log_running && log_expected_known) begin
      log_reads_checked++;
      if (log_read_data !== log_expected)
        fail($sformatf("error log read %h, expected %h", log_read_data, log_expected));
      if (mask_read_data !== mask_expected)
        fail($sformatf("masked register file read %h, expected %h", mask_read_data, mask_expected));
    end
    if (log_running) begin
      log_read_enable = $urandom_range(99) < 70;
      log_read_address = 5'($urandom());
    end else begin
      log_read_enable = 1'b0;
    end
  end

  task automatic test_register_file();
    // Fill with whole-word writes so that both copies start known
    for (int n = 0; n < 32; n++) begin
      log_write_enable = 1'b1;
      log_write_address = 5'(n);
      log_write_data = 46'({$urandom(), $urandom()});
      mask_write_mask = '1;
      @(negedge clk);
    end
    log_running = 1'b1;
    for (int n = 0; n < 8 * RANDOM_ACCESSES; n++) begin
      log_write_enable = $urandom_range(99) < 30;
      log_write_address = 5'($urandom());
      log_write_data = 46'({$urandom(), $urandom()});
      mask_write_mask = 46'({$urandom(), $urandom()});
      @(negedge clk);
    end
    log_write_enable = 1'b0;
    @(negedge read_clk);
    @(negedge read_clk);
    log_running = 1'b0;
  endtask

  // Clock gate

  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   gated_expected = 0;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  always @(posedge clk)
    gated_expected += (gate_enable | gate_test_enable) ? 1 : 0;

  always @(gated_clk or clk) begin
    #0.01;
    if (gated_clk === 1'b1 && clk !== 1'b1)
      fail("gated clock high while clk is low");
  end

  task automatic test_clock_gate();
    gated_edges = 0;
    gated_expected = 0;
    for (int n = 0; n < 2000; n++) begin
      @(posedge clk);
      // Change the enables while clk is high or while it is low
      if ($urandom_range(1) != 0)
        #0.2;
      else
        #0.8;
      gate_enable = 1'($urandom_range(1));
      gate_test_enable = $urandom_range(99) < 15;
    end
    @(negedge clk);
    if (gated_edges != gated_expected)
      fail($sformatf("%0d gated clock edges, expected %0d", gated_edges, gated_expected));
    if (gated_edges < 500)
      fail("clock gate barely opened");
  endtask

  // Synchronizer

  localparam logic [3:0] SYNC_RESET = 4'b1010;

  logic       sync_rst_n = 1'b0;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic [3:0] sync_previous;

  sync_2ff #(
    .WIDTH      (4),
    .RESET_VALUE(SYNC_RESET)
  ) u_sync (
    .clk  (clk),
    .rst_n(sync_rst_n),
    .d    (sync_d),
    .q    (sync_q)
  );

  task automatic test_synchronizer();
    sync_rst_n = 1'b0;
    sync_d = 4'hf;
    repeat (2) @(negedge clk);
    if (sync_q !== SYNC_RESET)
      fail($sformatf("synchronizer resets to %b", sync_q));
    sync_rst_n = 1'b1;
    sync_previous = SYNC_RESET;
    for (int n = 0; n < 200; n++) begin
      sync_d = 4'($urandom());
      @(negedge clk);
      if (sync_q !== sync_previous)
        fail($sformatf("synchronizer gives %b, expected %b", sync_q, sync_previous));
      sync_previous = sync_d;
    end
  endtask

  initial begin
    @(negedge clk);
    fork
      test_single_port(STAGING);
      test_single_port(DESCRIPTOR);
      test_register_file();
      test_clock_gate();
      test_synchronizer();
    join
    $display("reads checked: staging %0d, descriptor %0d, error log %0d", reads_checked[STAGING],
             reads_checked[DESCRIPTOR], log_reads_checked);
    if (reads_checked[STAGING] < 1000 || reads_checked[DESCRIPTOR] < 1000 || log_reads_checked < 1000)
      fail("too few reads checked");
    if (failures != 0)
      $fatal(1, "ram_models_tb failed with %0d failures", failures);
    $display("UNIT PASS");
    $finish;
  end

endmodule

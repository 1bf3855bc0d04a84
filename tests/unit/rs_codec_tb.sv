// Unit testbench of rs_encoder and rs_decoder
module rs_codec_tb;

  localparam int MAX_RECORDS = 4096;
  localparam int TAG_WIDTH = 32;
  localparam int LATENCY = 3;

  // Minimum record counts of a complete vector file
  localparam int MIN_CODEWORDS = 256;
  localparam int MIN_SINGLES = 36;
  localparam int MIN_DOUBLES = 630;

  typedef struct packed {
    logic [7:0]   kind;
    logic [287:0] word;
    logic [255:0] data;
    logic         corrected;
    logic         uncorrectable;
    logic [5:0]   symbol;
  } record_t;

  typedef struct {
    logic [255:0]         data;
    logic                 corrected;
    logic                 uncorrectable;
    logic [5:0]           symbol;
    logic [TAG_WIDTH-1:0] tag;
    int                   cycle;
  } expected_t;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 test_mode = 1'b0;
  logic                 in_valid = 1'b0;
  logic [287:0]         in_word = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic [255:0]         out_data;
  logic                 out_corrected;
  logic                 out_uncorrectable;
  logic [5:0]           out_symbol;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [255:0]         encoder_data = '0;
  logic [287:0]         encoder_word;

  rs_encoder u_encoder (
    .data    (encoder_data),
    .codeword(encoder_word)
  );

  rs_decoder #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_decoder (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .in_valid         (in_valid),
    .in_word          (in_word),
    .in_tag           (in_tag),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_corrected    (out_corrected),
    .out_uncorrectable(out_uncorrectable),
    .out_symbol       (out_symbol),
    .out_tag          (out_tag)
  );

  always #0.625 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Scoreboard

  expected_t expected[$];
  bit        monitor_on = 1'b0;
  int        sent = 0;
  int        checked = 0;
  int        failures = 0;
  int        bubble_percent = 0;

  task automatic fail(input string message);
    failures++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // The gated output registers hold while out_valid is low, except in shift mode
  logic [255:0]         last_data;
  logic [5:0]           last_symbol;
  logic [TAG_WIDTH-1:0] last_tag;

  always @(negedge clk) begin
    if (monitor_on) begin
      if ($isunknown({out_valid, out_corrected, out_uncorrectable}))
        fail("unknown valid or flag");
      else if (!out_valid) begin
        if (out_corrected || out_uncorrectable)
          fail("flag without out_valid");
        if (!test_mode && {out_data, out_symbol, out_tag} !== {last_data, last_symbol, last_tag})
          fail("output registers changed without out_valid");
      end else if (expected.size() == 0) begin
        fail("out_valid with no beat in flight");
      end else begin
        expected_t beat;
        beat = expected.pop_front();
        checked++;
        if (cycle != beat.cycle + LATENCY)
          fail($sformatf("beat %0d out after %0d cycles", beat.tag, cycle - beat.cycle));
        if (out_tag !== beat.tag)
          fail($sformatf("tag %0h, expected %0h", out_tag, beat.tag));
        if (out_data !== beat.data)
          fail($sformatf("beat %0d data %h, expected %h", beat.tag, out_data, beat.data));
        if (out_corrected !== beat.corrected || out_uncorrectable !== beat.uncorrectable)
          fail($sformatf("beat %0d flags corrected %b uncorrectable %b, expected %b %b", beat.tag,
                         out_corrected, out_uncorrectable, beat.corrected, beat.uncorrectable));
        if (out_symbol !== beat.symbol)
          fail($sformatf("beat %0d symbol %0d, expected %0d", beat.tag, out_symbol, beat.symbol));
      end
    end
    last_data = out_data;
    last_symbol = out_symbol;
    last_tag = out_tag;
  end

  // Clock gates pulse exactly in the cycles whose enable or test_mode is high
  int gate_edges[3];
  int gate_expected[3];

  always @(posedge clk) begin
    gate_expected[0] += (in_valid | test_mode) ? 1 : 0;
    gate_expected[1] += (u_decoder.stage1_valid | test_mode) ? 1 : 0;
    gate_expected[2] += (u_decoder.stage2_valid | test_mode) ? 1 : 0;
  end

  always @(posedge u_decoder.stage1_clk)
    gate_edges[0]++;

  always @(posedge u_decoder.stage2_clk)
    gate_edges[1]++;

  always @(posedge u_decoder.stage3_clk)
    gate_edges[2]++;

  always @(negedge clk) begin
    if (monitor_on && gate_edges != gate_expected)
      fail($sformatf("gated clock edges %p, expected %p", gate_edges, gate_expected));
  end

  // Stimulus helpers, called just after a falling edge

  task automatic send(input logic [287:0] word, input logic [255:0] data, input logic corrected,
                      input logic uncorrectable, input logic [5:0] symbol);
    expected_t beat;
    while ($urandom_range(99) < bubble_percent) begin
      in_valid = 1'b0;
      in_word = {9{$urandom()}};
      @(negedge clk);
    end
    beat.data = data;
    beat.corrected = corrected;
    beat.uncorrectable = uncorrectable;
    beat.symbol = symbol;
    beat.tag = TAG_WIDTH'(sent);
    beat.cycle = cycle;
    expected.push_back(beat);
    in_valid = 1'b1;
    in_word = word;
    in_tag = TAG_WIDTH'(sent);
    sent++;
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d beats never came out", expected.size()));
  endtask

  function automatic logic [255:0] random_data();
    return {8{$urandom()}};
  endfunction

  function automatic logic [287:0] symbol_error(input int symbol, input logic [7:0] value);
    return 288'(value) << (8 * symbol);
  endfunction

  // Vector file

  record_t records[MAX_RECORDS];
  int      record_count;
  int      kind_count[4];

  task automatic load_vectors();
    string path;
    int    file;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/rs_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "%s: missing or cannot be opened", path);
    $fclose(file);
    $readmemh(path, records);
    record_count = -1;
    for (int n = 0; n < MAX_RECORDS; n++) begin
      if (records[n] === '1) begin
        record_count = n;
        break;
      end
      if ($isunknown(records[n]) || records[n].kind > 3) begin
        fail($sformatf("record %0d of %s is not a vector", n, path));
        break;
      end
      kind_count[records[n].kind[1:0]]++;
    end
    if (record_count < 0)
      $fatal(1, "no end record in %s", path);
    if (kind_count[0] < MIN_CODEWORDS || kind_count[1] < MIN_SINGLES || kind_count[2] < MIN_DOUBLES)
      $fatal(1, "%s holds %0d codewords, %0d single and %0d double errors, too few", path,
             kind_count[0], kind_count[1], kind_count[2]);
    $display("%s: %0d records (%0d codewords, %0d single, %0d double, %0d multiple)", path,
             record_count, kind_count[0], kind_count[1], kind_count[2], kind_count[3]);
  endtask

  task automatic send_record(input int n);
    send(records[n].word, records[n].data, records[n].corrected, records[n].uncorrectable,
         records[n].symbol);
  endtask

  // Test sequence

  logic [255:0] base_data;
  logic [287:0] base_word;
  logic [7:0]   first_value;
  logic [7:0]   second_value;
  int           sent_before;

  initial begin
    load_vectors();

    // Encoder against the model
    for (int n = 0; n < record_count; n++) begin
      if (records[n].kind == 0) begin
        encoder_data = records[n].data;
        #0.1;
        if (encoder_word !== records[n].word)
          fail($sformatf("record %0d encodes to %h, expected %h", n, encoder_word, records[n].word));
      end
    end

    // Reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    gate_edges = '{default: 0};
    gate_expected = '{default: 0};
    monitor_on = 1'b1;
    repeat (4) @(negedge clk);

    // Decoder against the model, back to back and then with bubbles
    for (int n = 0; n < record_count; n++)
      send_record(n);
    bubble_percent = 20;
    for (int n = 0; n < record_count; n++)
      send_record(n);
    drain();

    // Encoder into decoder
    bubble_percent = 10;
    for (int n = 0; n < 500; n++) begin
      encoder_data = random_data();
      #0.1;
      send(encoder_word, encoder_data, 1'b0, 1'b0, 6'd0);
    end
    drain();

    // Every single-symbol error on two codewords
    bubble_percent = 0;
    for (int base = 0; base < 2; base++) begin
      encoder_data = (base == 0) ? '0 : random_data();
      #0.1;
      base_data = encoder_data;
      base_word = encoder_word;
      for (int s = 0; s < 36; s++)
        for (int value = 1; value < 256; value++)
          send(base_word ^ symbol_error(s, 8'(value)), base_data, 1'b1, 1'b0, 6'(s));
    end
    drain();

    // Every pair of symbols, random values
    for (int round = 0; round < 4; round++) begin
      encoder_data = random_data();
      #0.1;
      for (int first = 0; first < 36; first++) begin
        for (int second = first + 1; second < 36; second++) begin
          first_value = 8'($urandom_range(1, 255));
          second_value = 8'($urandom_range(1, 255));
          base_word = encoder_word ^ symbol_error(first, first_value) ^
                      symbol_error(second, second_value);
          send(base_word, base_word[255:0], 1'b0, 1'b1, 6'd0);
        end
      end
    end
    drain();

    // Shift mode holds every clock gate open
    test_mode = 1'b1;
    bubble_percent = 30;
    for (int n = 0; n < record_count; n += 7)
      send_record(n);
    drain();
    test_mode = 1'b0;

    // Reset drops the beats in flight
    bubble_percent = 0;
    in_valid = 1'b1;
    in_word = records[0].word;
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    monitor_on = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0 || out_corrected !== 1'b0 || out_uncorrectable !== 1'b0)
      fail("outputs not cleared by reset");
    @(negedge clk);
    in_valid = 1'b0;
    rst_n = 1'b1;
    expected.delete();
    monitor_on = 1'b1;
    sent_before = checked;
    repeat (LATENCY + 3) @(negedge clk);
    if (checked != sent_before)
      fail("a beat survived reset");
    send_record(1);
    drain();

    if (checked != sent)
      fail($sformatf("%0d beats sent, %0d checked", sent, checked));
    $display("%0d beats checked, %0d failures", checked, failures);
    if (failures != 0)
      $fatal(1, "rs_codec_tb failed");
    $display("UNIT PASS");
    $finish;
  end

endmodule

// RS(36,32) decoder that corrects one symbol and flags the rest
//
// Stage 1 computes the syndromes S_i = c(alpha^i), i = 0..3, of the incoming beat. Stage 2 checks
// for every symbol exponent p at once whether S_(i+1) = S_i * alpha^p holds for i = 0..2, which is
// the signature of a single error of value S_0, and sets the flags. Stage 3 adds S_0 into the located
// data symbol. A beat with any other nonzero syndrome passes unchanged and is flagged uncorrectable.
module rs_decoder #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [287:0]         in_word,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [255:0]         out_data,
  output logic                 out_corrected,
  output logic                 out_uncorrectable,
  output logic [5:0]           out_symbol,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Field arithmetic

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = left;
    for (int t = 0; t < 8; t++) begin
      if (right[t])
        product ^= term;
      term = times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < exponent % 255; n++)
      value = times_alpha(value);
    return value;
  endfunction

  // Data symbol j sits at x^(j+4), check symbol k at x^k
  function automatic int symbol_exponent(input int symbol);
    return (symbol < 32) ? symbol + 4 : symbol - 32;
  endfunction

  // Input bits of bit b of (value * factor)
  function automatic logic [7:0] product_mask(input logic [7:0] factor, input logic [2:0] b);
    logic [7:0] mask;
    logic [7:0] product;
    for (int t = 0; t < 8; t++) begin
      product = gf_multiply(8'(1 << t), factor);
      mask[t] = product[b];
    end
    return mask;
  endfunction

  // Word bits of bit b of S_i
  function automatic logic [287:0] syndrome_mask(input int i, input logic [2:0] b);
    logic [287:0] mask;
    logic [7:0] symbol_mask;
    for (int s = 0; s < 36; s++) begin
      symbol_mask = product_mask(alpha_power(i * symbol_exponent(s)), b);
      mask[8*s +: 8] = symbol_mask;
    end
    return mask;
  endfunction

  // Stage 1: syndromes

  logic [3:0][7:0] syndrome;
  logic            stage1_valid;
  logic            stage1_clk;
  logic [3:0][7:0] stage1_syndrome;
  logic [255:0]    stage1_data;
  logic [TAG_WIDTH-1:0] stage1_tag;

  for (genvar i = 0; i < 4; i++) begin : g_syndrome
    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [287:0] MASK = syndrome_mask(i, 3'(b));
      assign syndrome[i][b] = ^(in_word & MASK);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(test_mode),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_syndrome <= syndrome;
    stage1_data <= in_word[255:0];
    stage1_tag <= in_tag;
  end

  // Stage 2: error location and flags

  logic [35:0][2:0][7:0] mismatch;
  logic [35:0] location;
  logic        syndrome_nonzero;
  logic        single_error;
  logic        stage2_valid;
  logic        stage2_corrected;
  logic        stage2_uncorrectable;
  logic        stage2_clk;
  logic [35:0] stage2_location;
  logic [7:0]  stage2_error;
  logic [255:0] stage2_data;
  logic [TAG_WIDTH-1:0] stage2_tag;

  for (genvar s = 0; s < 36; s++) begin : g_location
    for (genvar i = 0; i < 3; i++) begin : g_ratio
      for (genvar b = 0; b < 8; b++) begin : g_bit
        localparam logic [7:0] MASK = product_mask(alpha_power(symbol_exponent(s)), 3'(b));
        assign mismatch[s][i][b] = stage1_syndrome[i+1][b] ^ (^(stage1_syndrome[i] & MASK));
      end
    end
    assign location[s] = (|stage1_syndrome[0]) & ~(|mismatch[s]);
  end

  assign syndrome_nonzero = |stage1_syndrome;
  assign single_error = |location;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_corrected <= 1'b0;
      stage2_uncorrectable <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_corrected <= stage1_valid & single_error;
      stage2_uncorrectable <= stage1_valid & syndrome_nonzero & ~single_error;
    end
  end

  clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(test_mode),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_location <= location;
    stage2_error <= stage1_syndrome[0];
    stage2_data <= stage1_data;
    stage2_tag <= stage1_tag;
  end

  // Stage 3: correction

  logic [255:0] corrected_data;
  logic [5:0]   located_symbol;
  logic         stage3_clk;

  for (genvar j = 0; j < 32; j++) begin : g_correct
    assign corrected_data[8*j +: 8] = stage2_data[8*j +: 8] ^ ({8{stage2_location[j]}} & stage2_error);
  end

  always_comb begin
    located_symbol = '0;
    for (int s = 0; s < 36; s++)
      located_symbol |= {6{stage2_location[s]}} & 6'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_corrected <= 1'b0;
      out_uncorrectable <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      out_corrected <= stage2_corrected;
      out_uncorrectable <= stage2_uncorrectable;
    end
  end

  clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (stage2_valid),
    .test_enable(test_mode),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    out_data <= corrected_data;
    out_symbol <= located_symbol;
    out_tag <= stage2_tag;
  end

endmodule

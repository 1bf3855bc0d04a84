// RS(36,32) encoder, GF(2^8) with x^8+x^4+x^3+x^2+1, check symbols in bits [287:256]
module rs_encoder (
  input  logic [255:0] data,
  output logic [287:0] codeword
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

  // g(x) = (x+1)(x+alpha)(x+alpha^2)(x+alpha^3), low four coefficients
  function automatic logic [3:0][7:0] generator_low();
    logic [4:0][7:0] polynomial;
    logic [7:0] root;
    polynomial = '0;
    polynomial[0] = 8'h01;
    root = 8'h01;
    for (int r = 0; r < 4; r++) begin
      for (int k = 4; k > 0; k--)
        polynomial[k] = polynomial[k-1] ^ gf_multiply(polynomial[k], root);
      polynomial[0] = gf_multiply(polynomial[0], root);
      root = times_alpha(root);
    end
    return polynomial[3:0];
  endfunction

  // Coefficient k of x^(j+4) mod g(x)
  function automatic logic [7:0] check_coefficient(input int j, input int k);
    logic [3:0][7:0] generator;
    logic [3:0][7:0] remainder;
    logic [7:0] top;
    generator = generator_low();
    remainder = generator;
    for (int step = 0; step < j; step++) begin
      top = remainder[3];
      for (int n = 3; n > 0; n--)
        remainder[n] = remainder[n-1] ^ gf_multiply(top, generator[n]);
      remainder[0] = gf_multiply(top, generator[0]);
    end
    return remainder[k];
  endfunction

  // Data bits that feed check bit b of symbol k
  function automatic logic [255:0] check_mask(input int k, input logic [2:0] b);
    logic [255:0] mask;
    logic [7:0] coefficient;
    logic [7:0] product;
    mask = '0;
    for (int j = 0; j < 32; j++) begin
      coefficient = check_coefficient(j, k);
      for (int t = 0; t < 8; t++) begin
        product = gf_multiply(8'(1 << t), coefficient);
        mask[8*j+t] = product[b];
      end
    end
    return mask;
  endfunction

  assign codeword[255:0] = data;

  for (genvar k = 0; k < 4; k++) begin : g_check
    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [255:0] MASK = check_mask(k, 3'(b));
      assign codeword[256+8*k+b] = ^(data & MASK);
    end
  end

endmodule

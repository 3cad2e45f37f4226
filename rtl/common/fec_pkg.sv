package fec_pkg;

  // root-search positions per cycle, the tile's sizing parameter (32, 64 or 128)
  localparam int CHIEN_P = 64;

  localparam int GF_M = 10;
  localparam logic [10:0] GF_POLY = 11'h409;

  function automatic logic [9:0] gf_mul(logic [9:0] a, logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[9] ? ({shifted[8:0], 1'b0} ^ GF_POLY[9:0]) : {shifted[8:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [9:0] gf_alpha_pow(int e);
    int exponent;
    logic [9:0] result;
    logic [9:0] power;
    exponent = e % 1023;
    if (exponent < 0) begin
      exponent = exponent + 1023;
    end
    result = 10'd1;
    power = 10'd2;
    for (int i = 0; i < GF_M; i++) begin
      if (exponent[i]) begin
        result = gf_mul(result, power);
      end
      power = gf_mul(power, power);
    end
    return result;
  endfunction

  function automatic logic [29:0] syn_contrib(int pos);
    int e;
    e = 511 - pos;
    return {gf_alpha_pow(5 * e), gf_alpha_pow(3 * e), gf_alpha_pow(e)};
  endfunction

endpackage

package fec_tb_pkg;

  logic [9:0] gf_exp [0:1022];
  int gf_log [0:1023];
  logic [30:0] generator;
  logic [29:0] contrib [0:511];
  logic [29:0] parity_of [0:481];

  function automatic logic [9:0] gf_mul(logic [9:0] a, logic [9:0] b);
    if (a == 0 || b == 0) begin
      return 10'd0;
    end
    return gf_exp[(gf_log[a] + gf_log[b]) % 1023];
  endfunction

  function automatic logic [9:0] gf_inv(logic [9:0] a);
    return gf_exp[(1023 - gf_log[a]) % 1023];
  endfunction

  function automatic logic [9:0] gf_pow(int e);
    int m;
    m = e % 1023;
    if (m < 0) begin
      m = m + 1023;
    end
    return gf_exp[m];
  endfunction

  // returns 1 when every coefficient of g(x) came out binary
  function automatic bit code_init();
    logic [9:0] element;
    logic [9:0] coefficient [0:30];
    logic [9:0] root;
    bit seen [0:1022];
    int degree;
    logic [30:0] remainder;
    logic [29:0] power_mod [0:511];
    bit ok;

    element = 10'd1;
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = element;
      gf_log[element] = i;
      element = element[9] ? ({element[8:0], 1'b0} ^ 10'h009) : {element[8:0], 1'b0};
    end
    gf_log[0] = -1;

    // g(x) from the conjugates of alpha, alpha^3 and alpha^5
    for (int i = 0; i <= 30; i++) begin
      coefficient[i] = 10'd0;
    end
    coefficient[0] = 10'd1;
    degree = 0;
    for (int i = 0; i < 1023; i++) begin
      seen[i] = 0;
    end
    for (int k = 1; k <= 5; k += 2) begin
      int e;
      e = k;
      for (int n = 0; n < 10; n++) begin
        if (!seen[e]) begin
          seen[e] = 1;
          root = gf_exp[e];
          for (int i = degree + 1; i >= 1; i--) begin
            coefficient[i] = coefficient[i - 1] ^ gf_mul(root, coefficient[i]);
          end
          coefficient[0] = gf_mul(root, coefficient[0]);
          degree++;
        end
        e = (2 * e) % 1023;
      end
    end
    ok = (degree == 30);
    for (int i = 0; i <= 30; i++) begin
      ok = ok && (coefficient[i] <= 10'd1);
      generator[i] = coefficient[i][0];
    end

    // x^n mod g(x) for n up to 511
    remainder = 31'd1;
    for (int n = 0; n <= 511; n++) begin
      power_mod[n] = remainder[29:0];
      remainder = {remainder[29:0], 1'b0};
      if (remainder[30]) begin
        remainder = remainder ^ generator;
      end
    end
    for (int j = 0; j < 482; j++) begin
      parity_of[j] = power_mod[511 - j];
    end

    for (int j = 0; j < 512; j++) begin
      contrib[j] = {gf_pow(5 * (511 - j)), gf_pow(3 * (511 - j)), gf_pow(511 - j)};
    end
    return ok;
  endfunction

  // Peterson for t = 3 and a search over positions 0..511; returns the root
  // count when the decode is accepted, 0 for a zero syndrome, -1 on failure
  function automatic int bch_decode(logic [29:0] syndrome, output int roots [3]);
    logic [9:0] s1;
    logic [9:0] s3;
    logic [9:0] s5;
    logic [9:0] d;
    logic [9:0] sigma1;
    logic [9:0] sigma2;
    logic [9:0] sigma3;
    int degree;
    int found;

    s1 = syndrome[9:0];
    s3 = syndrome[19:10];
    s5 = syndrome[29:20];
    roots[0] = -1;
    roots[1] = -1;
    roots[2] = -1;
    if (syndrome == 0) begin
      return 0;
    end

    d = gf_mul(gf_mul(s1, s1), s1) ^ s3;
    if (d != 0) begin
      sigma1 = s1;
      sigma2 = gf_mul(gf_mul(gf_mul(s1, s1), s3) ^ s5, gf_inv(d));
      sigma3 = d ^ gf_mul(s1, sigma2);
      degree = (sigma3 != 0) ? 3 : 2;
    end else if (s1 != 0) begin
      if (s5 != gf_pow(5 * gf_log[s1])) begin
        return -1;
      end
      sigma1 = s1;
      sigma2 = 10'd0;
      sigma3 = 10'd0;
      degree = 1;
    end else begin
      return -1;
    end

    found = 0;
    for (int j = 0; j < 512; j++) begin
      logic [9:0] x;
      logic [9:0] x2;
      x = gf_pow(-(511 - j));
      x2 = gf_mul(x, x);
      if ((10'd1 ^ gf_mul(sigma1, x) ^ gf_mul(sigma2, x2) ^ gf_mul(sigma3, gf_mul(x2, x))) == 0) begin
        if (found < 3) begin
          roots[found] = j;
        end
        found++;
      end
    end
    return (found == degree) ? found : -1;
  endfunction

endpackage

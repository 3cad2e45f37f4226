module fec_keyeq #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [29:0]      in_syn,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [9:0]       out_sigma1,
  output logic [9:0]       out_sigma2,
  output logic [9:0]       out_sigma3,
  output logic [1:0]       out_degree,
  output logic             out_fail,
  output logic [29:0]      out_syn,
  output logic [TAG_W-1:0] out_tag
);

  import fec_pkg::*;

  localparam int LATENCY = 8;

  // x^(2^k) is linear over GF(2), so each power of two is a constant matrix
  function automatic logic [99:0] frobenius_basis(int k);
    logic [99:0] basis;
    for (int i = 0; i < GF_M; i++) begin
      basis[10*i +: 10] = gf_alpha_pow(i * (1 << k));
    end
    return basis;
  endfunction

  function automatic logic [9:0] linear_map(logic [9:0] x, logic [99:0] basis);
    logic [9:0] result;
    result = '0;
    for (int i = 0; i < GF_M; i++) begin
      if (x[i]) begin
        result = result ^ basis[10*i +: 10];
      end
    end
    return result;
  endfunction

  localparam logic [99:0] SQUARE = frobenius_basis(1);
  localparam logic [99:0] FOURTH = frobenius_basis(2);
  localparam logic [99:0] SIXTEENTH = frobenius_basis(4);

  // pass-through pipeline
  logic             valid_q [LATENCY];
  logic [29:0]      syn_q [LATENCY];
  logic [TAG_W-1:0] tag_q [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        valid_q[i] <= 1'b0;
      end
    end else begin
      valid_q[0] <= in_valid;
      for (int i = 1; i < LATENCY; i++) begin
        valid_q[i] <= valid_q[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    syn_q[0] <= in_syn;
    tag_q[0] <= in_tag;
    for (int i = 1; i < LATENCY; i++) begin
      syn_q[i] <= syn_q[i-1];
      tag_q[i] <= tag_q[i-1];
    end
  end

  // stage 1: d = s1^3 + s3, n = s1^2 s3 + s5, s1^5
  logic [9:0] s1;
  logic [9:0] s3;
  logic [9:0] s5;
  logic [9:0] s1_squared;
  logic [9:0] s1_fourth;
  logic [9:0] d_next;
  logic [9:0] n_next;
  logic [9:0] s1_fifth_next;

  assign s1 = syn_q[0][9:0];
  assign s3 = syn_q[0][19:10];
  assign s5 = syn_q[0][29:20];
  assign s1_squared = linear_map(s1, SQUARE);
  assign s1_fourth = linear_map(s1, FOURTH);
  assign d_next = gf_mul(s1_squared, s1) ^ s3;
  assign n_next = gf_mul(s1_squared, s3) ^ s5;
  assign s1_fifth_next = gf_mul(s1_fourth, s1);

  logic [9:0] d_q [1:6];
  logic [9:0] n_q [1:5];
  logic [9:0] s1_fifth_q;

  always_ff @(posedge clk) begin
    d_q[1] <= d_next;
    n_q[1] <= n_next;
    s1_fifth_q <= s1_fifth_next;
    for (int i = 2; i <= 6; i++) begin
      d_q[i] <= d_q[i-1];
    end
    for (int i = 2; i <= 5; i++) begin
      n_q[i] <= n_q[i-1];
    end
  end

  // the inverse is d^1022 = (d^511)^2, built through d^3, d^15 and d^255 with one
  // multiplier per stage. this keeps each stage near 10 gate levels, where a
  // 1024-entry log table alone would need about as many.

  // stage 2: d^3 and the degree tests
  // sigma3 = (d^2 + s1 n) / d, so its zero test needs no inverse.
  logic [9:0] d_squared;
  logic [9:0] cube_next;
  logic [9:0] cubic_numerator;
  logic [9:0] cube_q;
  logic       d_zero_q;
  logic       s1_zero_q;
  logic       s5_zero_q;
  logic       cubic_q;
  logic       mismatch_q;

  assign d_squared = linear_map(d_q[1], SQUARE);
  assign cube_next = gf_mul(d_squared, d_q[1]);
  assign cubic_numerator = d_squared ^ gf_mul(syn_q[1][9:0], n_q[1]);

  always_ff @(posedge clk) begin
    cube_q <= cube_next;
    d_zero_q <= d_q[1] == '0;
    s1_zero_q <= syn_q[1][9:0] == '0;
    s5_zero_q <= syn_q[1][29:20] == '0;
    cubic_q <= cubic_numerator != '0;
    mismatch_q <= syn_q[1][29:20] != s1_fifth_q;
  end

  // stage 3: d^15, degree and failure
  logic [9:0] pow15_q;
  logic [1:0] degree_q [3:7];
  logic       fail_q [3:7];

  always_ff @(posedge clk) begin
    pow15_q <= gf_mul(linear_map(cube_q, FOURTH), cube_q);
    if (!d_zero_q) begin
      degree_q[3] <= cubic_q ? 2'd3 : 2'd2;
      fail_q[3] <= 1'b0;
    end else if (!s1_zero_q) begin
      degree_q[3] <= 2'd1;
      fail_q[3] <= mismatch_q;
    end else begin
      degree_q[3] <= 2'd0;
      fail_q[3] <= !s5_zero_q;
    end
    for (int i = 4; i <= 7; i++) begin
      degree_q[i] <= degree_q[i-1];
      fail_q[i] <= fail_q[i-1];
    end
  end

  // stages 4 to 6: d^255, d^511, then sigma2 = n d^1022 = n / d
  logic [9:0] pow255_q;
  logic [9:0] pow511_q;
  logic [9:0] sigma2_q [6:7];

  always_ff @(posedge clk) begin
    pow255_q <= gf_mul(linear_map(pow15_q, SIXTEENTH), pow15_q);
    pow511_q <= gf_mul(linear_map(pow255_q, SQUARE), d_q[4]);
    sigma2_q[6] <= gf_mul(linear_map(pow511_q, SQUARE), n_q[5]);
    sigma2_q[7] <= sigma2_q[6];
  end

  // stage 7: sigma3 = d + s1 sigma2
  logic [9:0] sigma3_q;

  always_ff @(posedge clk) begin
    sigma3_q <= d_q[6] ^ gf_mul(syn_q[6][9:0], sigma2_q[6]);
  end

  assign out_valid = valid_q[LATENCY-1];
  assign out_sigma1 = syn_q[LATENCY-1][9:0];
  assign out_sigma2 = sigma2_q[7];
  assign out_sigma3 = sigma3_q;
  assign out_degree = degree_q[7];
  assign out_fail = fail_q[7];
  assign out_syn = syn_q[LATENCY-1];
  assign out_tag = tag_q[LATENCY-1];

endmodule

module fec_row_syn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         row_own,
  input  logic [2:0]   row_slot,
  input  logic [4:0]   row_local,
  input  logic [255:0] row_data,
  output logic         part_valid,
  output logic [2:0]   part_slot,
  output logic [4:0]   part_local,
  output logic [29:0]  part_value,
  output logic         busy
);

  import fec_pkg::*;

  function automatic logic [9:0] times_alpha(logic [9:0] x);
    return x[9] ? {x[8:0], 1'b0} ^ GF_POLY[9:0] : {x[8:0], 1'b0};
  endfunction

  // contrib(256 + c), stepped down from contrib(511) = {1, 1, 1}
  function automatic logic [255:0][29:0] row_weights();
    logic [255:0][29:0] weight;
    logic [9:0]         s1;
    logic [9:0]         s3;
    logic [9:0]         s5;
    s1 = 10'd1;
    s3 = 10'd1;
    s5 = 10'd1;
    for (int c = 255; c >= 0; c--) begin
      weight[c] = {s5, s3, s1};
      s1 = times_alpha(s1);
      for (int k = 0; k < 3; k++) begin
        s3 = times_alpha(s3);
      end
      for (int k = 0; k < 5; k++) begin
        s5 = times_alpha(s5);
      end
    end
    return weight;
  endfunction

  localparam logic [255:0][29:0] WEIGHT = row_weights();

  // stage 1: one partial sum per 32 columns
  logic [7:0][29:0] partial_next;
  logic [7:0][29:0] partial;
  logic             partial_valid;
  logic [2:0]       partial_slot;
  logic [4:0]       partial_local;
  logic             partial_clk;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      partial_next[g] = '0;
      for (int i = 0; i < 32; i++) begin
        partial_next[g] = partial_next[g] ^ ({30{row_data[32*g + i]}} & WEIGHT[32*g + i]);
      end
    end
  end

  fec_clkgate u_partial_gate (
    .clk        (clk),
    .enable     (row_own),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
    partial_slot <= row_slot;
    partial_local <= row_local;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      partial_valid <= row_own;
      part_valid <= partial_valid;
    end
  end

  // stage 2: sum of the partials
  logic [29:0] sum;

  always_comb begin
    sum = '0;
    for (int g = 0; g < 8; g++) begin
      sum = sum ^ partial[g];
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      part_value <= sum;
      part_slot <= partial_slot;
      part_local <= partial_local;
    end
  end

  assign busy = partial_valid || part_valid;

endmodule

module fec_col_syn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        row_valid,
  input  logic        row_first,
  input  logic        row_last,
  input  logic [2:0]  row_slot,
  input  logic [31:0] row_columns,
  output logic        word_valid,
  output logic [2:0]  word_slot,
  output logic [3:0]  word_index,
  output logic [59:0] word_data,
  input  logic        word_take
);

  import fec_pkg::*;

  localparam logic [29:0] FIRST_WEIGHT = syn_contrib(0);
  localparam logic [9:0] STEP1 = gf_alpha_pow(-1);
  localparam logic [9:0] STEP3 = gf_alpha_pow(-3);
  localparam logic [9:0] STEP5 = gf_alpha_pow(-5);

  // generators, weight_next holds contrib(r + 1) after row r
  logic [29:0] weight_next;
  logic [29:0] weight;

  assign weight = row_first ? FIRST_WEIGHT : weight_next;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      weight_next[9:0] <= gf_mul(weight[9:0], STEP1);
      weight_next[19:10] <= gf_mul(weight[19:10], STEP3);
      weight_next[29:20] <= gf_mul(weight[29:20], STEP5);
    end
  end

  // row stage
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [2:0]  stage_slot;
  logic [31:0] stage_bits;
  logic [29:0] stage_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      stage_first <= row_first;
      stage_last <= row_last;
      stage_slot <= row_slot;
      stage_bits <= row_columns;
      stage_weight <= weight;
    end
  end

  // accumulators, restarted by row 0
  logic [31:0][29:0] sum;
  logic [31:0][29:0] sum_next;
  logic              sum_clk;

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      sum_next[m] = (stage_first ? '0 : sum[m]) ^ ({30{stage_bits[m]}} & stage_weight);
    end
  end

  fec_clkgate u_sum_gate (
    .clk        (clk),
    .enable     (stage_valid),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // holding bank, shifted out two columns per word
  logic              bank_load;
  logic              bank_shift;
  logic              bank_loaded;
  logic [31:0][29:0] bank;
  logic              bank_clk;

  assign bank_load = stage_valid && stage_last;
  assign bank_shift = word_valid && word_take;

  fec_clkgate u_bank_gate (
    .clk        (clk),
    .enable     (bank_load || bank_shift),
    .test_enable(test_enable),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (bank_load) begin
      bank <= sum_next;
    end else begin
      for (int m = 0; m < 30; m++) begin
        bank[m] <= bank[m+2];
      end
    end
  end

  // the bank reads as zero until the first block has passed, so the first index gets zero column parts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_loaded <= 1'b0;
    end else if (bank_load) begin
      bank_loaded <= 1'b1;
    end
  end

  // column word writer, started by row 0 of the next block
  logic writer_start;

  assign writer_start = stage_valid && stage_first;
  assign word_data = bank_loaded ? {bank[1], bank[0]} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else if (writer_start) begin
      word_valid <= 1'b1;
      word_index <= '0;
    end else if (bank_shift) begin
      word_valid <= word_index != 4'd15;
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (writer_start) begin
      word_slot <= stage_slot;
    end
  end

  // holding bank reuse
  // Checks start at the first reset. Gate-level runs start from random
  // states, in which the reset synchronizers may read as released.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(bank_load && word_valid))
        else $error("fec_col_syn: holding bank reloaded before its 16 words were written");
      assert (!(writer_start && word_valid))
        else $error("fec_col_syn: column words of two blocks overlap");
    end
  end

endmodule

module decoder_tb;

  import fec_pkg::*;

  parameter int CHIEN_P = 64;

  localparam int TAG_W = 16;
  localparam int CYCLES = 512 / CHIEN_P;
  localparam int RANDOM_PATTERNS = 4000;
  localparam int MAX_PATTERNS = 8192;
  localparam int TIMEOUT = 200000;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // field tables, built independently of the package's power function
  logic [9:0] antilog [1023];
  int         log_of [1024];

  function automatic logic [9:0] field_pow(int e);
    int reduced;
    reduced = e % 1023;
    if (reduced < 0) begin
      reduced = reduced + 1023;
    end
    return antilog[reduced];
  endfunction

  function automatic logic [9:0] field_inverse(logic [9:0] a);
    if (a == '0) begin
      return '0;
    end
    return antilog[(1023 - log_of[a]) % 1023];
  endfunction

  // error patterns
  int          pattern_total;
  int          pattern_weight [MAX_PATTERNS];
  int          pattern_pos [MAX_PATTERNS][4];
  logic [29:0] pattern_syn [MAX_PATTERNS];
  logic [9:0]  expect_sigma1 [MAX_PATTERNS];
  logic [9:0]  expect_sigma2 [MAX_PATTERNS];
  logic [9:0]  expect_sigma3 [MAX_PATTERNS];
  logic [1:0]  expect_degree [MAX_PATTERNS];
  logic        expect_fail [MAX_PATTERNS];
  logic [31:0] prng_state;

  function automatic logic [31:0] next_random();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic void add_pattern(int weight, int p0, int p1, int p2, int p3);
    pattern_weight[pattern_total] = weight;
    pattern_pos[pattern_total][0] = p0;
    pattern_pos[pattern_total][1] = p1;
    pattern_pos[pattern_total][2] = p2;
    pattern_pos[pattern_total][3] = p3;
    pattern_total = pattern_total + 1;
  endfunction

  function automatic void add_random_pattern();
    int weight;
    int pos [4];
    logic repeated;
    weight = int'(next_random() % 5);
    for (int i = 0; i < weight; i++) begin
      do begin
        pos[i] = int'(next_random() % 512);
        repeated = 1'b0;
        for (int k = 0; k < i; k++) begin
          if (pos[k] == pos[i]) begin
            repeated = 1'b1;
          end
        end
      end while (repeated);
    end
    add_pattern(weight, pos[0], pos[1], pos[2], pos[3]);
  endfunction

  function automatic logic [29:0] syndrome_of(int weight, int pos [4]);
    logic [29:0] result;
    result = '0;
    for (int i = 0; i < weight; i++) begin
      result = result ^ syn_contrib(pos[i]);
    end
    return result;
  endfunction

  // reference locator: the true one for up to three errors, Peterson otherwise
  function automatic void compute_expected(int index);
    logic [9:0] x [3];
    logic [9:0] s1;
    logic [9:0] s3;
    logic [9:0] s5;
    logic [9:0] d;
    int weight;
    weight = pattern_weight[index];
    if (weight <= 3) begin
      for (int i = 0; i < 3; i++) begin
        x[i] = (i < weight) ? field_pow(511 - pattern_pos[index][i]) : 10'd0;
      end
      expect_sigma1[index] = x[0] ^ x[1] ^ x[2];
      expect_sigma2[index] = gf_mul(x[0], x[1]) ^ gf_mul(x[0], x[2]) ^ gf_mul(x[1], x[2]);
      expect_sigma3[index] = gf_mul(gf_mul(x[0], x[1]), x[2]);
      expect_degree[index] = 2'(weight);
      expect_fail[index] = 1'b0;
    end else begin
      s1 = pattern_syn[index][9:0];
      s3 = pattern_syn[index][19:10];
      s5 = pattern_syn[index][29:20];
      d = gf_mul(gf_mul(s1, s1), s1) ^ s3;
      expect_sigma1[index] = s1;
      if (d != '0) begin
        expect_sigma2[index] = gf_mul(gf_mul(gf_mul(s1, s1), s3) ^ s5, field_inverse(d));
        expect_sigma3[index] = d ^ gf_mul(s1, expect_sigma2[index]);
        expect_degree[index] = (expect_sigma3[index] != '0) ? 2'd3 : 2'd2;
        expect_fail[index] = 1'b0;
      end else begin
        expect_sigma2[index] = '0;
        expect_sigma3[index] = '0;
        expect_degree[index] = (s1 != '0) ? 2'd1 : 2'd0;
        expect_fail[index] = (s1 != '0) ? (s5 != gf_mul(gf_mul(gf_mul(s1, s1), gf_mul(s1, s1)), s1)) : (s5 != '0);
      end
    end
  endfunction

  // errors and reporting
  int error_count;

  function automatic void report_error(string message);
    if (error_count < 20) begin
      $display("ERROR: %s", message);
    end
    error_count = error_count + 1;
  endfunction

  // units under test
  logic             keyeq_in_valid;
  logic [29:0]      keyeq_in_syn;
  logic [TAG_W-1:0] keyeq_in_tag;
  logic             keyeq_out_valid;
  logic [9:0]       keyeq_sigma1;
  logic [9:0]       keyeq_sigma2;
  logic [9:0]       keyeq_sigma3;
  logic [1:0]       keyeq_degree;
  logic             keyeq_fail;
  logic [29:0]      keyeq_out_syn;
  logic [TAG_W-1:0] keyeq_out_tag;

  fec_keyeq #(
    .TAG_W (TAG_W)
  ) keyeq (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (keyeq_in_valid),
    .in_syn     (keyeq_in_syn),
    .in_tag     (keyeq_in_tag),
    .out_valid  (keyeq_out_valid),
    .out_sigma1 (keyeq_sigma1),
    .out_sigma2 (keyeq_sigma2),
    .out_sigma3 (keyeq_sigma3),
    .out_degree (keyeq_degree),
    .out_fail   (keyeq_fail),
    .out_syn    (keyeq_out_syn),
    .out_tag    (keyeq_out_tag)
  );

  logic             chien_start;
  logic [9:0]       chien_sigma1;
  logic [9:0]       chien_sigma2;
  logic [9:0]       chien_sigma3;
  logic [1:0]       chien_degree;
  logic             chien_fail;
  logic [29:0]      chien_syn;
  logic [TAG_W-1:0] chien_tag;
  logic             chien_busy;
  logic             chien_done;
  logic             chien_accepted;
  logic [1:0]       chien_root_count;
  logic [2:0]       chien_root_valid;
  logic [8:0]       chien_root_pos [3];
  logic [29:0]      chien_out_syn;
  logic [TAG_W-1:0] chien_out_tag;

  fec_chien #(
    .CHIEN_P (CHIEN_P),
    .TAG_W   (TAG_W)
  ) chien (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (chien_start),
    .sigma1      (chien_sigma1),
    .sigma2      (chien_sigma2),
    .sigma3      (chien_sigma3),
    .degree      (chien_degree),
    .fail        (chien_fail),
    .syn         (chien_syn),
    .tag         (chien_tag),
    .busy        (chien_busy),
    .done        (chien_done),
    .accepted    (chien_accepted),
    .root_count  (chien_root_count),
    .root_valid  (chien_root_valid),
    .root_pos0   (chien_root_pos[0]),
    .root_pos1   (chien_root_pos[1]),
    .root_pos2   (chien_root_pos[2]),
    .out_syn     (chien_out_syn),
    .out_tag     (chien_out_tag)
  );

  // keyeq results waiting for the root search
  logic [9:0] found_sigma1 [MAX_PATTERNS];
  logic [9:0] found_sigma2 [MAX_PATTERNS];
  logic [9:0] found_sigma3 [MAX_PATTERNS];
  logic [1:0] found_degree [MAX_PATTERNS];
  logic       found_fail [MAX_PATTERNS];
  int         search_queue [$];
  int         start_order [$];

  int cycle_count;
  int feed_index;
  int keyeq_next;
  int keyeq_issue_cycle [MAX_PATTERNS];
  int start_cycle [MAX_PATTERNS];
  int last_start_cycle;
  int done_count;
  int done_latency;
  int back_to_back;
  int accepted_count [5];
  int failed_count [5];
  int miscorrections;

  // keyeq check
  task automatic check_keyeq();
    int index;
    index = int'(keyeq_out_tag);
    if (index != keyeq_next) begin
      report_error($sformatf("keyeq returned pattern %0d, expected %0d", index, keyeq_next));
    end
    if (cycle_count - keyeq_issue_cycle[index] != keyeq.LATENCY) begin
      report_error($sformatf("keyeq latency %0d for pattern %0d", cycle_count - keyeq_issue_cycle[index], index));
    end
    if (keyeq_out_syn != pattern_syn[index]) begin
      report_error($sformatf("keyeq syndrome of pattern %0d changed", index));
    end
    if (keyeq_sigma1 != expect_sigma1[index] || keyeq_sigma2 != expect_sigma2[index] || keyeq_sigma3 != expect_sigma3[index] || keyeq_degree != expect_degree[index] || keyeq_fail != expect_fail[index]) begin
      report_error($sformatf("keyeq pattern %0d (weight %0d): got %h %h %h degree %0d fail %0d, expected %h %h %h degree %0d fail %0d", index, pattern_weight[index], keyeq_sigma1, keyeq_sigma2, keyeq_sigma3, keyeq_degree, keyeq_fail, expect_sigma1[index], expect_sigma2[index], expect_sigma3[index], expect_degree[index], expect_fail[index]));
    end
    found_sigma1[index] = keyeq_sigma1;
    found_sigma2[index] = keyeq_sigma2;
    found_sigma3[index] = keyeq_sigma3;
    found_degree[index] = keyeq_degree;
    found_fail[index] = keyeq_fail;
    search_queue.push_back(index);
    keyeq_next = keyeq_next + 1;
  endtask

  // root search check against a brute-force evaluation of the same locator
  task automatic check_chien();
    int index;
    int weight;
    int expected_count;
    int expected_pos [3];
    int sorted [4];
    int swap;
    logic [9:0] x;
    logic [9:0] value;
    logic expected_accept;
    logic [29:0] residue;

    index = int'(chien_out_tag);
    if (start_order.size() == 0) begin
      report_error("root search result without a start");
      return;
    end
    if (index != start_order[0]) begin
      report_error($sformatf("root search returned pattern %0d, expected %0d", index, start_order[0]));
    end
    void'(start_order.pop_front());
    if (done_count == 0) begin
      done_latency = cycle_count - start_cycle[index];
    end else if (cycle_count - start_cycle[index] != done_latency) begin
      report_error($sformatf("root search latency %0d for pattern %0d", cycle_count - start_cycle[index], index));
    end
    done_count = done_count + 1;
    if (chien_out_syn != pattern_syn[index]) begin
      report_error($sformatf("root search syndrome of pattern %0d changed", index));
    end

    expected_count = 0;
    for (int j = 0; j < 512; j++) begin
      x = field_pow(j - 511);
      value = 10'd1 ^ gf_mul(found_sigma1[index], x) ^ gf_mul(found_sigma2[index], gf_mul(x, x)) ^ gf_mul(found_sigma3[index], gf_mul(gf_mul(x, x), x));
      if (value == '0) begin
        if (expected_count < 3) begin
          expected_pos[expected_count] = j;
        end
        expected_count = expected_count + 1;
      end
    end
    expected_accept = expected_count == int'(found_degree[index]) && !found_fail[index];

    if (int'(chien_root_count) != expected_count || chien_accepted != expected_accept) begin
      report_error($sformatf("pattern %0d: root count %0d accepted %0d, expected %0d and %0d", index, chien_root_count, chien_accepted, expected_count, expected_accept));
    end
    for (int i = 0; i < 3; i++) begin
      if (chien_root_valid[i] != (i < expected_count)) begin
        report_error($sformatf("pattern %0d: root_valid %b", index, chien_root_valid));
      end else if (i < expected_count && int'(chien_root_pos[i]) != expected_pos[i]) begin
        report_error($sformatf("pattern %0d: root %0d at %0d, expected %0d", index, i, chien_root_pos[i], expected_pos[i]));
      end
    end

    weight = pattern_weight[index];
    if (chien_accepted) begin
      accepted_count[weight] = accepted_count[weight] + 1;
    end else begin
      failed_count[weight] = failed_count[weight] + 1;
    end

    if (weight >= 1 && weight <= 3) begin
      for (int i = 0; i < 4; i++) begin
        sorted[i] = pattern_pos[index][i];
      end
      for (int i = 0; i < weight; i++) begin
        for (int k = i + 1; k < weight; k++) begin
          if (sorted[k] < sorted[i]) begin
            swap = sorted[i];
            sorted[i] = sorted[k];
            sorted[k] = swap;
          end
        end
      end
      if (!chien_accepted || int'(chien_root_count) != weight) begin
        report_error($sformatf("pattern %0d of weight %0d not accepted (count %0d)", index, weight, chien_root_count));
      end
      for (int i = 0; i < weight; i++) begin
        if (int'(chien_root_pos[i]) != sorted[i]) begin
          report_error($sformatf("pattern %0d: root %0d at %0d, error at %0d", index, i, chien_root_pos[i], sorted[i]));
        end
      end
    end

    // weight 0 is accepted with degree 0 and no roots, so nothing is changed
    if (weight == 0) begin
      if (found_degree[index] != 2'd0 || found_fail[index] || chien_root_count != 2'd0 || !chien_accepted) begin
        report_error($sformatf("pattern %0d of weight 0: degree %0d fail %0d count %0d accepted %0d", index, found_degree[index], found_fail[index], chien_root_count, chien_accepted));
      end
    end

    if (weight == 4 && chien_accepted) begin
      residue = pattern_syn[index];
      for (int i = 0; i < 3; i++) begin
        if (chien_root_valid[i]) begin
          residue = residue ^ syn_contrib(int'(chien_root_pos[i]));
        end
      end
      if (residue != '0) begin
        report_error($sformatf("pattern %0d of weight 4 accepted with roots that are not a codeword away", index));
      end else begin
        miscorrections = miscorrections + 1;
      end
    end
  endtask

  // patterns: every single error, clustered cases, then random weights 0 to 4
  initial begin
    pattern_total = 0;
    prng_state = 32'h2545f491;
    antilog[0] = 10'd1;
    for (int i = 1; i < 1023; i++) begin
      antilog[i] = antilog[i-1][9] ? ({antilog[i-1][8:0], 1'b0} ^ GF_POLY[9:0]) : {antilog[i-1][8:0], 1'b0};
    end
    log_of[0] = 0;
    for (int i = 0; i < 1023; i++) begin
      log_of[antilog[i]] = i;
    end

    for (int j = 0; j < 512; j++) begin
      add_pattern(1, j, 0, 0, 0);
    end
    for (int c = 0; c < CYCLES; c++) begin
      add_pattern(3, c * CHIEN_P, c * CHIEN_P + CHIEN_P / 2, c * CHIEN_P + CHIEN_P - 1, 0);
      add_pattern(2, c * CHIEN_P + CHIEN_P - 1, c * CHIEN_P + 1, 0, 0);
    end
    add_pattern(0, 0, 0, 0, 0);
    add_pattern(3, 0, 1, 2, 0);
    add_pattern(3, 511, 510, 509, 0);
    add_pattern(3, CHIEN_P - 1, CHIEN_P, CHIEN_P + 1, 0);
    add_pattern(3, 0, 255, 511, 0);
    add_pattern(3, 481, 482, 511, 0);
    add_pattern(2, 0, 511, 0, 0);
    add_pattern(4, 0, 1, 2, 3);
    add_pattern(4, 508, 509, 510, 511);
    for (int i = 0; i < RANDOM_PATTERNS; i++) begin
      add_random_pattern();
    end

    for (int i = 0; i < pattern_total; i++) begin
      pattern_syn[i] = syndrome_of(pattern_weight[i], pattern_pos[i]);
      compute_expected(i);
    end
    $display("decoder_tb: CHIEN_P %0d, %0d patterns", CHIEN_P, pattern_total);
  end

  // drive at the falling edge, after checking the outputs of the last rising edge
  initial begin
    error_count = 0;
    cycle_count = 0;
    feed_index = 0;
    keyeq_next = 0;
    done_count = 0;
    last_start_cycle = -1;
    back_to_back = 0;
    miscorrections = 0;
    for (int i = 0; i < 5; i++) begin
      accepted_count[i] = 0;
      failed_count[i] = 0;
    end
    keyeq_in_valid = 1'b0;
    keyeq_in_syn = '0;
    keyeq_in_tag = '0;
    chien_start = 1'b0;
    chien_sigma1 = '0;
    chien_sigma2 = '0;
    chien_sigma3 = '0;
    chien_degree = '0;
    chien_fail = 1'b0;
    chien_syn = '0;
    chien_tag = '0;
    rst_n = 1'b0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (done_count < pattern_total && cycle_count < TIMEOUT) begin
      @(negedge clk);
      cycle_count = cycle_count + 1;

      if (keyeq_out_valid) begin
        check_keyeq();
      end
      if (chien_done) begin
        check_chien();
      end

      // busy must fall exactly when the last search cycle begins
      if (last_start_cycle >= 0) begin
        if (cycle_count - last_start_cycle < CYCLES && !chien_busy) begin
          report_error($sformatf("busy low %0d cycles after start", cycle_count - last_start_cycle));
        end
        if (cycle_count - last_start_cycle >= CYCLES && chien_busy) begin
          report_error($sformatf("busy high %0d cycles after start", cycle_count - last_start_cycle));
        end
      end

      // keyeq at full rate for the first half, then with random gaps
      if (feed_index < pattern_total && (feed_index < pattern_total / 2 || next_random() % 2 == 0)) begin
        keyeq_in_valid = 1'b1;
        keyeq_in_syn = pattern_syn[feed_index];
        keyeq_in_tag = TAG_W'(feed_index);
        keyeq_issue_cycle[feed_index] = cycle_count;
        feed_index = feed_index + 1;
      end else begin
        keyeq_in_valid = 1'b0;
        keyeq_in_syn = 30'(next_random());
        keyeq_in_tag = '1;
      end

      // root search started whenever it is free, except for a few held cycles
      if (!chien_busy && search_queue.size() > 0 && next_random() % 16 != 0) begin
        int index;
        index = search_queue.pop_front();
        chien_start = 1'b1;
        chien_sigma1 = found_sigma1[index];
        chien_sigma2 = found_sigma2[index];
        chien_sigma3 = found_sigma3[index];
        chien_degree = found_degree[index];
        chien_fail = found_fail[index];
        chien_syn = pattern_syn[index];
        chien_tag = TAG_W'(index);
        start_cycle[index] = cycle_count;
        if (cycle_count - last_start_cycle == CYCLES) begin
          back_to_back = back_to_back + 1;
        end
        last_start_cycle = cycle_count;
        start_order.push_back(index);
      end else begin
        chien_start = 1'b0;
        chien_sigma1 = 10'(next_random());
        chien_sigma2 = 10'(next_random());
        chien_sigma3 = 10'(next_random());
        chien_degree = 2'(next_random());
        chien_fail = 1'(next_random());
        chien_syn = 30'(next_random());
        chien_tag = '1;
      end
    end

    if (done_count < pattern_total) begin
      report_error($sformatf("timeout with %0d of %0d decodes done", done_count, pattern_total));
    end

    $display("decoder_tb: %0d decodes, %0d started back to back, result %0d cycles after start", done_count, back_to_back, done_latency);
    for (int w = 0; w <= 4; w++) begin
      $display("decoder_tb: weight %0d accepted %0d, failed %0d", w, accepted_count[w], failed_count[w]);
    end
    $display("decoder_tb: weight 4 miscorrections (error plus roots form a codeword) %0d", miscorrections);
    if (error_count == 0) begin
      $display("PASS decoder_tb CHIEN_P=%0d", CHIEN_P);
    end else begin
      $display("FAIL decoder_tb CHIEN_P=%0d: %0d errors", CHIEN_P, error_count);
    end
    $finish;
  end

endmodule

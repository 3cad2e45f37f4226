module part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fec_pkg::*;

  parameter int CHIEN_P = 64;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [2:0]   part_id;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         ing_valid;
  logic [7:0]   ing_row;
  logic [2:0]   ing_slot;
  logic [255:0] ing_data;
  logic         egr_valid;
  logic         egr_ready;
  logic [31:0]  egr_data;
  logic         xo_valid;
  logic         xo_ready;
  logic [2:0]   xo_dest;
  logic [2:0]   xo_slot;
  logic [4:0]   xo_row;
  logic [8:0]   xo_pos;
  logic         xi_valid;
  logic         xi_ready;
  logic [2:0]   xi_slot;
  logic [4:0]   xi_row;
  logic [8:0]   xi_pos;
  logic [7:0]   sch_grant;
  logic [7:0]   sch_live;
  logic         sch_drain;
  logic [2:0]   sch_drain_slot;
  logic [7:0]   sts_nz;
  logic [7:0]   sts_quiet;
  logic [7:0]   sts_row_done;
  logic [7:0]   sts_col_done;
  logic [63:0]  sts_landed;
  logic         sts_idle;
  logic         cfg_decode_en;
  logic         cfg_clear;
  logic [3:0]   cfg_cnt_sel;
  logic [31:0]  cnt_data;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [2:0]   bist_fail;

  always #0.5 clk = !clk;

  fec_part #(
    .CHIEN_P(CHIEN_P)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .part_id       (part_id),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .xo_valid      (xo_valid),
    .xo_ready      (xo_ready),
    .xo_dest       (xo_dest),
    .xo_slot       (xo_slot),
    .xo_row        (xo_row),
    .xo_pos        (xo_pos),
    .xi_valid      (xi_valid),
    .xi_ready      (xi_ready),
    .xi_slot       (xi_slot),
    .xi_row        (xi_row),
    .xi_pos        (xi_pos),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz),
    .sts_quiet     (sts_quiet),
    .sts_row_done  (sts_row_done),
    .sts_col_done  (sts_col_done),
    .sts_landed    (sts_landed),
    .sts_idle      (sts_idle),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  // test data: the blocks of each slot as the testbench sent them
  logic [255:0] block [8][256];

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_dut(input logic [2:0] id);
    @(negedge clk);
    rst_n = 1'b0;
    part_id = id;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ing_valid = 1'b0;
    ing_row = '0;
    ing_slot = '0;
    ing_data = '0;
    egr_ready = 1'b1;
    xo_ready = 1'b1;
    xi_valid = 1'b0;
    xi_slot = '0;
    xi_row = '0;
    xi_pos = '0;
    sch_grant = '0;
    sch_live = '0;
    sch_drain = 1'b0;
    sch_drain_slot = '0;
    cfg_decode_en = 1'b0;
    cfg_clear = 1'b0;
    cfg_cnt_sel = '0;
    bist_start = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // the memory models start at zero, as after a clean block in every slot
  task automatic clear_memories();
    for (int a = 0; a < 256; a++) begin
      dut.u_data_lo.u_macro.memory[a] = '0;
      dut.u_data_hi.u_macro.memory[a] = '0;
    end
    for (int a = 0; a < 128; a++) begin
      dut.u_syn.u_macro.memory[a] = '0;
    end
  endtask

  function automatic logic [29:0] stored_syndrome(input int slot, input int local_row);
    logic [63:0] word;
    word = dut.u_syn.u_macro.memory[slot*16 + local_row/2];
    return local_row % 2 == 1 ? word[59:30] : word[29:0];
  endfunction

  function automatic logic stored_bit(input int slot, input int local_row, input int column);
    logic [127:0] word;
    if (column < 128) begin
      word = dut.u_data_lo.u_macro.memory[slot*32 + local_row];
    end else begin
      word = dut.u_data_hi.u_macro.memory[slot*32 + local_row];
    end
    return word[column % 128];
  endfunction

  function automatic logic [29:0] row_syndrome(input logic [255:0] row);
    logic [29:0] sum;
    sum = '0;
    for (int c = 0; c < 256; c++) begin
      if (row[c]) begin
        sum = sum ^ syn_contrib(256 + c);
      end
    end
    return sum;
  endfunction

  function automatic logic [29:0] column_syndrome(input int slot, input int column);
    logic [29:0] sum;
    sum = '0;
    for (int r = 0; r < 256; r++) begin
      if (block[slot][r][column]) begin
        sum = sum ^ syn_contrib(r);
      end
    end
    return sum;
  endfunction

  // ingress, with an optional idle cycle between rows
  task automatic send_row(input int slot, input int row, input int gap_percent);
    while ($urandom_range(99) < gap_percent) begin
      ing_valid = 1'b0;
      @(negedge clk);
    end
    ing_valid = 1'b1;
    ing_row = 8'(row);
    ing_slot = 3'(slot);
    ing_data = block[slot][row];
    @(negedge clk);
    ing_valid = 1'b0;
  endtask

  task automatic send_block(input int slot, input int gap_percent);
    for (int r = 0; r < 256; r++) begin
      send_row(slot, r, gap_percent);
    end
  endtask

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int w = 0; w < 8; w++) begin
      row[32*w +: 32] = $urandom;
    end
    return row;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!sts_idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(4);
    check(sts_idle == 1'b1, "partition did not go idle");
  endtask

  task automatic read_counter(input int select, output logic [31:0] value);
    cfg_cnt_sel = 4'(select);
    wait_cycles(3);
    value = cnt_data;
  endtask

  // crossbar messages leaving the partition
  typedef struct packed {
    logic [2:0] dest;
    logic [2:0] slot;
    logic [4:0] row;
    logic [8:0] pos;
  } message_t;

  message_t sent [$];
  int       sent_cycle [$];
  int       done_cycle [$];

  always @(posedge clk) begin
    if (rst_n && xo_valid && xo_ready) begin
      sent.push_back({xo_dest, xo_slot, xo_row, xo_pos});
      sent_cycle.push_back(cycle);
    end
    if (rst_n && dut.search_done) begin
      done_cycle.push_back(cycle);
    end
  end

  // messages to the partition itself return through one register, as through the crossbar
  bit         loopback = 1'b0;
  message_t   returning [$];
  int         landed_cycle [$];
  logic [63:0] landed_seen;

  always @(posedge clk) begin
    if (loopback && xi_valid && xi_ready) begin
      void'(returning.pop_front());
    end
    if (loopback && xo_valid && xo_ready && xo_dest == part_id) begin
      returning.push_back({xo_dest, xo_slot, xo_row, xo_pos});
    end
    if (rst_n) begin
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n < int'(8'(sts_landed[8*k +: 8] - landed_seen[8*k +: 8])); n++) begin
          landed_cycle.push_back(cycle - 1);
        end
      end
    end
    landed_seen <= sts_landed;
  end

  always @(negedge clk) begin
    if (loopback) begin
      xi_valid = returning.size() > 0;
      if (returning.size() > 0) begin
        xi_slot = returning[0].slot;
        xi_row = returning[0].row;
        xi_pos = returning[0].pos;
      end
    end
  end

  // decode of own codeword (1, r) with errors at the given positions
  task automatic decode_case(input logic [2:0] id, input int local_row, input int positions [$], input bit loop = 1'b0);
    int          r;
    message_t    expected [$];
    int          flips [$];
    logic [31:0] value;

    loopback = 1'b0;
    reset_dut(id);
    clear_memories();
    sent.delete();
    sent_cycle.delete();
    done_cycle.delete();
    landed_cycle.delete();
    returning.delete();
    loopback = loop;
    r = 8*local_row + int'(id);
    for (int s = 0; s < 2; s++) begin
      for (int row = 0; row < 256; row++) begin
        block[s][row] = '0;
      end
    end

    positions.sort();
    foreach (positions[k]) begin
      int j;
      j = positions[k];
      if (j >= 256) begin
        block[1][r][j - 256] = 1'b1;
        expected.push_back({3'((j - 256) % 8), 3'd2, 5'((j - 256) / 8), 9'(r)});
        flips.push_back(j - 256);
      end else begin
        block[0][j][r] = 1'b1;
        expected.push_back({3'(j % 8), 3'd0, 5'(j / 8), 9'(256 + r)});
      end
    end

    sch_live = 8'b0000_0111;
    send_block(0, 0);
    send_block(1, 0);
    wait_cycles(10);
    check(stored_syndrome(1, local_row) != '0, "syndrome of the codeword is zero before the decode");
    check(sts_nz == 8'b0000_0010 || sts_nz == 8'b0000_0011, $sformatf("nonzero slots %b before the decode", sts_nz));

    cfg_decode_en = 1'b1;
    sch_grant = 8'b0000_0010;
    wait_cycles(60);
    wait_idle(200);
    sch_grant = '0;

    $display("decode of (1, %0d) in partition %0d: %0d errors, %0d messages, search done at %0d, messages at %p", r, id, positions.size(), sent.size(), done_cycle.size() > 0 ? done_cycle[0] : -1, sent_cycle);
    check(sent.size() == expected.size(), $sformatf("%0d messages sent, %0d expected", sent.size(), expected.size()));
    for (int k = 0; k < sent.size() && k < expected.size(); k++) begin
      check(sent[k] == expected[k], $sformatf("message %0d is %h, expected %h", k, sent[k], expected[k]));
    end
    check(done_cycle.size() == 1, $sformatf("%0d root searches", done_cycle.size()));
    if (done_cycle.size() == 1) begin
      for (int k = 0; k < sent_cycle.size(); k++) begin
        check(sent_cycle[k] == done_cycle[0] + 1 + k, $sformatf("message %0d left %0d cycles after the search", k, sent_cycle[k] - done_cycle[0]));
      end
    end
    foreach (flips[k]) begin
      check(stored_bit(1, local_row, flips[k]) == 1'b0, $sformatf("local flip of column %0d missing", flips[k]));
    end
    if (loop) begin
      int returned;
      returned = 0;
      foreach (expected[k]) begin
        if (expected[k].dest == id) begin
          returned++;
          if (expected[k].pos >= 256) begin
            check(stored_bit(0, int'(expected[k].row), r) == 1'b0, $sformatf("returned flip of row %0d missing", expected[k].row));
          end
        end
      end
      check(landed_cycle.size() == returned, $sformatf("%0d of %0d returned messages landed", landed_cycle.size(), returned));
      if (done_cycle.size() == 1) begin
        foreach (landed_cycle[k]) begin
          $display("returned message %0d written %0d cycles after the search", k, landed_cycle[k] - done_cycle[0]);
        end
      end
    end
    check(stored_syndrome(1, local_row) == '0, "own syndrome not cleared");
    check(sts_nz[1] == 1'b0, "slot 1 still nonzero");
    check(sts_quiet == '1, "partition not quiet");
    check(dut.u_issue.in_decode == '0, "in-decode bit left set");

    read_counter(0, value);
    check(value == 1, $sformatf("%0d decodes issued", value));
    read_counter(1, value);
    check(value == 1, $sformatf("%0d decodes accepted", value));
    read_counter(4, value);
    check(value == 32'(expected.size()), $sformatf("%0d messages counted", value));
    read_counter(12, value);
    check(value == 32'(flips.size()), $sformatf("%0d local flips counted", value));
  endtask

  task automatic test_decode();
    decode_case(3'd2, 5, '{300});
    decode_case(3'd2, 5, '{17, 400});
    decode_case(3'd0, 31, '{5, 130, 511});
    decode_case(3'd7, 0, '{2, 100, 255});
    decode_case(3'd4, 12, '{256, 383, 384});

    // through a one-register crossbar the last message is written by cycle 7
    decode_case(3'd4, 12, '{4, 12, 260}, 1'b1);
    if (done_cycle.size() == 1 && landed_cycle.size() == 3) begin
      check(landed_cycle[2] - done_cycle[0] <= 7, "third message written after cycle 7");
    end
    decode_case(3'd4, 12, '{4, 100, 260}, 1'b1);
    if (done_cycle.size() == 1 && landed_cycle.size() == 3) begin
      check(landed_cycle[2] - done_cycle[0] <= 7, "third message written after cycle 7");
    end

    // three flips into one data SRAM take two cycles each, so the third lands after cycle 7
    decode_case(3'd4, 12, '{4, 12, 20}, 1'b1);
    loopback = 1'b0;
    xi_valid = 1'b0;
  endtask

  // every own row of slot 1 in error, decodes back to back under backpressure on xo_
  task automatic test_burst();
    logic [2:0]  id;
    message_t    expected [$];
    int          flips [$];
    logic [31:0] value;
    id = 3'd1;
    reset_dut(id);
    clear_memories();
    sent.delete();
    sent_cycle.delete();
    done_cycle.delete();
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < 256; row++) begin
        block[b][row] = '0;
      end
    end
    for (int l = 0; l < 32; l++) begin
      int r;
      int count;
      int positions [$];
      r = 8*l + int'(id);
      count = $urandom_range(1, 3);
      while (positions.size() < count) begin
        int j;
        j = $urandom_range(511);
        if (!(j inside {positions})) begin
          positions.push_back(j);
        end
      end
      foreach (positions[k]) begin
        int j;
        j = positions[k];
        if (j >= 256) begin
          block[1][r][j - 256] = 1'b1;
          expected.push_back({3'((j - 256) % 8), 3'd2, 5'((j - 256) / 8), 9'(r)});
          flips.push_back(256*l + j - 256);
        end else begin
          block[0][j][r] = 1'b1;
          expected.push_back({3'(j % 8), 3'd0, 5'(j / 8), 9'(256 + r)});
        end
      end
    end

    sch_live = 8'b0000_0111;
    send_block(0, 0);
    send_block(1, 0);
    wait_cycles(10);
    cfg_decode_en = 1'b1;
    sch_grant = 8'b0000_0010;
    fork
      begin
        while (done_cycle.size() < 32 && cycle < 20000) begin
          xo_ready = $urandom_range(9) < 7;
          @(negedge clk);
        end
        xo_ready = 1'b1;
      end
    join
    wait_idle(400);
    sch_grant = '0;

    check(done_cycle.size() == 32, $sformatf("%0d root searches for 32 rows", done_cycle.size()));
    for (int k = 1; k < done_cycle.size(); k++) begin
      check(done_cycle[k] - done_cycle[k-1] >= 512 / CHIEN_P, $sformatf("searches %0d cycles apart", done_cycle[k] - done_cycle[k-1]));
    end
    if (done_cycle.size() == 32) begin
      $display("32 decodes in %0d cycles, %0d messages", done_cycle[31] - done_cycle[0], sent.size());
    end
    sent.sort();
    expected.sort();
    check(sent.size() == expected.size(), $sformatf("%0d messages sent, %0d expected", sent.size(), expected.size()));
    for (int k = 0; k < sent.size() && k < expected.size(); k++) begin
      check(sent[k] == expected[k], $sformatf("message %h, expected %h", sent[k], expected[k]));
    end
    foreach (flips[k]) begin
      check(stored_bit(1, flips[k] / 256, flips[k] % 256) == 1'b0, $sformatf("local flip (%0d, %0d) missing", flips[k] / 256, flips[k] % 256));
    end
    for (int l = 0; l < 32; l++) begin
      check(stored_syndrome(1, l) == '0, $sformatf("syndrome (1, %0d) not cleared", l));
    end
    check(sts_nz[1] == 1'b0 && sts_quiet == '1, "slot 1 not clean and quiet");
    check(dut.u_issue.in_decode == '0, "in-decode bit left set");
    read_counter(0, value);
    check(value == 32, $sformatf("%0d decodes issued", value));
    read_counter(4, value);
    check(value == 32'(expected.size()), $sformatf("%0d messages counted", value));
    read_counter(12, value);
    check(value == 32'(flips.size()), $sformatf("%0d local flips counted", value));
  endtask

  // crossbar messages arriving at the partition
  logic [29:0] model_syndrome [8][32];
  logic        model_flip [8][32][256];
  int          model_landed [8];

  int accept_cycle;

  task automatic send_message(input int slot, input int local_row, input int pos);
    xi_valid = 1'b1;
    xi_slot = 3'(slot);
    xi_row = 5'(local_row);
    xi_pos = 9'(pos);
    while (!xi_ready) begin
      @(negedge clk);
    end
    accept_cycle = cycle;
    @(negedge clk);
    xi_valid = 1'b0;
    if (sch_live[slot]) begin
      model_syndrome[slot][local_row] ^= syn_contrib(pos);
    end
    if (pos >= 256) begin
      model_flip[slot][local_row][pos - 256] ^= 1'b1;
    end
    model_landed[slot]++;
  endtask

  task automatic landing_latency(input int slot, input int local_row, input int pos);
    int   accept;
    logic [7:0] previous;
    previous = sts_landed[8*slot +: 8];
    send_message(slot, local_row, pos);
    accept = accept_cycle;
    while (sts_landed[8*slot +: 8] == previous && cycle < accept + 20) begin
      @(negedge clk);
    end
    $display("message to slot %0d pos %0d landed %0d cycles after acceptance", slot, pos, cycle - accept);
    check(cycle - accept <= 4, $sformatf("message to slot %0d pos %0d landed %0d cycles after acceptance", slot, pos, cycle - accept));
    wait_cycles(4);
  endtask

  task automatic test_crossbar();
    reset_dut(3'd5);
    clear_memories();
    for (int s = 0; s < 8; s++) begin
      model_landed[s] = 0;
      for (int l = 0; l < 32; l++) begin
        model_syndrome[s][l] = '0;
        for (int c = 0; c < 256; c++) begin
          model_flip[s][l][c] = 1'b0;
        end
      end
    end
    sch_live = 8'b0000_1111;
    wait_cycles(2);

    // single messages on an idle partition
    landing_latency(2, 7, 100);
    landing_latency(2, 7, 300);
    landing_latency(2, 6, 450);
    landing_latency(6, 1, 260);
    landing_latency(7, 2, 9);

    // back-to-back updates of one half
    fork
      begin
        send_message(3, 0, 1);
        send_message(3, 0, 2);
        send_message(3, 0, 3);
        send_message(3, 1, 4);
        send_message(3, 0, 5);
      end
    join
    wait_idle(100);

    // random burst, also to dead slots
    for (int k = 0; k < 200; k++) begin
      send_message($urandom_range(7), $urandom_range(31), $urandom_range(511));
    end
    wait_idle(400);

    for (int s = 0; s < 8; s++) begin
      check(int'(sts_landed[8*s +: 8]) == model_landed[s] % 256, $sformatf("slot %0d landed %0d, expected %0d", s, sts_landed[8*s +: 8], model_landed[s]));
      if (sch_live[s]) begin
        logic any;
        any = 1'b0;
        for (int l = 0; l < 32; l++) begin
          check(stored_syndrome(s, l) == model_syndrome[s][l], $sformatf("syndrome (%0d, %0d) is %h, expected %h", s, l, stored_syndrome(s, l), model_syndrome[s][l]));
          check(dut.u_syn_mem.nonzero[32*s + l] == (model_syndrome[s][l] != '0), $sformatf("nonzero flag (%0d, %0d)", s, l));
          any = any || model_syndrome[s][l] != '0;
        end
        check(sts_nz[s] == any, $sformatf("sts_nz[%0d]", s));
      end else begin
        for (int l = 0; l < 32; l++) begin
          check(stored_syndrome(s, l) == '0, $sformatf("dead slot %0d row %0d was updated", s, l));
        end
      end
      for (int l = 0; l < 32; l++) begin
        for (int c = 0; c < 256; c++) begin
          check(stored_bit(s, l, c) == model_flip[s][l][c], $sformatf("data bit (%0d, %0d, %0d)", s, l, c));
        end
      end
    end
  endtask

  // column and row parts of two blocks
  task automatic test_columns();
    logic [2:0] id;
    id = 3'd3;
    reset_dut(id);
    for (int s = 0; s < 3; s++) begin
      for (int r = 0; r < 256; r++) begin
        block[s][r] = s < 2 ? random_row() : '0;
      end
    end
    send_block(0, 20);
    send_block(1, 0);
    wait_cycles(30);
    check(sts_row_done[0] && sts_col_done[0], "slot 0 not complete");
    check(sts_row_done[1] && sts_col_done[1], "slot 1 not complete");
    send_row(2, 0, 0);
    wait_cycles(30);
    check(sts_col_done[2] && !sts_row_done[2], "slot 2 column words not reported");

    // slot 0 holds row parts only, since the first index after reset has zero column parts
    for (int l = 0; l < 32; l++) begin
      check(stored_syndrome(0, l) == row_syndrome(block[0][8*l + int'(id)]), $sformatf("syndrome (0, %0d)", l));
    end
    // slots 1 and 2 hold the column parts of the block before, plus own row parts
    for (int s = 1; s < 3; s++) begin
      for (int m = 0; m < 32; m++) begin
        logic [29:0] expected;
        expected = column_syndrome(s - 1, 8*m + int'(id));
        if (s == 1) begin
          expected = expected ^ row_syndrome(block[1][8*m + int'(id)]);
        end
        check(stored_syndrome(s, m) == expected, $sformatf("syndrome (%0d, %0d) is %h, expected %h", s, m, stored_syndrome(s, m), expected));
      end
    end
  endtask

  // read-out of one slot while the next block arrives
  task automatic test_egress();
    logic [2:0] id;
    logic [31:0] beats [$];
    int          first;
    int          last;
    id = 3'd6;
    reset_dut(id);
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 256; r++) begin
        block[s][r] = random_row();
      end
    end
    send_block(0, 0);
    wait_cycles(5);

    for (int pass = 0; pass < 2; pass++) begin
      beats.delete();
      first = -1;
      fork
        begin
          sch_drain = 1'b1;
          sch_drain_slot = 3'd0;
          @(negedge clk);
          sch_drain = 1'b0;
          if (pass == 1) begin
            send_block(1, 0);
          end
        end
        begin
          while (beats.size() < 256) begin
            egr_ready = pass == 0 ? $urandom_range(3) != 0 : 1'b1;
            if (egr_valid && egr_ready) begin
              beats.push_back(egr_data);
              if (first < 0) begin
                first = cycle;
              end
              last = cycle;
            end
            @(negedge clk);
          end
        end
      join
      wait_cycles(10);
      check(!egr_valid, "beats after the read-out");
      for (int k = 0; k < beats.size(); k++) begin
        logic [31:0] expected;
        expected = block[0][8*(k/8) + int'(id)][32*(k%8) +: 32];
        check(beats[k] == expected, $sformatf("beat %0d is %h, expected %h", k, beats[k], expected));
      end
      if (pass == 1) begin
        check(last - first == 255, $sformatf("read-out took %0d cycles", last - first + 1));
      end
    end
  endtask

  // memory test, clean and with one stuck bit per macro
  task automatic bist_run(input logic [2:0] expected, input int limit);
    int waited;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    wait_cycles(2);
    check(bist_busy, "BIST not busy");
    waited = 0;
    while (!bist_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(bist_done && !bist_busy, "BIST did not finish");
    check(bist_fail == expected, $sformatf("BIST result %b, expected %b", bist_fail, expected));
    $display("BIST finished after %0d cycles, result %b", waited + 2, bist_fail);
  endtask

  task automatic test_bist();
    reset_dut(3'd1);
    bist_run(3'b000, 4000);
    force dut.u_data_hi.rdata[77] = 1'b0;
    bist_run(3'b010, 4000);
    release dut.u_data_hi.rdata[77];
    force dut.u_syn.rdata[61] = 1'b1;
    bist_run(3'b100, 4000);
    release dut.u_syn.rdata[61];
    force dut.u_data_lo.u_macro.rd_out[0] = 1'b1;
    bist_run(3'b001, 4000);
    release dut.u_data_lo.u_macro.rd_out[0];
    bist_run(3'b000, 4000);
  endtask

  // staircase stream, driven as the top drives a partition
  localparam logic [30:0] GENERATOR = 31'h50a91113;

  bit           streaming = 1'b0;
  int           grant_limit;
  logic [29:0]  contrib_table [512];
  logic [29:0]  parity_table [482];
  logic [29:0]  column_part [8][32];
  logic [29:0]  row_part [8][32];
  logic [29:0]  expected_syn [8][32];
  logic [255:0] expected_row [8][32];
  logic [7:0]   sent_count [8];
  logic [7:0]   landed_elsewhere [8];
  bit           retired [8];
  message_t     pending [$];
  int           elsewhere_due [$];
  logic [2:0]   elsewhere_slot [$];
  logic [255:0] readout_rows [$];
  int           readout_beat;
  int           deepest;
  int           full_pushes;
  int           drains;

  // ingress events, taken by the scheduler at the next falling edge
  bit         block_started;
  logic [2:0] started_slot;
  bit         block_ended;

  // every message carries one root of a decode, whose own update removes its contribution
  task automatic take_root(input message_t message);
    int source_slot;
    int local_row;
    int column;
    if (message.pos < 256) begin
      source_slot = (int'(message.slot) + 7) % 8;
      local_row = int'(message.pos) / 8;
      column = 8*int'(message.row) + int'(message.dest);
      check(int'(message.pos) % 8 == int'(part_id), $sformatf("message %h names a row of another partition", message));
      expected_syn[source_slot][local_row] ^= contrib_table[256 + column];
      expected_row[source_slot][local_row][column] ^= 1'b1;
    end else begin
      source_slot = (int'(message.slot) + 1) % 8;
      local_row = (int'(message.pos) - 256) / 8;
      expected_syn[source_slot][local_row] ^= contrib_table[8*int'(message.row) + int'(message.dest)];
    end
  endtask

  task automatic take_landing(input message_t message);
    if (sch_live[message.slot]) begin
      expected_syn[message.slot][message.row] ^= contrib_table[message.pos];
    end
    if (message.pos >= 256) begin
      expected_row[message.slot][message.row][message.pos - 256] ^= 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (streaming && rst_n) begin
      if (ing_valid) begin
        if (ing_row == 8'd0) begin
          for (int m = 0; m < 32; m++) begin
            expected_syn[ing_slot][m] = column_part[ing_slot][m];
          end
          block_started = 1'b1;
          started_slot = ing_slot;
        end
        if (ing_row[2:0] == part_id) begin
          expected_syn[ing_slot][ing_row[7:3]] ^= row_part[ing_slot][ing_row[7:3]];
          expected_row[ing_slot][ing_row[7:3]] = ing_data;
        end
        if (ing_row == 8'd255) begin
          block_ended = 1'b1;
        end
      end

      if (xi_valid && xi_ready) begin
        take_landing(pending.pop_front());
      end

      // messages to other partitions land there four cycles after leaving
      while (elsewhere_due.size() > 0 && elsewhere_due[0] <= cycle) begin
        void'(elsewhere_due.pop_front());
        landed_elsewhere[elsewhere_slot.pop_front()]++;
      end
      if (xo_valid && xo_ready) begin
        if (xo_dest == part_id) begin
          pending.push_back({xo_dest, xo_slot, xo_row, xo_pos});
        end else begin
          elsewhere_due.push_back(cycle + 4);
          elsewhere_slot.push_back(xo_slot);
        end
        sent_count[xo_slot]++;
        take_root({xo_dest, xo_slot, xo_row, xo_pos});
      end

      if (egr_valid && egr_ready) begin
        if (readout_rows.size() == 0) begin
          check(1'b0, "beat without a drain");
        end else begin
          check(egr_data == readout_rows[0][32*(readout_beat % 8) +: 32], $sformatf("read-out beat %0d is %h, expected %h", readout_beat, egr_data, readout_rows[0][32*(readout_beat % 8) +: 32]));
          if (readout_beat % 8 == 7) begin
            void'(readout_rows.pop_front());
          end
          readout_beat = (readout_beat + 1) % 256;
        end
      end

      deepest = int'(dut.u_syn_mem.queue_depth) > deepest ? int'(dut.u_syn_mem.queue_depth) : deepest;
      if (dut.u_syn_mem.part_valid && dut.u_syn_mem.queue_full) begin
        full_pushes++;
        $display("row part pushed into the full queue at cycle %0d, %s", cycle, dut.u_syn_mem.queue_pop ? "with a pop" : "without a pop");
      end
    end
  end

  always @(negedge clk) begin
    if (streaming) begin
      xi_valid = pending.size() > 0;
      if (pending.size() > 0) begin
        xi_slot = pending[0].slot;
        xi_row = pending[0].row;
        xi_pos = pending[0].pos;
      end
    end
  end

  function automatic logic [29:0] row_part_of(input logic [255:0] row);
    logic [29:0] sum;
    sum = '0;
    for (int c = 0; c < 256; c++) begin
      if (row[c]) begin
        sum ^= contrib_table[256 + c];
      end
    end
    return sum;
  endfunction

  // stored syndromes against the model, and the model against the data
  function automatic bit slot_matches(input int slot, input string when);
    bit same;
    same = 1'b1;
    for (int l = 0; l < 32; l++) begin
      logic [29:0] data_syndrome;
      data_syndrome = row_part_of(expected_row[slot][l]) ^ column_part[slot][l];
      if (stored_syndrome(slot, l) != expected_syn[slot][l] || expected_syn[slot][l] != data_syndrome) begin
        $display("FAIL %0d: %s, syndrome (%0d, %0d) is %h, expected %h, the data gives %h", cycle, when, slot, l, stored_syndrome(slot, l), expected_syn[slot][l], data_syndrome);
        same = 1'b0;
      end
    end
    return same;
  endfunction

  // the scheduler
  logic [7:0] present;
  logic [7:0] armed;
  int         holdoff [8];
  int         oldest;
  int         since_end;

  always @(negedge clk) begin
    logic [7:0] settled;
    logic [7:0] quiet_ok;
    logic [7:0] complete;
    logic [7:0] columns_in;
    logic [7:0] eligible;
    int         second;
    int         withdraw;
    int         add;
    bit         drain;

    if (streaming) begin
      sch_drain = 1'b0;
      for (int s = 0; s < 8; s++) begin
        settled[s] = sent_count[s] == sts_landed[8*s +: 8] + landed_elsewhere[s];
        quiet_ok[s] = sts_quiet[s] && holdoff[s] == 0;
        complete[s] = armed[s] && sts_row_done[s];
        columns_in[s] = armed[s] && sts_col_done[s];
      end
      for (int s = 0; s < 8; s++) begin
        eligible[s] = present[s] && present[(s + 7) % 8] && s != oldest && complete[s] && columns_in[(s + 1) % 8]
                   && sts_nz[s] && !sch_grant[s] && !sch_grant[(s + 7) % 8] && !sch_grant[(s + 1) % 8]
                   && quiet_ok[(s + 7) % 8] && quiet_ok[(s + 1) % 8] && settled[s];
      end

      // withdrawal when clean, ahead of any addition
      withdraw = -1;
      add = -1;
      for (int i = 7; i >= 0; i--) begin
        if (sch_grant[(oldest + i) % 8] && !sts_nz[(oldest + i) % 8]) begin
          withdraw = (oldest + i) % 8;
        end
      end

      // clean slide
      second = (oldest + 1) % 8;
      drain = since_end >= 96 && readout_rows.size() == 0 && present != '0
           && !sch_grant[oldest] && !sch_grant[second] && quiet_ok[oldest] && quiet_ok[second] && settled[oldest]
           && present[second] && complete[second] && columns_in[second] && !sts_nz[second] && settled[second];

      if (withdraw < 0 && !drain && $countones(sch_grant) < grant_limit) begin
        for (int i = 7; i >= 0; i--) begin
          if (eligible[(oldest + i) % 8]) begin
            add = (oldest + i) % 8;
          end
        end
      end

      for (int s = 0; s < 8; s++) begin
        if (s == withdraw) begin
          sch_grant[s] = 1'b0;
          holdoff[s] = 12;
        end else if (holdoff[s] > 0) begin
          holdoff[s]--;
        end
        if (s == add) begin
          sch_grant[s] = 1'b1;
        end
        if (!sts_row_done[s] && !sts_col_done[s]) begin
          armed[s] = 1'b1;
        end
      end

      // The two slots that die with the block are compared now, because updates into them are dropped from here on.
      if (drain) begin
        check(slot_matches(oldest, "at its drain"), $sformatf("slot %0d differs at its drain", oldest));
        check(slot_matches(second, "at the drain of the block before"), $sformatf("slot %0d differs at the drain of slot %0d", second, oldest));
        retired[oldest] = 1'b1;
        retired[second] = 1'b1;
        for (int l = 0; l < 32; l++) begin
          readout_rows.push_back(expected_row[oldest][l]);
        end
        sch_drain = 1'b1;
        sch_drain_slot = 3'(oldest);
        sch_live[oldest] = 1'b0;
        sch_live[second] = 1'b0;
        present[oldest] = 1'b0;
        oldest = second;
        drains++;
      end

      if (block_started) begin
        sch_live[started_slot] = 1'b1;
        armed[started_slot] = 1'b0;
        present[started_slot] = 1'b1;
        block_started = 1'b0;
      end
      if (block_ended) begin
        since_end = 0;
        block_ended = 1'b0;
      end else begin
        since_end++;
      end
    end
  end

  task automatic build_stream(input int blocks);
    logic [29:0] power;
    int          id;
    id = int'(part_id);

    for (int j = 0; j < 512; j++) begin
      contrib_table[j] = syn_contrib(j);
    end
    power = 30'd1;
    for (int e = 0; e < 512; e++) begin
      if (e >= 30) begin
        parity_table[511 - e] = power;
      end
      power = power[29] ? {power[28:0], 1'b0} ^ GENERATOR[29:0] : {power[28:0], 1'b0};
    end

    // systematic encoding, with the block before the first taken as zero
    for (int b = 0; b < blocks; b++) begin
      for (int r = 0; r < 256; r++) begin
        logic [29:0]  parity;
        logic [255:0] row;
        row = random_row();
        parity = '0;
        for (int j = 0; j < 256; j++) begin
          if (b > 0 && block[b - 1][j][r]) begin
            parity ^= parity_table[j];
          end
        end
        for (int c = 0; c < 226; c++) begin
          if (row[c]) begin
            parity ^= parity_table[256 + c];
          end
        end
        for (int t = 0; t < 30; t++) begin
          row[255 - t] = parity[t];
        end
        block[b][r] = row;
      end
    end

    for (int b = 0; b < blocks; b++) begin
      for (int l = 0; l < 32; l++) begin
        logic [29:0] sum;
        sum = row_part_of(block[b][8*l + id]);
        for (int j = 0; j < 256 && b > 0; j++) begin
          if (block[b - 1][j][8*l + id]) begin
            sum ^= contrib_table[j];
          end
        end
        check(sum == '0, $sformatf("encoded codeword (%0d, %0d) has syndrome %h", b, 8*l + id, sum));
      end
    end

    // errors in the own rows of all but the first and the last block, in columns of other partitions
    for (int b = 1; b < blocks - 1; b++) begin
      for (int l = 0; l < 32; l++) begin
        int count;
        int columns [$];
        count = $urandom_range(1, 2);
        while (columns.size() < count) begin
          int c;
          c = $urandom_range(255);
          if (c % 8 != id && !(c inside {columns})) begin
            columns.push_back(c);
            block[b][8*l + id][c] ^= 1'b1;
          end
        end
      end
    end

    for (int b = 0; b < blocks; b++) begin
      for (int l = 0; l < 32; l++) begin
        row_part[b][l] = row_part_of(block[b][8*l + id]);
        column_part[b][l] = '0;
        for (int c = 0; c < 256; c++) begin
          if (b > 0 && block[b - 1][c][8*l + id]) begin
            column_part[b][l] ^= contrib_table[c];
          end
        end
      end
    end
  endtask

  // Blocks enter at line rate. With a period of 0 decodes run from row 160 of blocks 3 to 5 to row 48 of the
  // next block, otherwise cfg_decode_en changes every period cycles from the first cycle given.
  task automatic stream_case(input int blocks, input int limit, input int first_toggle, input int period);
    int quiet_for;
    int waited;

    loopback = 1'b0;
    reset_dut(3'd0);
    build_stream(blocks);
    sent.delete();
    done_cycle.delete();
    pending.delete();
    elsewhere_due.delete();
    elsewhere_slot.delete();
    readout_rows.delete();
    for (int s = 0; s < 8; s++) begin
      sent_count[s] = '0;
      landed_elsewhere[s] = '0;
      retired[s] = 1'b0;
      holdoff[s] = 0;
    end
    present = '0;
    armed = '0;
    oldest = 0;
    since_end = 96;
    readout_beat = 0;
    deepest = 0;
    full_pushes = 0;
    drains = 0;
    block_started = 1'b0;
    block_ended = 1'b0;
    grant_limit = limit;
    streaming = 1'b1;

    for (int b = 0; b < blocks; b++) begin
      for (int r = 0; r < 256; r++) begin
        if (period == 0) begin
          if (r == 160 && b >= 3 && b <= 5) begin
            cfg_decode_en = 1'b1;
          end
          if (r == 48 && b >= 4) begin
            cfg_decode_en = 1'b0;
          end
        end else if (256*b + r >= first_toggle && (256*b + r - first_toggle) % period == 0) begin
          cfg_decode_en = !cfg_decode_en;
        end
        send_row(b, r, 0);
      end
    end
    cfg_decode_en = 1'b0;

    quiet_for = 0;
    waited = 0;
    while (quiet_for < 300 && waited < 20000) begin
      @(negedge clk);
      waited++;
      quiet_for = sts_idle && pending.size() == 0 && readout_rows.size() == 0 ? quiet_for + 1 : 0;
    end
    streaming = 1'b0;
    xi_valid = 1'b0;
    check(quiet_for >= 300, "partition did not settle");

    $display("%0d blocks, %0d decodes, %0d messages, %0d drains, row part queue up to %0d, %0d pushes into the full queue",
             blocks, done_cycle.size(), sent.size(), drains, deepest, full_pushes);
    for (int s = 0; s < blocks; s++) begin
      if (!retired[s]) begin
        logic any;
        any = 1'b0;
        check(slot_matches(s, "at the end"), $sformatf("slot %0d differs at the end", s));
        for (int l = 0; l < 32; l++) begin
          check(dut.u_syn_mem.nonzero[32*s + l] == (expected_syn[s][l] != '0), $sformatf("nonzero flag (%0d, %0d)", s, l));
          any = any || expected_syn[s][l] != '0;
        end
        check(sts_nz[s] == any, $sformatf("sts_nz[%0d] is %b, expected %b", s, sts_nz[s], any));
      end
      for (int l = 0; l < 32; l++) begin
        logic [255:0] stored;
        for (int c = 0; c < 256; c++) begin
          stored[c] = stored_bit(s, l, c);
        end
        check(stored == expected_row[s][l], $sformatf("data row (%0d, %0d) differs in columns %h", s, l, stored ^ expected_row[s][l]));
      end
    end
    sch_grant = '0;
  endtask

  // decodes from a backlog across the start of block 6
  task automatic test_boundary();
    stream_case(7, 3, 0, 0);
  endtask

  // at most two slots granted, cfg_decode_en toggled every 250 cycles from cycle 880
  task automatic test_toggle();
    stream_case(7, 2, 880, 250);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    rst_n = 1'b0;
    if (name == "decode" || name == "all") begin
      test_decode();
    end
    if (name == "burst" || name == "all") begin
      test_burst();
    end
    if (name == "crossbar" || name == "all") begin
      test_crossbar();
    end
    if (name == "columns" || name == "all") begin
      test_columns();
    end
    if (name == "egress" || name == "all") begin
      test_egress();
    end
    if (name == "bist" || name == "all") begin
      test_bist();
    end
    if (name == "boundary" || name == "all") begin
      test_boundary();
    end
    if (name == "toggle" || name == "all") begin
      test_toggle();
    end
    if (errors == 0) begin
      $display("PASS part_tb %s CHIEN_P=%0d", name, CHIEN_P);
    end else begin
      $display("FAIL part_tb %s CHIEN_P=%0d: %0d errors", name, CHIEN_P, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL part_tb: timeout");
    $finish;
  end

endmodule

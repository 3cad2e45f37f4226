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

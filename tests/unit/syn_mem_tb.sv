// Unit test of the syndrome memory's row-part queue (fec_syn_mem with the
// register file model). Row parts come from a stream that cannot be held
// back, so every one pushed must be written once, whatever the other users
// of the read port do.
//   +test=priority  issue reads requested in every cycle, an own update every
//                   fourth cycle, 16 column words of one slot and one row
//                   part every eight cycles: column words and row parts
//                   must still get the port (the queue may not overflow).
//   +test=fullpop   own updates hold the port while eight row parts fill the
//                   queue, then a row part is pushed in every cycle while the
//                   full queue pops: lossless, and no assertion may fire.
// Each run compares the register file with the expected syndromes and
// counts the row parts written.
module syn_mem_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic        own_valid = 1'b0;
  logic [2:0]  own_slot = '0;
  logic [4:0]  own_local = '0;
  logic [29:0] own_value = '0;
  logic        part_valid = 1'b0;
  logic [2:0]  part_slot = '0;
  logic [4:0]  part_local = '0;
  logic [29:0] part_value = '0;
  logic        word_valid = 1'b0;
  logic [2:0]  word_slot = '0;
  logic [3:0]  word_index = '0;
  logic [59:0] word_data = '0;
  logic        word_take;
  logic        issue_request = 1'b0;
  logic [2:0]  issue_slot = '0;
  logic [4:0]  issue_local = '0;
  logic        issue_grant;
  logic        xi_free;
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_wmask;
  logic [63:0] rf_rdata;
  logic        part_written;
  logic [3:0]  queue_depth;

  fec_syn_mem dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .own_valid        (own_valid),
    .own_slot         (own_slot),
    .own_local        (own_local),
    .own_value        (own_value),
    .own_tag          (3'd0),
    .part_valid       (part_valid),
    .part_slot        (part_slot),
    .part_local       (part_local),
    .part_value       (part_value),
    .word_valid       (word_valid),
    .word_slot        (word_slot),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_take        (word_take),
    .issue_request    (issue_request),
    .issue_slot       (issue_slot),
    .issue_local      (issue_local),
    .issue_grant      (issue_grant),
    .xi_free          (xi_free),
    .xi_dispatch      (1'b0),
    .xi_live          (1'b0),
    .xi_slot          (3'd0),
    .xi_local         (5'd0),
    .xi_weight        (30'd0),
    .xi_flip          (1'b0),
    .xi_hi            (1'b0),
    .rf_ren           (rf_ren),
    .rf_raddr         (rf_raddr),
    .rf_wen           (rf_wen),
    .rf_waddr         (rf_waddr),
    .rf_wdata         (rf_wdata),
    .rf_wmask         (rf_wmask),
    .rf_rdata         (rf_rdata),
    .read_valid       (),
    .read_syn         (),
    .own_done         (),
    .own_done_tag     (),
    .xi_done          (),
    .xi_done_slot     (),
    .xi_done_flip     (),
    .xi_done_hi       (),
    .xi_dropped       (),
    .part_written     (part_written),
    .part_written_slot(),
    .part_written_last(),
    .word_written     (),
    .word_written_slot(),
    .word_written_last(),
    .nonzero          (),
    .slot_nonzero     (),
    .queue_depth      (queue_depth),
    .busy             ()
  );

  fakeregfile_128x64 u_rf (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (rf_ren),
    .wen_in   (rf_wen),
    .raddr_in (rf_raddr),
    .waddr_in (rf_waddr),
    .wdata_in (rf_wdata),
    .wmask_in (rf_wmask),
    .rdata_out(rf_rdata)
  );

  int          errors = 0;
  int          cycle = 0;
  int          pushed = 0;
  int          written = 0;
  int          full_pops = 0;
  int          deepest = 0;
  bit          took_word = 1'b0;
  logic [29:0] expected [256];

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    took_word = rst_n && word_valid && word_take;
    if (rst_n) begin
      if (part_valid) begin
        pushed++;
        check(!(dut.queue_full && !dut.queue_pop), $sformatf("row part (%0d, %0d) pushed into a full queue without a pop", part_slot, part_local));
        if (dut.queue_full && dut.queue_pop) begin
          full_pops++;
        end
      end
      if (part_written) begin
        written++;
      end
      deepest = int'(queue_depth) > deepest ? int'(queue_depth) : deepest;
    end
  end

  task automatic reset_all();
    rst_n = 1'b0;
    for (int a = 0; a < 128; a++) begin
      u_rf.memory[a] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      expected[i] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    pushed = 0;
    written = 0;
    full_pops = 0;
    deepest = 0;
  endtask

  task automatic push_part(input int slot, input int local_row);
    logic [29:0] value;
    value = 30'($urandom());
    part_valid = 1'b1;
    part_slot = 3'(slot);
    part_local = 5'(local_row);
    part_value = value;
    expected[32*slot + local_row] ^= value;
  endtask

  function automatic bit memory_matches();
    bit same;
    same = 1'b1;
    for (int i = 0; i < 256; i++) begin
      logic [29:0] stored;
      stored = u_rf.memory[i / 2][30*(i % 2) +: 30];
      if (stored != expected[i]) begin
        $display("FAIL %0d: syndrome (%0d, %0d) is %h, expected %h", cycle, i / 32, i % 32, stored, expected[i]);
        same = 1'b0;
      end
    end
    return same;
  endfunction

  task automatic settle();
    part_valid = 1'b0;
    own_valid = 1'b0;
    issue_request = 1'b0;
    repeat (40) @(negedge clk);
    check(word_valid == 1'b0, "column words left untaken");
    check(dut.queue_empty, "row parts left in the queue");
    check(written == pushed, $sformatf("%0d row parts written, %0d pushed", written, pushed));
    check(memory_matches(), "register file differs");
  endtask

  // issue reads in every cycle, own updates into slot 2 every fourth cycle,
  // the 16 column words of slot 1 and its 32 row parts, one every 8 cycles
  task automatic test_priority();
    int words;
    int parts;
    logic [59:0] column_words [16];
    reset_all();
    words = 0;
    parts = 0;
    // the words are written ahead of the row parts that fall into them
    for (int k = 0; k < 16; k++) begin
      column_words[k] = {$urandom(), $urandom()};
      expected[32 + 2*k] = column_words[k][29:0];
      expected[32 + 2*k + 1] = column_words[k][59:30];
    end
    issue_request = 1'b1;
    issue_slot = 3'd3;
    for (int t = 0; t < 400; t++) begin
      // column words of slot 1, one offered until it is taken
      if (took_word) begin
        words++;
      end
      if (words < 16) begin
        if (!word_valid || took_word) begin
          word_valid = 1'b1;
          word_slot = 3'd1;
          word_index = 4'(words);
          word_data = column_words[words];
        end
      end else begin
        word_valid = 1'b0;
      end
      // row parts of slot 1 follow its words in the stream
      part_valid = 1'b0;
      if (t >= 8 && t % 8 == 0 && parts < 32) begin
        push_part(1, parts);
        parts++;
      end
      own_valid = t % 4 == 1;
      if (own_valid) begin
        own_slot = 3'd2;
        own_local = 5'($urandom_range(31));
        own_value = 30'($urandom());
        expected[64 + int'(own_local)] ^= own_value;
      end
      issue_local = 5'($urandom_range(31));
      @(negedge clk);
    end
    check(parts == 32, "not every row part was offered");
    settle();
  endtask

  // own updates hold the port for eight cycles while row parts fill the
  // queue, then a row part in every cycle for 16 more
  task automatic test_fullpop();
    reset_all();
    for (int t = 0; t < 24; t++) begin
      own_valid = t < 8;
      if (own_valid) begin
        own_slot = 3'd2;
        own_local = 5'(t);
        own_value = 30'($urandom());
        expected[64 + t] ^= own_value;
      end
      push_part(4, t);
      @(negedge clk);
    end
    check(full_pops > 0, "no push met a full queue that popped");
    settle();
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "priority";
    end
    @(negedge clk);
    if (name == "priority") begin
      test_priority();
    end else if (name == "fullpop") begin
      test_fullpop();
    end else begin
      check(1'b0, $sformatf("no test %s", name));
    end
    $display("%s: %0d row parts pushed, %0d written, queue up to %0d, %0d pushes into a full queue that popped",
             name, pushed, written, deepest, full_pops);
    if (errors == 0) begin
      $display("PASS syn_mem_tb %s", name);
    end else begin
      $display("FAIL syn_mem_tb %s: %0d errors", name, errors);
    end
    $finish;
  end

endmodule

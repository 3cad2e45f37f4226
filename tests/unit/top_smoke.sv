`timescale 1ns / 1ps

module top_smoke;

  localparam real PERIOD = 0.889;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_FAIL = 12'h010;
  localparam logic [11:0] PARAM = 12'h014;
  localparam logic [11:0] BLOCKS_IN = 12'h040;
  localparam logic [11:0] BLOCKS_OUT = 12'h044;
  localparam logic [11:0] FORCED_SLIDES = 12'h04c;
  localparam logic [11:0] CLEAN_SLIDES = 12'h050;
  localparam logic [11:0] IN_STALLS = 12'h058;
  localparam logic [11:0] CYCLES = 12'h060;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic         rst_n;
  logic         axil_rst_n;
  logic         in_valid;
  logic         in_sob;
  logic         in_ready;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_sob;
  logic         out_ready;
  logic [255:0] out_data;
  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic         bvalid;
  logic         bready;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic         rready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         axil_clk;
  logic [15:0]  scan_out;

  fec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .in_valid      (in_valid),
    .in_sob        (in_sob),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_sob       (out_sob),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr (awaddr),
    .s_axil_awprot (3'd0),
    .s_axil_wvalid (wvalid),
    .s_axil_wready (wready),
    .s_axil_wdata  (wdata),
    .s_axil_wstrb  (4'hf),
    .s_axil_bvalid (bvalid),
    .s_axil_bready (bready),
    .s_axil_bresp  (bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr (araddr),
    .s_axil_arprot (3'd0),
    .s_axil_rvalid (rvalid),
    .s_axil_rready (rready),
    .s_axil_rdata  (rdata),
    .s_axil_rresp  (rresp),
    .axil_clk_o    (axil_clk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0d: %s", cycle, message);
  endtask

  // AXI4-Lite master on the forwarded clock
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    address_done = 0;
    data_done = 0;
    @(posedge axil_clk);
    #0.1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      address_done = address_done || awready;
      data_done = data_done || wready;
      #0.1;
      awvalid = !address_done;
      wvalid = !data_done;
    end
    bready = 1'b1;
    do @(posedge axil_clk); while (!bvalid);
    if (bresp != 2'b00) fail("write response not OKAY");
    #0.1;
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge axil_clk);
    #0.1;
    arvalid = 1'b1;
    araddr = address;
    do @(posedge axil_clk); while (!arready);
    #0.1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
    if (rresp != 2'b00) fail("read response not OKAY");
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", name, data, value));
    else $display("read %s = %08h", name, data);
  endtask

  // read and write of CTRL accepted in one axil_clk cycle
  task automatic read_write_together(input logic [31:0] value, output logic [31:0] data);
    @(posedge axil_clk);
    #0.1;
    arvalid = 1'b1;
    araddr = CTRL;
    awvalid = 1'b1;
    awaddr = CTRL;
    wvalid = 1'b1;
    wdata = value;
    @(posedge axil_clk);
    if (!(arready && awready && wready)) fail("read and write not accepted together");
    #0.1;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
    #0.1;
    rready = 1'b0;
    bready = 1'b0;
  endtask

  // ingress words: {in_valid, in_sob, in_data}
  logic [257:0] words [$];
  logic [255:0] expected [$];
  bit           stream_started;
  bit           stream_done;
  longint       stall_cycles;
  longint       stall_from;

  initial begin
    in_valid = 1'b0;
    in_sob = 1'b0;
    in_data = '0;
    stall_cycles = 0;
    stream_done = 0;
    wait (stream_started);
    @(posedge clk);
    #0.1;
    for (int index = 0; index < words.size(); ) begin
      {in_valid, in_sob, in_data} = words[index];
      @(posedge clk);
      if (in_valid && !in_ready && cycle >= stall_from) stall_cycles++;
      if (!in_valid || in_ready) index++;
      #0.1;
    end
    in_valid = 1'b0;
    stream_done = 1;
  end

  // egress check and block timing
  int     out_rows = 0;
  longint block_cycle [$];
  int     out_random = 0;
  bit     check_data = 1;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (check_data && out_rows < expected.size() && out_data !== expected[out_rows]) begin
        fail($sformatf("row %0d of block %0d differs", out_rows % 256, out_rows / 256));
      end
      if (out_sob !== (out_rows % 256 == 0)) fail($sformatf("out_sob wrong on row %0d", out_rows));
      if (out_sob) block_cycle.push_back(cycle);
      out_rows++;
    end
    #0.1;
    out_ready = out_random == 0 || $urandom_range(99) >= out_random;
  end

  // crossbar scoreboard: every message taken at a source leaves at its destination once
  logic [16:0] in_flight [8][$];
  int          messages = 0;

  // A message into a granted slot, or a flip into a slot that has started
  // to drain, breaks the scheduler's hazard rules.
  logic [7:0] drained = 8'd0;

  always @(posedge clk) begin
    if (dut.sch_drain) drained[dut.sch_drain_slot] <= 1'b1;
    if (dut.ing_valid && dut.ing_row == 8'd0) drained[dut.ing_slot] <= 1'b0;
    for (int part = 0; part < 8; part++) begin
      if (dut.xo_valid[part] && dut.xo_ready[part]) begin
        in_flight[dut.xo_dest[part]].push_back({dut.xo_slot[part], dut.xo_row[part], dut.xo_pos[part]});
        messages++;
        if (dut.sch_grant[dut.xo_slot[part]]) fail($sformatf("message into granted slot %0d", dut.xo_slot[part]));
        if (dut.xo_pos[part][8] && drained[dut.xo_slot[part]]) fail($sformatf("flip into drained slot %0d", dut.xo_slot[part]));
      end
    end
    for (int part = 0; part < 8; part++) begin
      if (dut.xi_valid[part] && dut.xi_ready[part]) begin
        int found;
        found = -1;
        foreach (in_flight[part][index]) begin
          if (found < 0 && in_flight[part][index] == {dut.xi_slot[part], dut.xi_row[part], dut.xi_pos[part]}) begin
            found = index;
          end
        end
        if (found < 0) fail($sformatf("message at partition %0d was never sent", part));
        else in_flight[part].delete(found);
      end
    end
  end

  // latency of the first message after a quiet spell, from the top taking
  // it to the landed count moving
  int          lone_count = 0;
  int          lone_worst = 0;
  bit          lone_active = 0;
  int          lone_age;
  logic [2:0]  lone_dest;
  logic [2:0]  lone_slot;
  logic [7:0]  lone_landed;
  longint      last_taken = -100;

  always @(posedge clk) begin
    int taken;
    bit same;
    taken = 0;
    same = 0;
    for (int part = 0; part < 8; part++) begin
      if (dut.xo_valid[part] && dut.xo_ready[part]) begin
        taken++;
        same |= dut.xo_dest[part] == lone_dest && dut.xo_slot[part] == lone_slot;
      end
    end
    if (lone_active) begin
      lone_age++;
      if (dut.sts_landed[lone_dest][8*lone_slot +: 8] != lone_landed) begin
        lone_active = 0;
        lone_count++;
        if (lone_age > lone_worst) lone_worst = lone_age;
      end else if (same || lone_age > 40) begin
        lone_active = 0;
      end
    end else if (taken == 1 && cycle - last_taken > 40) begin
      for (int part = 0; part < 8; part++) begin
        if (dut.xo_valid[part] && dut.xo_ready[part]) begin
          lone_active = 1;
          lone_age = 0;
          lone_dest = dut.xo_dest[part];
          lone_slot = dut.xo_slot[part];
          lone_landed = dut.sts_landed[lone_dest][8*lone_slot +: 8];
        end
      end
    end
    if (taken != 0) last_taken = cycle;
  end

  function automatic logic [255:0] random_row();
    logic [255:0] row;
    for (int index = 0; index < 8; index++) row[32*index +: 32] = $urandom;
    return row;
  endfunction

  task automatic random_blocks(input int count);
    for (int block = 0; block < count; block++) begin
      for (int row = 0; row < 256; row++) begin
        logic [255:0] data;
        data = random_row();
        words.push_back({1'b1, row == 0, data});
        expected.push_back(data);
      end
    end
  endtask

  logic [257:0] file_words [16384];
  logic [255:0] file_rows [16384];

  task automatic load_case(input string name, input int word_count, input int row_count);
    $readmemh({name, ".in.hex"}, file_words, 0, word_count - 1);
    $readmemh({name, ".out.hex"}, file_rows, 0, row_count - 1);
    for (int index = 0; index < word_count; index++) words.push_back(file_words[index]);
    for (int index = 0; index < row_count; index++) expected.push_back(file_rows[index]);
  endtask

  task automatic wait_rows(input int rows, input int limit);
    int waited;
    waited = 0;
    while (out_rows < rows && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (out_rows < rows) fail($sformatf("only %0d of %0d rows left the tile", out_rows, rows));
  endtask

  task automatic report_blocks(input int first, input int last);
    longint total;
    longint worst;
    total = 0;
    worst = 0;
    for (int block = first; block < last; block++) begin
      longint gap;
      gap = block_cycle[block + 1] - block_cycle[block];
      total += gap;
      if (gap > worst) worst = gap;
    end
    $display("FIGURE block_cycles %0.2f (blocks %0d to %0d, worst %0d)", real'(total) / (last - first), first, last, worst);
    if (worst > 256) fail("egress slower than one block per 256 cycles");
  endtask

  string test;
  string case_name;
  int    case_words;
  int    case_rows;

  initial begin
    logic [31:0] data;
    logic [31:0] first;

    if (!$value$plusargs("test=%s", test)) test = "case";
    void'($value$plusargs("out_random=%d", out_random));
    stream_started = 0;
    stall_from = 0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    araddr = '0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (12) @(posedge clk);

    case (test)
      "case": begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "tests/cases/clean";
        void'($value$plusargs("words=%d", case_words));
        void'($value$plusargs("rows=%d", case_rows));
        load_case(case_name, case_words, case_rows);
        stream_started = 1;
        wait_rows(case_rows, 40000);
        repeat (400) @(posedge clk);
        axil_read(BLOCKS_OUT, data);
        $display("read BLOCKS_OUT = %0d", data);
        if (data < case_rows / 256) fail("fewer blocks out than the case expects");
        axil_read(CLEAN_SLIDES, data);
        $display("read CLEAN_SLIDES = %0d", data);
        axil_read(FORCED_SLIDES, data);
        $display("read FORCED_SLIDES = %0d", data);
      end

      "throughput": begin
        axil_write(CTRL, 32'd0);
        random_blocks(24);
        stall_from = cycle + 9 * 256 + 64;
        stream_started = 1;
        wait_rows(16 * 256, 20000);
        wait (stream_done);
        repeat (100) @(posedge clk);
        report_blocks(8, 15);
        $display("FIGURE in_stall_cycles %0d (from block 9 on)", stall_cycles);
        if (stall_cycles != 0) fail("ingress stalled at line rate with the window full");
        expect_read(BLOCKS_OUT, 32'd17, "BLOCKS_OUT");
        expect_read(FORCED_SLIDES, 32'd17, "FORCED_SLIDES");
        expect_read(STATUS, 32'h170, "STATUS");
      end

      "backpressure": begin
        axil_write(CTRL, 32'd0);
        random_blocks(14);
        stream_started = 1;
        wait_rows(7 * 256, 40000);
        wait (stream_done);
        repeat (200) @(posedge clk);
        expect_read(BLOCKS_OUT, 32'd7, "BLOCKS_OUT");
        axil_read(IN_STALLS, data);
        $display("read IN_STALLS = %0d", data);
      end

      "resets": begin
        void'($value$plusargs("words=%d", case_words));
        void'($value$plusargs("rows=%d", case_rows));
        load_case("tests/cases/clean", case_words, case_rows);
        stream_started = 1;
        repeat (1200) @(posedge clk);
        #0.1;
        axil_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.1;
        axil_rst_n = 1'b1;
        expect_read(CTRL, 32'd1, "CTRL after the AXI reset");
        wait (stream_done);
        repeat (300) @(posedge clk);
        wait_rows(case_rows, 20000);
        expect_read(BLOCKS_IN, 32'd12, "BLOCKS_IN after the AXI reset");
        #0.1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("ready or valid high during the core reset");
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        expect_read(ID, 32'h5FEC0001, "ID after the core reset");
        expect_read(BLOCKS_IN, 32'd0, "BLOCKS_IN after the core reset");
        expect_read(STATUS, 32'd0, "STATUS after the core reset");
        expect_read(CTRL, 32'd1, "CTRL after the core reset");
      end

      "traffic": begin
        check_data = 0;
        random_blocks(20);
        stream_started = 1;
        wait (stream_done);
        repeat (2000) @(posedge clk);
        for (int part = 0; part < 8; part++) begin
          if (in_flight[part].size() != 0) fail($sformatf("%0d messages to partition %0d not delivered", in_flight[part].size(), part));
        end
        axil_read(12'h054, data);
        $display("messages through the crossbar: %0d, grant changes %0d", messages, data);
        if (messages < 100) fail("too few messages for a crossbar test");
        expect_read(BLOCKS_OUT, 32'd13, "BLOCKS_OUT");
      end

      "axil": begin
        expect_read(ID, 32'h5FEC0001, "ID");
        expect_read(PARAM, 32'd64, "PARAM");
        expect_read(CTRL, 32'd1, "CTRL");
        axil_write(CTRL, 32'd0);
        expect_read(CTRL, 32'd0, "CTRL after write");
        read_write_together(32'd1, data);
        if (data !== 32'd0) fail($sformatf("read with a write in the same cycle returned %08h", data));
        expect_read(CTRL, 32'd1, "CTRL after the joint write");
        axil_read(CYCLES, first);
        axil_read(CYCLES, data);
        $display("CYCLES %0d then %0d", first, data);
        if (data <= first) fail("CYCLES does not count");

        // BIST with the window empty
        axil_write(CTRL, 32'h3);
        repeat (4) @(posedge clk);
        if (in_ready !== 1'b0) fail("in_ready high while BIST runs");
        do axil_read(STATUS, data); while (!data[2]);
        $display("read STATUS after BIST = %08h", data);
        axil_read(BIST_FAIL, data);
        $display("read BIST_FAIL = %08h", data);

        axil_write(CTRL, 32'd0);
        random_blocks(3);
        stream_started = 1;
        wait (stream_done);
        repeat (300) @(posedge clk);
        expect_read(BLOCKS_IN, 32'd3, "BLOCKS_IN");
        axil_read(STATUS, data);
        $display("read STATUS = %08h", data);
        if (!data[8]) fail("STATUS.framed not set");
        axil_read(12'h100 + 12'h40 * 3, data);
        $display("read PART_CNT p3 n0 = %0d", data);
        axil_read(12'h100 + 12'h40 * 6 + 12'h4 * 8, data);
        $display("read PART_CNT p6 n8 = %0d", data);
        axil_write(CTRL, 32'h4);
        expect_read(BLOCKS_IN, 32'd0, "BLOCKS_IN after cnt_clear");
      end

      default: fail({"unknown test ", test});
    endcase

    if (lone_count != 0) $display("FIGURE lone_message_cycles %0d (worst of %0d messages)", lone_worst, lone_count);
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s with %0d errors", test, errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module top_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS = 11;

  // Cycles are counted from the first clk edge at which both resets are
  // sampled low. Ready, valid and the responses are judged from cycle 6 on,
  // through the reset and the release. The AXI clock keeps running early in
  // a reset and must be held low only from cycle 10, so axil_clk_o is judged
  // from there.
  localparam int OUTPUT_CYCLE = 6;
  localparam int CLOCK_CYCLE = 10;
  localparam int RUN_CYCLES = RESET_CYCLES + CHECK_CYCLES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sob = 1'b0;
  logic [255:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b1;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          in_ready;
  wire          out_valid;
  wire          out_sob;
  wire [255:0]  out_data;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire [1:0]    s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire [31:0]   s_axil_rdata;
  wire [1:0]    s_axil_rresp;
  wire          axil_clk_o;
  wire [15:0]   scan_out;

  fec_top dut (.*);

  always #0.5 clk = ~clk;

  // every output but the data buses and scan_out
  wire [CONTROLS-1:0] unknown = {
    ^in_ready === 1'bx,
    ^out_valid === 1'bx,
    ^out_sob === 1'bx,
    ^s_axil_awready === 1'bx,
    ^s_axil_wready === 1'bx,
    ^s_axil_bvalid === 1'bx,
    ^s_axil_bresp === 1'bx,
    ^s_axil_arready === 1'bx,
    ^s_axil_rvalid === 1'bx,
    ^s_axil_rresp === 1'bx,
    ^axil_clk_o === 1'bx
  };

  function automatic string control_name(int index);
    case (index)
      10: return "in_ready";
      9: return "out_valid";
      8: return "out_sob";
      7: return "s_axil_awready";
      6: return "s_axil_wready";
      5: return "s_axil_bvalid";
      4: return "s_axil_bresp";
      3: return "s_axil_arready";
      2: return "s_axil_rvalid";
      1: return "s_axil_rresp";
      default: return "axil_clk_o";
    endcase
  endfunction

  function automatic int judged_from(int index);
    return index == 0 ? CLOCK_CYCLE : OUTPUT_CYCLE;
  endfunction

  int failures = 0;
  int reads_done = 0;
  int window_start [CONTROLS];
  int unknown_cycles [CONTROLS];
  int judged [CONTROLS];
  int last_cycle = -1;

  task automatic close_window(int index, int cycle);
    if (window_start[index] >= 0) begin
      $display("ERROR %s unknown in cycles %0d to %0d", control_name(index), window_start[index], cycle);
      window_start[index] = -1;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, input logic check_value, input logic [31:0] value);
    int waited;

    @(posedge axil_clk_o);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk_o);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 20);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    if (waited >= 20) begin
      $display("ERROR read 0x%03h: no address handshake in 20 AXI cycles (arready %b)", address, s_axil_arready);
      failures++;
      return;
    end

    waited = 0;
    do begin
      @(posedge axil_clk_o);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < 20);
    if (waited >= 20) begin
      $display("ERROR read 0x%03h: no read data in 20 AXI cycles (rvalid %b)", address, s_axil_rvalid);
      failures++;
    end else if (^{s_axil_rdata, s_axil_rresp} === 1'bx) begin
      $display("ERROR read 0x%03h: data %h, response %b", address, s_axil_rdata, s_axil_rresp);
      failures++;
    end else if (check_value && s_axil_rdata !== value) begin
      $display("ERROR read 0x%03h: data %h, reset value %h", address, s_axil_rdata, value);
      failures++;
    end else begin
      $display("read 0x%03h: %h", address, s_axil_rdata);
    end
    #0.1;
    s_axil_rready = 1'b0;
    reads_done++;
  endtask

  task automatic report();
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      close_window(index, last_cycle);
    end
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_cycles[index] != 0) begin
        $display("ERROR %s unknown in %0d of %0d cycles judged from cycle %0d", control_name(index),
                 unknown_cycles[index], judged[index], judged_from(index));
        failures++;
      end
    end
    $display("fec_top: %0d control outputs judged from cycle %0d (axil_clk_o from %0d) to %0d, resets released at %0d, %0d AXI reads, %0d errors",
             CONTROLS, OUTPUT_CYCLE, CLOCK_CYCLE, last_cycle, RESET_CYCLES, reads_done, failures);
    $finish;
  endtask

  // a read that never completes must not hang the run
  initial begin
    #(2 * RUN_CYCLES);
    $display("ERROR time-out after %0d cycles", 2 * RUN_CYCLES);
    failures++;
    report();
  end

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      window_start[index] = -1;
      unknown_cycles[index] = 0;
      judged[index] = 0;
    end

    fork
      begin
        // both resets at the specification's minimum length
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;

        repeat (20) @(posedge clk);
        axil_read(12'h000, 1'b1, 32'h5FEC0001);
        axil_read(12'h004, 1'b1, 32'h00000001);
        axil_read(12'h008, 1'b0, '0);
        axil_read(12'h010, 1'b0, '0);
        axil_read(12'h014, 1'b0, '0);
        axil_read(12'h040, 1'b0, '0);
        axil_read(12'h060, 1'b0, '0);
        axil_read(12'h064, 1'b0, '0);
        axil_read(12'h100, 1'b0, '0);
        axil_read(12'h2D4, 1'b0, '0);
      end

      // cycle n is seen at the falling edge after clk edge n + 1
      for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
        @(negedge clk);
        last_cycle = cycle;
        for (int index = 0; index < CONTROLS; index++) begin
          if (cycle < judged_from(index)) begin
            continue;
          end
          judged[index]++;
          if (unknown[index]) begin
            if (window_start[index] < 0) begin
              window_start[index] = cycle;
            end
            unknown_cycles[index]++;
          end else begin
            close_window(index, cycle - 1);
          end
        end
      end
    join
    report();
  end

endmodule

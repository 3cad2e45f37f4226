`timescale 1ns/1ps

module part_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int CONTROLS = 12;

  // Cycles are counted from the first clk edge at which rst_n is sampled
  // low, and the outputs are judged from cycle 6 on, through the reset and
  // the release.
  localparam int OUTPUT_CYCLE = 6;
  localparam int RUN_CYCLES = RESET_CYCLES + CHECK_CYCLES;
  localparam int COUNTER_CYCLE = RESET_CYCLES + 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   part_id = 3'd5;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic         ing_valid = 1'b0;
  logic [7:0]   ing_row = '0;
  logic [2:0]   ing_slot = '0;
  logic [255:0] ing_data = '0;
  logic         egr_ready = 1'b1;
  logic         xo_ready = 1'b1;
  logic         xi_valid = 1'b0;
  logic [2:0]   xi_slot = '0;
  logic [4:0]   xi_row = '0;
  logic [8:0]   xi_pos = '0;
  logic [7:0]   sch_grant = '0;
  logic [7:0]   sch_live = '0;
  logic         sch_drain = 1'b0;
  logic [2:0]   sch_drain_slot = '0;
  logic         cfg_decode_en = 1'b1;
  logic         cfg_clear = 1'b0;
  logic [3:0]   cfg_cnt_sel = '0;
  logic         bist_start = 1'b0;

  wire [3:0]    scan_out;
  wire          egr_valid;
  wire [31:0]   egr_data;
  wire          xo_valid;
  wire [2:0]    xo_dest;
  wire [2:0]    xo_slot;
  wire [4:0]    xo_row;
  wire [8:0]    xo_pos;
  wire          xi_ready;
  wire [7:0]    sts_nz;
  wire [7:0]    sts_quiet;
  wire [7:0]    sts_row_done;
  wire [7:0]    sts_col_done;
  wire [63:0]   sts_landed;
  wire          sts_idle;
  wire [31:0]   cnt_data;
  wire          bist_busy;
  wire          bist_done;
  wire [2:0]    bist_fail;

  fec_part dut (.*);

  always #0.5 clk = ~clk;

  // every output but the data buses (egr_data, the xo_ message, cnt_data) and scan_out
  wire [CONTROLS-1:0] unknown = {
    ^egr_valid === 1'bx,
    ^xo_valid === 1'bx,
    ^xi_ready === 1'bx,
    ^sts_nz === 1'bx,
    ^sts_quiet === 1'bx,
    ^sts_row_done === 1'bx,
    ^sts_col_done === 1'bx,
    ^sts_landed === 1'bx,
    ^sts_idle === 1'bx,
    ^bist_busy === 1'bx,
    ^bist_done === 1'bx,
    ^bist_fail === 1'bx
  };

  function automatic string control_name(int index);
    case (index)
      11: return "egr_valid";
      10: return "xo_valid";
      9: return "xi_ready";
      8: return "sts_nz";
      7: return "sts_quiet";
      6: return "sts_row_done";
      5: return "sts_col_done";
      4: return "sts_landed";
      3: return "sts_idle";
      2: return "bist_busy";
      1: return "bist_done";
      default: return "bist_fail";
    endcase
  endfunction

  int failures = 0;
  int window_start [CONTROLS];
  int unknown_cycles [CONTROLS];

  task automatic close_window(int index, int cycle);
    if (window_start[index] >= 0) begin
      $display("ERROR %s unknown in cycles %0d to %0d", control_name(index), window_start[index], cycle);
      window_start[index] = -1;
    end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      window_start[index] = -1;
      unknown_cycles[index] = 0;
    end

    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end

      // cycle n is seen at the falling edge after clk edge n + 1
      for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
        @(negedge clk);
        for (int index = 0; index < CONTROLS && cycle >= OUTPUT_CYCLE; index++) begin
          if (unknown[index]) begin
            if (window_start[index] < 0) begin
              window_start[index] = cycle;
            end
            unknown_cycles[index]++;
          end else begin
            close_window(index, cycle - 1);
          end
        end

        // counters are read through cnt_data two cycles after the select
        if (cycle >= COUNTER_CYCLE && cycle < COUNTER_CYCLE + 16 * 4) begin
          if ((cycle - COUNTER_CYCLE) % 4 == 0) begin
            cfg_cnt_sel = 4'((cycle - COUNTER_CYCLE) / 4);
          end else if ((cycle - COUNTER_CYCLE) % 4 == 3 && ^cnt_data === 1'bx) begin
            $display("ERROR counter %0d reads %h", cfg_cnt_sel, cnt_data);
            failures++;
          end
        end
      end
    join

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      close_window(index, RUN_CYCLES - 1);
    end
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_cycles[index] != 0) begin
        $display("ERROR %s unknown in %0d of %0d cycles judged from cycle %0d", control_name(index),
                 unknown_cycles[index], RUN_CYCLES - OUTPUT_CYCLE, OUTPUT_CYCLE);
        failures++;
      end
    end
    $display("fec_part: %0d control outputs judged from cycle %0d to %0d, reset released at %0d, 16 counters read, %0d errors",
             CONTROLS, OUTPUT_CYCLE, RUN_CYCLES - 1, RESET_CYCLES, failures);
    $finish;
  end

endmodule

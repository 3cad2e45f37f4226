`timescale 1ns/1ps

module scan_tb;

  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  `include "sizes.svh"

  localparam int SHIFTS = LONGEST + MARGIN;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [SHIFTS + 1];
  logic [CHAINS-1:0] observed [SHIFTS + 1];
  logic [CHAINS-1:0] recorded [SHIFTS + 1];
  int length [CHAINS];
  bit inverted [CHAINS];

  `include "dut.svh"

  // shift clock, 125 MHz
  always #4 clk = ~clk;

  initial begin
    int seed;
    string record;
    string against;
    bit unknown_start;
    bit flushing;
    bit settled;
    int flushed;
    int unflushed;
    string note;
    string polarity;
    int failures;
    int correct;
    int complements;
    int first_mismatch;
    logic expected;

    `include "expect.svh"

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Bit n of a pattern is taken at rising edge n + 1, and observed[n]
    // holds scan_out after n rising edges. Both are read and applied 2 ns
    // after a falling edge, because the flop models may show their new
    // state at either edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[0][chain] = 1'($urandom);
    end
    scan_in = pattern[0];
    observed[0] = 'x;
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      #2;
      observed[shift] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[shift][chain] = 1'($urandom);
      end
      scan_in = pattern[shift];
    end

    if ($value$plusargs("record=%s", record)) begin
      $writememb(record, observed);
    end

    // The chain is flushed when scan_out stops depending on the start state.
    // A four-state run starts unknown, and a two-state run is compared with
    // a recorded run from the opposite start state.
    if ($value$plusargs("against=%s", against)) begin
      $readmemb(against, recorded);
    end
    unknown_start = $test$plusargs("unknown_start");
    flushing = against != "" || unknown_start;

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      correct = 0;
      complements = 0;
      first_mismatch = -1;
      for (int shift = length[chain]; shift <= SHIFTS; shift++) begin
        expected = pattern[shift - length[chain]][chain] ^ inverted[chain];
        if (observed[shift][chain] === expected) begin
          correct++;
        end else begin
          complements += observed[shift][chain] === !expected;
          if (first_mismatch < 0) begin
            first_mismatch = shift;
          end
        end
      end

      flushed = 0;
      unflushed = 0;
      for (int shift = 1; flushing && shift <= SHIFTS; shift++) begin
        if (unknown_start) begin
          settled = observed[shift][chain] === 1'b0 || observed[shift][chain] === 1'b1;
        end else begin
          settled = observed[shift][chain] === recorded[shift][chain];
        end
        if (!settled) begin
          flushed = shift + 1;
        end else if (shift < length[chain]) begin
          unflushed++;
        end
      end

      // string operands of ?: come out padded or empty in Icarus
      polarity = "true";
      if (inverted[chain]) begin
        polarity = "inverted";
      end
      note = "";
      if (flushing) begin
        note = $sformatf(", flushed after %0d shifts", flushed);
      end
      $display("chain %0d: %0d flops, %s, %0d of %0d bits as predicted, %0d complemented%s", chain, length[chain],
               polarity, correct, SHIFTS + 1 - length[chain], complements, note);
      if (correct != SHIFTS + 1 - length[chain] || length[chain] == 0) begin
        failures++;
        if (first_mismatch >= 0) begin
          $display("chain %0d: first mismatch after %0d shifts", chain, first_mismatch);
        end
      end else if (flushing && (flushed != length[chain] || unflushed != 0)) begin
        failures++;
      end
    end

    $display("scan shift: %0d of %0d chains fail", failures, CHAINS);
    $finish;
  end

endmodule

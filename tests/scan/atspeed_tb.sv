`timescale 1ns/1ps

module atspeed_tb;

  localparam int MARGIN = 64;
  localparam realtime CORE_HIGH = 0.444;
  localparam realtime CORE_LOW = 0.445;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

  `include "sizes.svh"

  localparam int SHIFTS = LONGEST + MARGIN;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] loaded [LONGEST];
  logic [CHAINS-1:0] unloaded [SHIFTS + 1];
  logic [CHAINS-1:0] observed [SHIFTS + 1];
  logic [CHAINS-1:0] recorded [SHIFTS + 1];
  int length [CHAINS];
  bit inverted [CHAINS];

  `include "dut.svh"
  `include "atspeed.svh"

  // Every flop but the divider takes its new state 100 ps after an edge of
  // either clock, and the divider at the edge itself. The AXI flops therefore
  // sample the core state from before the edge that raises the AXI clock, as
  // they do in the layout with hold met.
  always @(clk or axil_clock) begin
    #0.1;
    atspeed_pkg::update = 1'b1;
    #0.05;
    atspeed_pkg::update = 1'b0;
  end

  // AXI clock edges at the mux output
  int rising = 0;

  always @(posedge axil_clock) begin
    rising++;
  end

  // one shift cycle at 125 MHz, with scan_in changed 2 ns after the falling edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #2;
    clk = 1'b1;
    #4;
    clk = 1'b0;
    #2;
  endtask

  // force and release at once, which leaves the state set until the next edge
  task automatic set_divider_high(output logic shown);
    force `SOURCE_STATE = SOURCE_HIGH;
    release `SOURCE_STATE;
    #0.5;
    shown = divider;
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = 1'($urandom);
    end
    return bits;
  endfunction

  initial begin
    int seed;
    int pulses;
    string mode;
    string record;
    string against;
    int failures;
    int mark;
    int transition_edges;
    int capture_edges;
    int return_edges;
    logic set_high;
    logic divider_after_shift;
    logic [AXI_FLOPS-1:0] expected_load;
    logic [AXI_FLOPS-1:0] after_shift;
    logic [AXI_FLOPS-1:0] before_capture;
    logic [AXI_FLOPS-1:0] captured;
    logic [AXI_FLOPS-1:0] reference;
    int load_errors;
    int transition_changes;
    int capture_changes;
    int axi_differences;
    int other_differences;
    int unload_errors;
    int care_errors;
    logic [COUNT_BITS-1:0] count;
    int counted_edges;
    int place;
    int care_index;

    `include "expect.svh"

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pulses = 2;
    void'($value$plusargs("pulses=%d", pulses));
    if (pulses < 2 || pulses % 2 != 0) begin
      $display("atspeed: %0d capture pulses, an even number is needed", pulses);
      $finish;
    end

    // The read wait count stops at 0, so it shows a late AXI edge only while
    // fewer edges than its load are expected.
    if (pulses / 2 >= COUNT_LOAD) begin
      $display("atspeed: %0d capture pulses, %s counts fewer than %0d AXI edges", pulses, COUNT_NAME, COUNT_LOAD);
      $finish;
    end

    mode = "natural";
    void'($value$plusargs("divider=%s", mode));
    if (mode != "natural" && mode != "before" && mode != "after") begin
      $display("atspeed: unknown divider mode %s", mode);
      $finish;
    end
    failures = 0;
    set_high = 1'bx;

    // Load. The divider state is set high either in the last shift cycle,
    // before its rising edge, or after that edge, which the hold by scan_en
    // cannot undo.
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      loaded[cycle] = random_bits();
      for (int flop = 0; flop < CARE_FLOPS; flop++) begin
        if (cycle == LONGEST - 1 - care_position[flop]) begin
          loaded[cycle][care_chain[flop]] = care_scan_bit[flop];
        end
      end
      if (cycle == LONGEST - 1 && mode == "before") begin
        set_divider_high(set_high);
      end
      shift(loaded[cycle]);
    end
    if (mode == "after") begin
      set_divider_high(set_high);
    end
    divider_after_shift = divider;
    after_shift = axi_shown;

    // the known state of the AXI flops after the load
    for (int flop = 0; flop < AXI_FLOPS; flop++) begin
      expected_load[flop] = loaded[LONGEST - 1 - axi_position[flop]][axi_chain[flop]] ^ axi_loaded_parity[flop];
    end
    load_errors = 0;
    for (int flop = 0; flop < AXI_FLOPS; flop++) begin
      if (after_shift[flop] !== expected_load[flop]) begin
        load_errors++;
        if (load_errors <= 5) begin
          $display("load: %s shows %b, the pattern gives %b", axi_name[flop], after_shift[flop], expected_load[flop]);
        end
      end
    end

    // care bits
    care_errors = 0;
    for (int flop = 0; flop < CARE_FLOPS; flop++) begin
      if (care_state[flop] !== care_value[flop]) begin
        care_errors++;
        $display("care: %s holds %b, the pattern gives %b", care_name[flop], care_state[flop], care_value[flop]);
      end
    end

    // shift to capture
    mark = rising;
    scan_en = 1'b0;
    #2;
    transition_edges = rising - mark;
    before_capture = axi_shown;
    transition_changes = 0;
    for (int flop = 0; flop < AXI_FLOPS; flop++) begin
      if (before_capture[flop] !== after_shift[flop]) begin
        transition_changes++;
        if (transition_changes <= 5) begin
          $display("transition: %s changes from %b to %b", axi_name[flop], after_shift[flop], before_capture[flop]);
        end
      end
    end

    // launch and capture at the core period
    mark = rising;
    repeat (pulses) begin
      clk = 1'b1;
      #CORE_HIGH;
      clk = 1'b0;
      #CORE_LOW;
    end
    capture_edges = rising - mark;

    // capture to shift
    #2;
    mark = rising;
    scan_en = 1'b1;
    #2;
    return_edges = rising - mark;

    // unload
    observed[0] = scan_out;
    for (int cycle = 1; cycle <= SHIFTS; cycle++) begin
      unloaded[cycle] = random_bits();
      shift(unloaded[cycle]);
      observed[cycle] = scan_out;
    end

    // the unload must shift as the chains are traced
    unload_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain]; cycle <= SHIFTS; cycle++) begin
        if (observed[cycle][chain] !== (unloaded[cycle - length[chain] + 1][chain] ^ inverted[chain])) begin
          unload_errors++;
        end
      end
    end

    // captured AXI state, from the unload
    capture_changes = 0;
    for (int flop = 0; flop < AXI_FLOPS; flop++) begin
      place = length[axi_chain[flop]] - 1 - axi_position[flop];
      captured[flop] = observed[place][axi_chain[flop]] ^ axi_unloaded_parity[flop];
      capture_changes += captured[flop] !== after_shift[flop];
    end

    // AXI edges in capture, from the unloaded read wait count
    for (int bit_index = 0; bit_index < COUNT_BITS; bit_index++) begin
      care_index = count_flop[bit_index];
      place = length[care_chain[care_index]] - 1 - care_position[care_index];
      count[bit_index] = observed[place][care_chain[care_index]] ^ care_unloaded_parity[care_index];
    end
    counted_edges = COUNT_LOAD - int'(count);

    if ($value$plusargs("record=%s", record)) begin
      $writememb(record, observed);
    end

    // compare with a reference run of the same pattern
    axi_differences = 0;
    other_differences = 0;
    if ($value$plusargs("against=%s", against)) begin
      $readmemb(against, recorded);
      for (int flop = 0; flop < AXI_FLOPS; flop++) begin
        place = length[axi_chain[flop]] - 1 - axi_position[flop];
        reference[flop] = recorded[place][axi_chain[flop]] ^ axi_unloaded_parity[flop];
        if (captured[flop] !== reference[flop]) begin
          axi_differences++;
          if (axi_differences <= 5) begin
            $display("unload: %s captured %b, the reference run %b", axi_name[flop], captured[flop], reference[flop]);
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle <= SHIFTS; cycle++) begin
          other_differences += observed[cycle][chain] !== recorded[cycle][chain];
        end
      end
      other_differences -= axi_differences;
    end

    $display("divider mode %s, seed %0d, %0d AXI flops, %0d capture pulses", mode, seed, AXI_FLOPS, pulses);
    if (mode != "natural") begin
      $display("divider at the mux input once set high: %b", set_high);
      failures += set_high !== 1'b1;
    end
    $display("divider at the mux input at the end of shift: %b", divider_after_shift);
    failures += divider_after_shift !== 1'b0;
    $display("AXI flops that differ from the loaded pattern: %0d", load_errors);
    failures += load_errors != 0;
    $display("care bits that differ from the pattern: %0d of %0d", care_errors, CARE_FLOPS);
    failures += care_errors != 0;
    $display("AXI clock rising edges from shift to capture: %0d (0 expected)", transition_edges);
    failures += transition_edges != 0;
    $display("AXI flops that change from shift to capture: %0d", transition_changes);
    failures += transition_changes != 0;
    $display("AXI clock rising edges in capture: %0d (%0d expected)", capture_edges, pulses / 2);
    failures += capture_edges != pulses / 2;
    $display("AXI clock rising edges from capture to shift: %0d (0 expected)", return_edges);
    failures += return_edges != 0;
    $display("AXI flops changed by the capture: %0d", capture_changes);
    $display("AXI clock rising edges counted by %s: %0d (%0d expected)", COUNT_NAME, counted_edges, pulses / 2);
    failures += counted_edges != pulses / 2;
    $display("unload bits that differ from the traced shift: %0d", unload_errors);
    failures += unload_errors != 0;
    if (against != "") begin
      $display("unloaded AXI flops that differ from the reference run: %0d of %0d", axi_differences, AXI_FLOPS);
      $display("other unloaded bits that differ from the reference run: %0d", other_differences);
      failures += axi_differences != 0;
      failures += other_differences != 0;
    end
    $display("at-speed capture: %0d checks fail", failures);
    $finish;
  end

endmodule

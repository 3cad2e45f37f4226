module fec_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic axil_at_reset,
  output logic axil_clk,
  output logic axil_low,
  output logic core_rst_n,
  output logic part_rst_n,
  output logic axil_domain_rst_n
);

  // reset synchronisers
  logic axil_sync_n;

  fec_sync u_core_sync (
    .clk      (clk),
    .test_mode(test_mode),
    .d        (rst_n),
    .q        (core_rst_n)
  );

  fec_sync u_axil_sync (
    .clk      (clk),
    .test_mode(test_mode),
    .d        (axil_rst_n),
    .q        (axil_sync_n)
  );

  // reset pipeline to the partitions
  logic part_rst_stage;

  always_ff @(posedge clk) begin
    part_rst_stage <= core_rst_n;
    part_rst_n <= part_rst_stage;
  end

  // divider
  // A core reset stops the AXI clock after two AXI edges in reset at which every AXI register
  // already held its reset value, so no start state can stop it before the domain is reset.
  // The first cycle after the release also holds the divider, to give it a known phase.
  logic [2:0] stretch;
  logic       hold;
  logic       divider;
  logic       axil_rise;
  logic [1:0] reset_edges;
  logic       clock_stop;

  assign axil_rise = !hold && !divider;

  always_ff @(posedge clk) begin
    if (core_rst_n || !axil_at_reset) begin
      reset_edges <= 2'd0;
    end else if (axil_rise && !axil_domain_rst_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      clock_stop <= stretch == 3'd4;
    end else begin
      clock_stop <= axil_at_reset && reset_edges == 2'd2;
    end
  end

  assign hold = scan_en || clock_stop;

  always_ff @(posedge clk) begin
    divider <= hold ? 1'b0 : !divider;
  end

  // Registers of clk that feed the AXI domain change only at edges where
  // axil_clk falls. axil_low is a complement copy of the divider for their
  // enables, so the divider output drives the clock mux alone.
  always_ff @(posedge clk) begin
    axil_low <= hold ? 1'b1 : !axil_low;
  end

  // test clock mux
  logic test_clock;

  assign test_clock = test_mode && scan_en;

  fec_clkmux u_axil_mux (
    .clk0   (divider),
    .clk1   (clk),
    .select (test_clock),
    .clk_out(axil_clk)
  );

  // AXI-domain reset, stretched past the core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch <= 3'd4;
    end else if (stretch != 3'd0) begin
      stretch <= stretch - 3'd1;
    end
  end

  // A core reset clears it at once, so the core registers that read the AXI domain see it known
  // while the divider is still unknown in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!core_rst_n || hold || !axil_low) begin
      axil_domain_rst_n <= core_rst_n && axil_sync_n && stretch == 3'd0;
    end
  end

endmodule

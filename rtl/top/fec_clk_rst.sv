module fec_clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  input  logic scan_en,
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
  // A core reset stops the AXI clock only after the AXI domain has taken the
  // reset at two of its edges, so its ports stay held while the clock is low.
  // The delay is a line of six stages that fill with ones in reset, so that it
  // settles from any start state, unknown ones included.
  logic       hold;
  logic       divider;
  logic [5:0] stop_line;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      stop_line <= '0;
    end else begin
      stop_line <= {stop_line[4:0], 1'b1};
    end
  end

  assign hold = scan_en || stop_line[5];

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
  logic [2:0] stretch;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch <= 3'd4;
    end else if (stretch != 3'd0) begin
      stretch <= stretch - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold || !axil_low) begin
      axil_domain_rst_n <= core_rst_n && axil_sync_n && stretch == 3'd0;
    end
  end

endmodule

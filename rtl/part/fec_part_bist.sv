module fec_part_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,

  output logic         bist_mode,
  output logic         data_ce,
  output logic         data_we,
  output logic [7:0]   data_addr,
  output logic [127:0] data_wdata,
  input  logic [127:0] lo_rdata,
  input  logic [127:0] hi_rdata,

  output logic         rf_ren,
  output logic [6:0]   rf_raddr,
  output logic         rf_wen,
  output logic [6:0]   rf_waddr,
  output logic [63:0]  rf_wdata,
  input  logic [63:0]  rf_rdata,

  output logic         bist_busy,
  output logic         bist_done,
  output logic [2:0]   bist_fail
);

  // March C-, up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       active;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       sequencer_clk;

  fec_clkgate u_gate (
    .clk        (clk),
    .enable     (active || start || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (sequencer_clk)
  );

  logic       pair;
  logic       descending;
  logic       read_op;
  logic       write_op;
  logic       read_value;
  logic       write_value;
  logic       step;
  logic       element_end;
  logic       rf_side;

  assign pair = element >= 3'd1 && element <= 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_op = active && element != 3'd0 && !second;
  assign write_op = active && (element == 3'd0 || (pair && second));
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign step = active && (!pair || second);
  assign element_end = descending ? address == 8'd0 : address == 8'd255;
  assign rf_side = !address[7];

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (active) begin
      second <= pair && !second;
      if (step) begin
        if (element_end) begin
          active <= element != 3'd5;
          element <= element + 1'b1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

  // memory ports
  assign bist_mode = active;
  assign data_ce = read_op || write_op;
  assign data_we = write_op;
  assign data_addr = address;
  assign data_wdata = {128{write_value}};
  assign rf_ren = read_op && rf_side;
  assign rf_raddr = address[6:0];
  assign rf_wen = write_op && rf_side;
  assign rf_waddr = address[6:0];
  assign rf_wdata = {64{write_value}};

  // compare the word read in the previous cycle
  logic check_data;
  logic check_rf;
  logic expect_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data <= 1'b0;
      check_rf <= 1'b0;
    end else begin
      check_data <= read_op;
      check_rf <= rf_ren;
    end
  end

  always_ff @(posedge clk) begin
    expect_value <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else if (start && !active) begin
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (check_data && lo_rdata != {128{expect_value}}) begin
        bist_fail[0] <= 1'b1;
      end
      if (check_data && hi_rdata != {128{expect_value}}) begin
        bist_fail[1] <= 1'b1;
      end
      if (check_rf && rf_rdata != {64{expect_value}}) begin
        bist_fail[2] <= 1'b1;
      end
      if (bist_busy && !active && !check_data) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

endmodule

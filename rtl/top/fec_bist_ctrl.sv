module fec_bist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            start_request,
  output logic            bist_start,
  input  logic [7:0]      part_busy,
  input  logic [7:0]      part_done,
  input  logic [7:0][2:0] part_fail,

  output logic            busy,
  output logic            done,
  output logic [23:0]     fail
);

  // The partitions raise bist_busy a few cycles after the start pulse, so the
  // run counts as busy from the pulse until that time has passed.
  localparam int LAUNCH = 8;

  logic [7:0] tap_busy;
  logic [3:0] launch;
  logic [1:0] settle;

  assign busy = bist_start || launch != 4'd0 || tap_busy != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_busy <= 8'd0;
      launch <= 4'd0;
      settle <= 2'd0;
      bist_start <= 1'b0;
    end else begin
      tap_busy <= part_busy;
      bist_start <= start_request && !busy;
      if (bist_start) begin
        launch <= 4'(LAUNCH);
      end else if (launch != 4'd0) begin
        launch <= launch - 4'd1;
      end
      if (busy) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // results, clocked only around a run
  logic [7:0]      tap_done;
  logic [7:0][2:0] tap_fail;
  logic            result_clk;

  fec_clkgate u_gate (
    .clk        (clk),
    .enable     (!rst_n || busy || settle != 2'd0),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      tap_done <= 8'd0;
      tap_fail <= '0;
    end else begin
      tap_done <= part_done;
      tap_fail <= part_fail;
    end
  end

  assign done = !busy && tap_done == 8'hff;
  assign fail = tap_fail;

endmodule

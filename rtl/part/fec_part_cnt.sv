module fec_part_cnt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [3:0]  select,

  input  logic        issued,
  input  logic        accepted,
  input  logic        failed,
  input  logic        searching,
  input  logic        sent,
  input  logic [1:0]  landed,
  input  logic        rf_read,
  input  logic        rf_write,
  input  logic        lo_busy,
  input  logic        hi_busy,
  input  logic [2:0]  xi_depth,
  input  logic [3:0]  update_depth,
  input  logic [1:0]  flips,
  input  logic        dropped,

  output logic [31:0] cnt_data
);

  localparam int COUNTERS = 14;

  // events are registered first to keep them off the arbitration paths
  logic [COUNTERS-1:0][3:0] amount;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount <= '0;
    end else begin
      amount[0] <= 4'(issued);
      amount[1] <= 4'(accepted);
      amount[2] <= 4'(failed);
      amount[3] <= 4'(searching);
      amount[4] <= 4'(sent);
      amount[5] <= 4'(landed);
      amount[6] <= 4'(rf_read);
      amount[7] <= 4'(rf_write);
      amount[8] <= 4'(lo_busy);
      amount[9] <= 4'(hi_busy);
      amount[10] <= 4'(xi_depth);
      amount[11] <= update_depth;
      amount[12] <= 4'(flips);
      amount[13] <= 4'(dropped);
    end
  end

  logic [15:0][31:0] value;
  logic              restart;

  assign restart = !rst_n || clear;

  // counters 10 and 11 keep a peak, the others a saturating sum
  for (genvar n = 0; n < COUNTERS; n++) begin : counter
    logic [31:0] count;
    logic        enable;
    logic [31:0] value_next;
    logic        counter_clk;

    if (n == 10 || n == 11) begin : peak
      assign enable = restart || 32'(amount[n]) > count;
      assign value_next = restart ? '0 : 32'(amount[n]);
    end else begin : total
      logic [32:0] sum;

      assign sum = {1'b0, count} + 33'(amount[n]);
      assign enable = restart || amount[n] != '0;
      assign value_next = restart ? '0 : sum[32] ? '1 : sum[31:0];
    end

    fec_clkgate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count <= value_next;
    end

    assign value[n] = count;
  end

  assign value[14] = '0;
  assign value[15] = '0;

  always_ff @(posedge clk) begin
    cnt_data <= value[select];
  end

endmodule

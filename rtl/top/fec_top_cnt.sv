module fec_top_cnt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [9:0]  events,
  input  logic [3:0]  read_select,
  output logic [31:0] read_value
);

  logic [31:0] count [10];

  for (genvar index = 0; index < 10; index++) begin : g_counter
    logic        enable;
    logic        counter_clk;
    logic [31:0] value;

    assign enable = !rst_n || clear || (events[index] && value != '1);
    assign count[index] = value;

    fec_clkgate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end
  end

  assign read_value = read_select < 4'd10 ? count[read_select] : 32'd0;

endmodule

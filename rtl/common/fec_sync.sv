module fec_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  // test mode bypass
  assign q = test_mode ? d : stable;

endmodule

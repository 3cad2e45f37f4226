module fec_part_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [2:0]   part_id,
  input  logic         ing_valid,
  input  logic [7:0]   ing_row,
  input  logic [2:0]   ing_slot,
  input  logic [255:0] ing_data,
  output logic         row_valid,
  output logic         row_own,
  output logic         row_first,
  output logic         row_last,
  output logic [2:0]   row_slot,
  output logic [4:0]   row_local,
  output logic [255:0] row_data,
  output logic [31:0]  row_columns
);

  logic [7:0] row_index;
  logic       row_clk;

  // boundary registers
  // The own-row flag is formed ahead of its register because it selects the data SRAM port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_own <= 1'b0;
    end else begin
      row_valid <= ing_valid;
      row_own <= ing_valid && ing_row[2:0] == part_id;
    end
  end

  fec_clkgate u_row_gate (
    .clk        (clk),
    .enable     (ing_valid),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index <= ing_row;
    row_slot <= ing_slot;
    row_data <= ing_data;
  end

  // own rows and own columns
  assign row_first = row_index == 8'd0;
  assign row_last = row_index == 8'd255;
  assign row_local = row_index[7:3];

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      row_columns[m] = row_data[8*m + int'(part_id)];
    end
  end

endmodule

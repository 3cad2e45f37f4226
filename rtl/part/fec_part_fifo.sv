module fec_part_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               empty,
  output logic               full,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;

  assign empty = count == '0;
  assign full = count == COUNT_W'(DEPTH);
  assign head = entry[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // Checks start at the first reset. Gate-level runs start from random
  // states, in which the reset synchronizers may read as released.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(push && full && !pop))
        else $error("fec_part_fifo: push into a full queue");
      assert (!(pop && empty))
        else $error("fec_part_fifo: pop from an empty queue");
    end
  end

endmodule

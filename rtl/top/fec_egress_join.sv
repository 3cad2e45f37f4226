module fec_egress_join (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             sch_drain,

  input  logic [7:0]       egr_valid,
  input  logic [7:0][31:0] egr_data,
  output logic [7:0]       egr_ready,

  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_sob,
  output logic [255:0]     out_data,

  output logic [7:0]       row_sent,
  output logic [7:0]       readout_start,
  output logic             block_sent,
  output logic             out_stall
);

  // A local copy of the reset, so that its fan-out starts at the east end
  // of the spine rather than at the synchronizer in the southwest corner.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // output queue of two rows
  logic         entry_valid [2];
  logic         entry_sob [2];
  logic         entry_last [2];
  logic [255:0] entry_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         space;
  logic         pop;

  assign space = !(entry_valid[0] && entry_valid[1]);
  assign out_valid = entry_valid[read_pointer];
  assign out_sob = entry_valid[read_pointer] && entry_sob[read_pointer];
  assign out_data = entry_data[read_pointer];
  assign pop = out_valid && out_ready;

  // The first row of a block leaves START cycles after the latest drain at
  // the earliest. A read-out that starts from idle and one that follows the
  // previous block then reach the output at the same point, so the egress
  // phase does not depend on which path the partitions took.
  localparam int START = 16;

  logic       drain_seen;
  logic [4:0] since_drain;
  logic       start_open;
  logic       start_open_next;

  assign start_open = since_drain == 5'(START);
  assign start_open_next = !drain_seen && (start_open || since_drain == 5'(START - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_seen <= 1'b0;
      since_drain <= 5'(START);
    end else begin
      drain_seen <= sch_drain;
      if (drain_seen) begin
        since_drain <= 5'd0;
      end else if (!start_open) begin
        since_drain <= since_drain + 5'd1;
      end
    end
  end

  // lanes
  logic [7:0]      turn;
  logic [7:0]      full;
  logic [7:0]      moving;
  logic [7:0]      accept;
  logic [7:0]      last_beat;
  logic [7:0][3:0] fill;
  logic [7:0][3:0] fill_next;
  logic [7:0][2:0] beat;
  logic [7:0]      out_row;
  logic            row_first;
  logic            row_last;
  logic            row_open;
  logic            row_open_next;
  logic            move;

  assign move = |(turn & full) && space && row_open;
  assign moving = move ? turn : 8'd0;
  assign accept = egr_valid & egr_ready;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      full[lane] = fill[lane][3];
      beat[lane] = full[lane] ? 3'd0 : fill[lane][2:0];
      last_beat[lane] = accept[lane] && beat[lane] == 3'd7;
      fill_next[lane] = moving[lane] ? 4'(accept[lane]) : fill[lane] + 4'(accept[lane]);
    end
  end

  // A lane counts as started once its local row 0 has moved on, so that the
  // next drain cannot restart the count above before row 0 has left.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
      row_sent <= 8'd0;
      readout_start <= 8'd0;
    end else begin
      fill <= fill_next;
      row_sent <= last_beat;
      readout_start <= out_row[7:3] == 5'd0 ? moving : 8'd0;
    end
  end

  // beat registers, clocked only when their beat arrives
  logic [31:0] beat_data [8][8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar index = 0; index < 8; index++) begin : g_beat
      logic beat_clk;

      fec_clkgate u_gate (
        .clk        (clk),
        .enable     (accept[lane] && beat[lane] == 3'(index)),
        .test_enable(test_enable),
        .gated_clk  (beat_clk)
      );

      logic [31:0] held;

      always_ff @(posedge beat_clk) begin
        held <= egr_data[lane];
      end

      assign beat_data[lane][index] = held;
    end
  end

  // row r comes from lane r mod 8
  logic [255:0] turn_row;

  always_comb begin
    turn_row = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < 8; index++) begin
        turn_row[32*index +: 32] = turn_row[32*index +: 32] | (beat_data[lane][index] & {32{turn[lane]}});
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = move && write_pointer == 1'(entry);

    fec_clkgate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [255:0] row;
    logic         first;
    logic         last;

    always_ff @(posedge entry_clk) begin
      row <= turn_row;
      first <= out_row == 8'd0;
      last <= out_row == 8'd255;
    end

    assign entry_data[entry] = row;
    assign entry_sob[entry] = first;
    assign entry_last[entry] = last;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (write) begin
        entry_valid[entry] <= 1'b1;
      end else if (pop && read_pointer == 1'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  logic [7:0] turn_next;
  logic [1:0] queued_next;
  logic       space_next;

  assign turn_next = move ? {turn[6:0], turn[7]} : turn;
  assign queued_next = 2'(entry_valid[0]) + 2'(entry_valid[1]) + 2'(move) - 2'(pop);
  assign space_next = queued_next != 2'd2;
  assign row_open_next = move ? (!row_last || start_open_next) : (!row_first || start_open_next);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 8'd1;
      out_row <= 8'd0;
      row_first <= 1'b1;
      row_last <= 1'b0;
      row_open <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      block_sent <= 1'b0;
      out_stall <= 1'b0;
    end else begin
      turn <= turn_next;
      row_open <= row_open_next;
      if (move) begin
        out_row <= out_row + 8'd1;
        row_first <= row_last;
        row_last <= out_row == 8'd254;
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      block_sent <= pop && entry_last[read_pointer];
      out_stall <= out_valid && !out_ready;
    end
  end

  // A lane may send while its buffer has room after this cycle, or when the
  // full buffer is certain to move to the output queue in the next one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egr_ready <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        egr_ready[lane] <= !fill_next[lane][3] || (turn_next[lane] && space_next && row_open_next);
      end
    end
  end

  // Checks start at the first reset. Gate-level runs start from random
  // states, in which the reset synchronizers may read as released.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checking) begin
      for (int lane = 0; lane < 8; lane++) begin
        assert (!(accept[lane] && full[lane] && !moving[lane]))
          else $error("fec_egress_join: beat into the full buffer of lane %0d", lane);
      end
    end
  end

endmodule

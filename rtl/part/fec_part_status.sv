module fec_part_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_start,
  input  logic [2:0]  row_start_slot,
  input  logic        drain,
  input  logic [2:0]  drain_slot,

  input  logic        word_written,
  input  logic [2:0]  word_written_slot,
  input  logic        word_written_last,
  input  logic        part_written,
  input  logic [2:0]  part_written_slot,
  input  logic        part_written_last,

  input  logic        syn_done,
  input  logic [2:0]  syn_done_slot,
  input  logic        syn_done_flip,
  input  logic        syn_done_hi,
  input  logic        flip_done_lo,
  input  logic [2:0]  flip_done_slot_lo,
  input  logic        flip_done_hi,
  input  logic [2:0]  flip_done_slot_hi,

  input  logic [7:0]  quiet,
  input  logic [7:0]  slot_nonzero,
  input  logic        work,

  output logic [7:0]  sts_nz,
  output logic [7:0]  sts_quiet,
  output logic [7:0]  sts_row_done,
  output logic [7:0]  sts_col_done,
  output logic [63:0] sts_landed,
  output logic        sts_idle,
  output logic [7:0]  draining,
  output logic [1:0]  landed_count
);

  always_ff @(posedge clk) begin
    sts_nz <= slot_nonzero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_quiet <= '1;
      sts_idle <= 1'b1;
    end else begin
      sts_quiet <= quiet;
      sts_idle <= !work;
    end
  end

  // Row and column completion is reported three cycles after the write, the
  // same delay as the nonzero flags, so that the top never sees a finished
  // slot with flags from before its last write.
  logic [2:0]       part_delay;
  logic [2:0]       part_last_delay;
  logic [2:0][2:0]  part_slot_delay;
  logic [2:0]       word_delay;
  logic [2:0]       word_last_delay;
  logic [2:0][2:0]  word_slot_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_delay <= '0;
      word_delay <= '0;
    end else begin
      part_delay <= {part_delay[1:0], part_written};
      word_delay <= {word_delay[1:0], word_written};
    end
  end

  always_ff @(posedge clk) begin
    part_last_delay <= {part_last_delay[1:0], part_written_last};
    part_slot_delay <= {part_slot_delay[1:0], part_written_slot};
    word_last_delay <= {word_last_delay[1:0], word_written_last};
    word_slot_delay <= {word_slot_delay[1:0], word_written_slot};
  end

  // block progress per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_row_done <= '0;
      sts_col_done <= '0;
      draining <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (row_start && row_start_slot == 3'(s)) begin
          sts_row_done[s] <= 1'b0;
          sts_col_done[s] <= 1'b0;
          draining[s] <= 1'b0;
        end else begin
          if (part_delay[2] && part_last_delay[2] && part_slot_delay[2] == 3'(s)) begin
            sts_row_done[s] <= 1'b1;
          end
          if (word_delay[2] && word_last_delay[2] && word_slot_delay[2] == 3'(s)) begin
            sts_col_done[s] <= 1'b1;
          end
          if (drain && drain_slot == 3'(s)) begin
            draining[s] <= 1'b1;
          end
        end
      end
    end
  end

  // landing of messages
  // A message that flips data lands when both its syndrome update and its flip are done.
  // Both parts complete in arrival order for each data SRAM, so a count of parts done ahead of their partner
  // tells which event completes a message.
  logic [1:0]      syn_side;
  logic [1:0]      flip_side;
  logic [1:0][2:0] flip_slot;
  logic [1:0][2:0] syn_ahead;
  logic [1:0][2:0] flip_ahead;
  logic [1:0]      syn_lands;
  logic [1:0]      flip_lands;

  assign flip_side = {flip_done_hi, flip_done_lo};
  assign flip_slot = {flip_done_slot_hi, flip_done_slot_lo};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      syn_side[h] = syn_done && syn_done_flip && syn_done_hi == h[0];
      syn_lands[h] = syn_side[h] && flip_ahead[h] != '0;
      flip_lands[h] = flip_side[h] && (syn_ahead[h] != '0 || (syn_side[h] && flip_ahead[h] == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      syn_ahead <= '0;
      flip_ahead <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (syn_side[h] && !flip_side[h]) begin
          if (flip_ahead[h] != '0) begin
            flip_ahead[h] <= flip_ahead[h] - 1'b1;
          end else begin
            syn_ahead[h] <= syn_ahead[h] + 1'b1;
          end
        end
        if (flip_side[h] && !syn_side[h]) begin
          if (syn_ahead[h] != '0) begin
            syn_ahead[h] <= syn_ahead[h] - 1'b1;
          end else begin
            flip_ahead[h] <= flip_ahead[h] + 1'b1;
          end
        end
      end
    end
  end

  logic       plain_lands;
  logic [2:0] lands;

  assign plain_lands = syn_done && (!syn_done_flip || syn_lands[0] || syn_lands[1]);
  assign lands = {flip_lands[1], flip_lands[0], plain_lands};
  assign landed_count = 2'(lands[0]) + 2'(lands[1]) + 2'(lands[2]);

  // messages landed per slot, wrapping
  logic [7:0][1:0] step;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      step[s] = 2'(plain_lands && syn_done_slot == 3'(s)) + 2'(flip_lands[0] && flip_slot[0] == 3'(s)) + 2'(flip_lands[1] && flip_slot[1] == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_landed <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        sts_landed[8*s +: 8] <= sts_landed[8*s +: 8] + 8'(step[s]);
      end
    end
  end

endmodule

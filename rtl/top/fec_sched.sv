module fec_sched (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            block_start,
  input  logic [2:0]      block_start_slot,
  input  logic            block_end,

  input  logic [7:0][7:0] sts_nz,
  input  logic [7:0][7:0] sts_quiet,
  input  logic [7:0][7:0] sts_row_done,
  input  logic [7:0][7:0] sts_col_done,
  input  logic [7:0]      slot_settled,
  input  logic [7:0]      slot_hits,
  input  logic [7:0]      readout_start,

  output logic [7:0]      sch_grant,
  output logic [7:0]      sch_live,
  output logic            sch_drain,
  output logic [2:0]      sch_drain_slot,

  output logic [3:0]      blocks,
  output logic            forced_slide,
  output logic            clean_slide,
  output logic            grant_change
);

  // A decode issued just before a withdrawal shows in sts_quiet only after
  // the grant has crossed to the partition and the flag has come back. The
  // quiet flag of a withdrawn slot is ignored for this many cycles.
  localparam int HOLDOFF = 12;

  localparam int STALL = 256;

  localparam int HOLD = 96;

  function automatic logic [7:0] lowest(logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < 8; index++) begin
      below[index] = below[index - 1] | bits[index - 1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [7:0] rotate_up(logic [7:0] bits);
    return {bits[6:0], bits[7]};
  endfunction

  function automatic logic [7:0] rotate_down(logic [7:0] bits);
    return {bits[0], bits[7:1]};
  endfunction

  // partition status, one register at each tap and one after the reduction
  logic [7:0][7:0] tap_nz;
  logic [7:0][7:0] tap_quiet;
  logic [7:0][7:0] tap_row;
  logic [7:0][7:0] tap_col;
  logic [7:0]      nz_reduce;
  logic [7:0]      quiet_reduce;
  logic [7:0]      row_all_reduce;
  logic [7:0]      row_any_reduce;
  logic [7:0]      col_all_reduce;
  logic [7:0]      col_any_reduce;
  logic [7:0]      nz_any;
  logic [7:0]      quiet_all;
  logic [7:0]      row_all;
  logic [7:0]      row_any;
  logic [7:0]      col_all;
  logic [7:0]      col_any;

  always_ff @(posedge clk) begin
    tap_nz <= sts_nz;
    tap_quiet <= sts_quiet;
    tap_row <= sts_row_done;
    tap_col <= sts_col_done;
  end

  always_comb begin
    nz_reduce = 8'd0;
    quiet_reduce = 8'hff;
    row_all_reduce = 8'hff;
    row_any_reduce = 8'd0;
    col_all_reduce = 8'hff;
    col_any_reduce = 8'd0;
    for (int part = 0; part < 8; part++) begin
      nz_reduce = nz_reduce | tap_nz[part];
      quiet_reduce = quiet_reduce & tap_quiet[part];
      row_all_reduce = row_all_reduce & tap_row[part];
      row_any_reduce = row_any_reduce | tap_row[part];
      col_all_reduce = col_all_reduce & tap_col[part];
      col_any_reduce = col_any_reduce | tap_col[part];
    end
  end

  always_ff @(posedge clk) begin
    nz_any <= nz_reduce;
    quiet_all <= quiet_reduce;
    row_all <= row_all_reduce;
    row_any <= row_any_reduce;
    col_all <= col_all_reduce;
    col_any <= col_any_reduce;
  end

  // events from the ingress and the egress, registered after the spine
  logic       start;
  logic [2:0] start_slot;
  logic       ended;
  logic [7:0] lanes_started;
  logic [7:0] hits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      ended <= 1'b0;
      lanes_started <= 8'd0;
      hits <= 8'd0;
    end else begin
      start <= block_start;
      ended <= block_end;
      lanes_started <= readout_start;
      hits <= slot_hits;
    end
  end

  always_ff @(posedge clk) begin
    start_slot <= block_start_slot;
  end

  // Window state, kept as slot masks: oldest_slot is one-hot, from_oldest
  // holds the slots from the oldest up to slot 7 and present the slots with
  // a block in the window.
  logic [2:0]      oldest;
  logic [7:0]      oldest_slot;
  logic [7:0]      from_oldest;
  logic [7:0]      present;
  logic [3:0]      count;
  logic [7:0]      armed;
  logic [7:0][3:0] holdoff;
  logic [7:0]      lanes_waiting;
  logic [7:0]      complete;
  logic [7:0]      columns_in;
  logic [7:0]      quiet_ok;
  logic [7:0]      inner;
  logic [7:0]      decodable;
  logic [7:0]      second_slot;

  assign second_slot = rotate_up(oldest_slot);

  // an index is inner when its predecessor and successor blocks are present
  assign inner = present & ~oldest_slot & rotate_down(present & ~oldest_slot);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      complete[slot] = armed[slot] && row_all[slot];
      columns_in[slot] = armed[slot] && col_all[slot];
      quiet_ok[slot] = quiet_all[slot] && holdoff[slot] == 4'd0;
    end
  end

  assign decodable = inner & complete & rotate_down(columns_in);

  // oldest first: the first candidate at or after the oldest slot, cyclically
  function automatic logic [7:0] oldest_first(logic [7:0] candidates, logic [7:0] start_mask);
    logic [7:0] upper;
    upper = candidates & start_mask;
    return upper != 8'd0 ? lowest(upper) : lowest(candidates);
  endfunction

  // A drain waits until HOLD cycles after the last row of the newest block,
  // late enough in the block interval for the slowest drain. The egress
  // cannot make up a late start, so a drain that became ready later than
  // the one that set the read-out phase would delay every later block.
  logic [6:0] since_end;
  logic       hold_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= 7'(HOLD);
      hold_over <= 1'b1;
    end else if (ended) begin
      since_end <= 7'd0;
      hold_over <= 1'b0;
    end else if (!hold_over) begin
      since_end <= since_end + 7'd1;
      hold_over <= since_end == 7'(HOLD - 1);
    end
  end

  // slides
  logic drain_free;
  logic clean;
  logic forced;
  logic drain_now;
  logic full;

  assign full = count == 4'd8;
  assign drain_free = hold_over
                   && lanes_waiting == 8'd0
                   && count != 4'd0
                   && (sch_grant & (oldest_slot | second_slot)) == 8'd0
                   && (~quiet_ok & (oldest_slot | second_slot)) == 8'd0
                   && (~slot_settled & oldest_slot) == 8'd0;
  assign clean = drain_free
              && (second_slot & present & complete & columns_in & ~nz_any & slot_settled) != 8'd0;
  assign forced = drain_free && full && !clean;
  assign drain_now = clean || forced;

  // A granted index sends its messages into the slots on either side of it.
  // When neither has taken a message for STALL cycles, the codewords it has
  // left fail to decode. Such an index gives way to a waiting neighbour
  // and rests until a message changes its own syndromes or no neighbour
  // waits any more. Without this, an index that holds only failing codewords
  // would keep both neighbours from ever being granted.
  logic [7:0][8:0] stall_count;
  logic [7:0]      stalled;
  logic [7:0]      resting;
  logic [7:0]      waiting;
  logic [7:0]      neighbour_waiting;
  logic [7:0]      neighbour_hits;

  assign neighbour_hits = rotate_up(hits) | rotate_down(hits);
  assign waiting = decodable & nz_any & ~sch_grant & ~resting;
  assign neighbour_waiting = rotate_up(waiting) | rotate_down(waiting);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      stalled[slot] = stall_count[slot] == 9'(STALL);
    end
  end

  // grants, one change per cycle, a withdrawal first
  logic [7:0] forced_out;
  logic [7:0] give_way;
  logic [7:0] eligible;
  logic [7:0] withdraw;
  logic [7:0] add;

  assign forced_out = full ? second_slot : 8'd0;
  assign give_way = stalled & neighbour_waiting;
  assign withdraw = oldest_first(sch_grant & (~nz_any | forced_out | give_way), from_oldest);
  assign eligible = decodable
                  & nz_any
                  & ~resting
                  & ~sch_grant
                  & ~rotate_up(sch_grant)
                  & ~rotate_down(sch_grant)
                  & rotate_up(quiet_ok)
                  & rotate_down(quiet_ok)
                  & slot_settled
                  & ~forced_out;
  assign add = withdraw == 8'd0 && !drain_now ? oldest_first(eligible, from_oldest) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= '0;
      resting <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (!sch_grant[slot] || neighbour_hits[slot]) begin
          stall_count[slot] <= 9'd0;
        end else if (!stalled[slot]) begin
          stall_count[slot] <= stall_count[slot] + 9'd1;
        end
        if (withdraw[slot] && give_way[slot] && nz_any[slot] && !forced_out[slot]) begin
          resting[slot] <= 1'b1;
        end else if (hits[slot] || !neighbour_waiting[slot]) begin
          resting[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 3'd0;
      oldest_slot <= 8'd1;
      from_oldest <= 8'hff;
      present <= 8'd0;
      count <= 4'd0;
      armed <= 8'd0;
      holdoff <= '0;
      lanes_waiting <= 8'd0;
      sch_grant <= 8'd0;
      sch_live <= 8'd0;
      sch_drain <= 1'b0;
      forced_slide <= 1'b0;
      clean_slide <= 1'b0;
      grant_change <= 1'b0;
    end else begin
      sch_grant <= (sch_grant & ~withdraw) | add;
      grant_change <= withdraw != 8'd0 || add != 8'd0;
      sch_drain <= drain_now;
      forced_slide <= forced;
      clean_slide <= clean;
      count <= count + 4'(start) - 4'(drain_now);

      for (int slot = 0; slot < 8; slot++) begin
        if (withdraw[slot]) begin
          holdoff[slot] <= 4'(HOLDOFF);
        end else if (holdoff[slot] != 4'd0) begin
          holdoff[slot] <= holdoff[slot] - 4'd1;
        end
        if (!row_any[slot] && !col_any[slot]) begin
          armed[slot] <= 1'b1;
        end
      end

      // B_O leaves the window and index O+1 dies with it
      if (drain_now) begin
        oldest <= oldest + 3'd1;
        oldest_slot <= second_slot;
        from_oldest <= oldest_slot[7] ? 8'hff : from_oldest & ~oldest_slot;
        sch_live <= sch_live & ~(oldest_slot | second_slot);
        lanes_waiting <= 8'hff;
      end else begin
        lanes_waiting <= lanes_waiting & ~lanes_started;
      end

      if (start) begin
        sch_live[start_slot] <= 1'b1;
        armed[start_slot] <= 1'b0;
      end
      present <= (present & ~(drain_now ? oldest_slot : 8'd0)) | (start ? 8'd1 << start_slot : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_drain_slot <= 3'd0;
    end else if (drain_now) begin
      sch_drain_slot <= oldest;
    end
  end

  assign blocks = count;

  // hazard checks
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
      for (int slot = 0; slot < 8; slot++) begin
        assert (!(sch_grant[slot] && sch_grant[3'(slot + 1)]))
          else $error("fec_sched: slots %0d and %0d granted together", slot, (slot + 1) % 8);
        assert (!sch_grant[slot] || decodable[slot])
          else $error("fec_sched: slot %0d granted while not decodable", slot);
        if (add[slot]) begin
          assert (quiet_ok[3'(slot - 1)] && quiet_ok[3'(slot + 1)])
            else $error("fec_sched: slot %0d added while a neighbour is not quiet", slot);
          assert (slot_settled[slot])
            else $error("fec_sched: slot %0d added with messages in flight", slot);
        end
      end
      if (start) begin
        assert (count < 4'd8 && start_slot == oldest + count[2:0])
          else $error("fec_sched: block enters slot %0d with %0d blocks from slot %0d", start_slot, count, oldest);
      end
      assert (present == (count == 4'd8 ? 8'hff : ((8'd1 << count) - 8'd1) << oldest | ((8'd1 << count) - 8'd1) >> (4'd8 - 4'(oldest))))
        else $error("fec_sched: window mask out of step with its count");
    end
  end

endmodule

module fec_corr #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       part_id,

  input  logic             issue_granted,
  input  logic [2:0]       issue_slot,
  input  logic [4:0]       issue_local,
  output logic             entry_free,
  output logic [TAG_W-1:0] entry_tag,

  input  logic             done,
  input  logic             accepted,
  input  logic [2:0]       root_valid,
  input  logic [8:0]       root_pos0,
  input  logic [8:0]       root_pos1,
  input  logic [8:0]       root_pos2,
  input  logic [29:0]      done_syn,
  input  logic [TAG_W-1:0] done_tag,

  output logic             xo_valid,
  input  logic             xo_ready,
  output logic [2:0]       xo_dest,
  output logic [2:0]       xo_slot,
  output logic [4:0]       xo_row,
  output logic [8:0]       xo_pos,

  output logic             own_valid,
  output logic [2:0]       own_slot,
  output logic [4:0]       own_local,
  output logic [29:0]      own_value,
  output logic [TAG_W-1:0] own_tag,
  input  logic             own_done,
  input  logic [TAG_W-1:0] own_done_tag,

  output logic             local_lo,
  output logic             local_hi,
  output logic [2:0]       local_slot,
  output logic [4:0]       local_local,
  output logic [6:0]       local_column,
  output logic [TAG_W-1:0] local_tag,
  output logic [1:0]       local_root,
  input  logic             local_take_lo,
  input  logic             local_take_hi,
  input  logic             local_done_lo,
  input  logic [TAG_W-1:0] local_done_tag_lo,
  input  logic [1:0]       local_done_root_lo,
  input  logic             local_done_hi,
  input  logic [TAG_W-1:0] local_done_tag_hi,
  input  logic [1:0]       local_done_root_hi,

  output logic             release_valid,
  output logic [2:0]       release_slot,
  output logic [4:0]       release_local,

  output logic [7:0]       quiet,
  output logic             count_accepted,
  output logic             count_failed,
  output logic             count_sent,
  output logic             busy
);

  localparam int ENTRIES = 1 << TAG_W;

  function automatic logic [1:0] lowest(logic [1:0] low_bits);
    if (low_bits[0]) begin
      return 2'd0;
    end
    if (low_bits[1]) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  // a root at j of codeword (n, r) goes to partition j mod 8, row j >> 3, slot n + 1 at position r or n - 1 at 256 + r
  function automatic logic [19:0] message(logic [8:0] root, logic [2:0] slot, logic [4:0] row, logic [2:0] part);
    logic [2:0] target_slot;
    target_slot = root[8] ? slot + 3'd1 : slot - 3'd1;
    return {root[2:0], target_slot, root[7:3], !root[8], row, part};
  endfunction

  // decodes in issue order, from issue until every part has landed
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_searched;
  logic [ENTRIES-1:0] entry_own;
  logic [ENTRIES-1:0] entry_released;
  logic [2:0]         entry_slot [ENTRIES];
  logic [4:0]         entry_local [ENTRIES];
  logic [8:0]         entry_pos [ENTRIES][3];
  logic [2:0]         entry_message [ENTRIES];
  logic [2:0]         entry_flip [ENTRIES];
  logic [2:0]         entry_writing [ENTRIES];

  logic [TAG_W-1:0]   tail;
  logic [TAG_W-1:0]   head;
  logic [TAG_W-1:0]   message_ptr;
  logic [TAG_W-1:0]   flip_ptr;
  logic [TAG_W-1:0]   release_ptr;

  assign entry_free = !entry_valid[tail];
  assign entry_tag = tail;

  // search result
  logic [2:0] found;
  logic [2:0] found_flip;
  logic [8:0] found_pos [3];

  assign found = root_valid & {3{accepted}};
  assign found_pos[0] = root_pos0;
  assign found_pos[1] = root_pos1;
  assign found_pos[2] = root_pos2;
  assign found_flip = found & {root_pos2[8], root_pos1[8], root_pos0[8]};

  // messages, the first one straight from the search result
  logic             xo_free;
  logic             queued;
  logic [1:0]       queued_root;
  logic             direct;
  logic [1:0]       direct_root;
  logic             load_queued;
  logic             load_direct;
  logic [TAG_W-1:0] xo_tag;
  logic [2:0]       message_left;
  logic             message_searched;
  logic             message_advance;

  // The message logic sees only the skid register, so xo_ready reaches no
  // more than the output stage and the skid, which keeps the input short.
  logic             skid_valid;
  logic [19:0]      skid_message;
  logic [TAG_W-1:0] skid_tag;
  logic             send;
  logic [19:0]      send_message;
  logic [TAG_W-1:0] send_tag;
  logic             xo_advance;

  assign xo_free = !skid_valid;
  assign queued = entry_valid[message_ptr] && entry_searched[message_ptr] && entry_message[message_ptr] != '0;
  assign queued_root = lowest(entry_message[message_ptr][1:0]);
  assign direct = done && done_tag == message_ptr && found != '0;
  assign direct_root = lowest(found[1:0]);
  assign load_queued = xo_free && queued;
  assign load_direct = xo_free && direct;

  always_comb begin
    if (done && done_tag == message_ptr) begin
      message_left = found;
      if (load_direct) begin
        message_left[direct_root] = 1'b0;
      end
    end else begin
      message_left = entry_message[message_ptr];
      if (load_queued) begin
        message_left[queued_root] = 1'b0;
      end
    end
  end

  assign message_searched = entry_searched[message_ptr] || (done && done_tag == message_ptr);
  assign message_advance = entry_valid[message_ptr] && message_searched && message_left == '0;

  assign send = load_queued || load_direct;
  assign send_message = load_queued ? message(entry_pos[message_ptr][queued_root], entry_slot[message_ptr], entry_local[message_ptr], part_id)
                                    : message(found_pos[direct_root], entry_slot[done_tag], entry_local[done_tag], part_id);
  assign send_tag = load_queued ? message_ptr : done_tag;

  // output register and skid
  assign xo_advance = !xo_valid || xo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xo_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (xo_advance) begin
      xo_valid <= skid_valid || send;
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (xo_advance) begin
      if (skid_valid) begin
        {xo_dest, xo_slot, xo_row, xo_pos} <= skid_message;
        xo_tag <= skid_tag;
      end else if (send) begin
        {xo_dest, xo_slot, xo_row, xo_pos} <= send_message;
        xo_tag <= send_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!xo_advance && send) begin
      skid_message <= send_message;
      skid_tag <= send_tag;
    end
  end

  // own syndrome update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      own_valid <= done && accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      own_slot <= entry_slot[done_tag];
      own_local <= entry_local[done_tag];
      own_value <= done_syn;
      own_tag <= done_tag;
    end
  end

  // local flips, one at a time through an output register to the SRAM of the column
  logic       flip_pending;
  logic [1:0] flip_root;
  logic [7:0] flip_column;
  logic       flip_out;
  logic       flip_out_hi;
  logic       flip_taken;
  logic       flip_go;
  logic [2:0] flip_left;
  logic       flip_searched;
  logic       flip_advance;

  assign flip_pending = entry_valid[flip_ptr] && entry_searched[flip_ptr] && entry_flip[flip_ptr] != '0;
  assign flip_root = lowest(entry_flip[flip_ptr][1:0]);
  assign flip_column = entry_pos[flip_ptr][flip_root][7:0];
  assign flip_taken = flip_out_hi ? local_take_hi : local_take_lo;
  assign flip_go = flip_pending && (!flip_out || flip_taken);

  always_comb begin
    if (done && done_tag == flip_ptr) begin
      flip_left = found_flip;
    end else begin
      flip_left = entry_flip[flip_ptr];
      if (flip_go) begin
        flip_left[flip_root] = 1'b0;
      end
    end
  end

  assign flip_searched = entry_searched[flip_ptr] || (done && done_tag == flip_ptr);
  assign flip_advance = entry_valid[flip_ptr] && flip_searched && flip_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_out <= 1'b0;
    end else if (flip_go) begin
      flip_out <= 1'b1;
    end else if (flip_taken) begin
      flip_out <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flip_go) begin
      flip_out_hi <= flip_column[7];
      local_slot <= entry_slot[flip_ptr];
      local_local <= entry_local[flip_ptr];
      local_column <= flip_column[6:0];
      local_tag <= flip_ptr;
      local_root <= flip_root;
    end
  end

  assign local_lo = flip_out && !flip_out_hi;
  assign local_hi = flip_out && flip_out_hi;

  // row release once the own update and the local flips are written
  logic release_ready;
  logic free_ready;

  assign release_ready = entry_valid[release_ptr] && entry_searched[release_ptr] && !entry_released[release_ptr] && !entry_own[release_ptr] && entry_flip[release_ptr] == '0 && entry_writing[release_ptr] == '0;
  assign free_ready = entry_valid[head] && entry_released[head] && entry_message[head] == '0 && !(xo_valid && xo_tag == head) && !(skid_valid && skid_tag == head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= release_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (release_ready) begin
      release_slot <= entry_slot[release_ptr];
      release_local <= entry_local[release_ptr];
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      message_ptr <= '0;
      flip_ptr <= '0;
      release_ptr <= '0;
    end else begin
      if (issue_granted) begin
        tail <= tail + 1'b1;
      end
      if (free_ready) begin
        head <= head + 1'b1;
      end
      if (message_advance) begin
        message_ptr <= message_ptr + 1'b1;
      end
      if (flip_advance) begin
        flip_ptr <= flip_ptr + 1'b1;
      end
      if (release_ready) begin
        release_ptr <= release_ptr + 1'b1;
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (issue_granted && tail == TAG_W'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_searched[e] <= 1'b0;
          entry_released[e] <= 1'b0;
          entry_own[e] <= 1'b0;
          entry_message[e] <= '0;
          entry_flip[e] <= '0;
          entry_writing[e] <= '0;
          entry_slot[e] <= issue_slot;
          entry_local[e] <= issue_local;
        end
        if (done && done_tag == TAG_W'(e)) begin
          entry_searched[e] <= 1'b1;
          entry_own[e] <= accepted;
          entry_flip[e] <= found_flip;
          entry_pos[e] <= found_pos;
          entry_message[e] <= found;
          if (load_direct) begin
            entry_message[e][direct_root] <= 1'b0;
          end
        end
        if (load_queued && message_ptr == TAG_W'(e)) begin
          entry_message[e][queued_root] <= 1'b0;
        end
        if (flip_go && flip_ptr == TAG_W'(e)) begin
          entry_flip[e][flip_root] <= 1'b0;
          entry_writing[e][flip_root] <= 1'b1;
        end
        if (local_done_lo && local_done_tag_lo == TAG_W'(e)) begin
          entry_writing[e][local_done_root_lo] <= 1'b0;
        end
        if (local_done_hi && local_done_tag_hi == TAG_W'(e)) begin
          entry_writing[e][local_done_root_hi] <= 1'b0;
        end
        if (own_done && own_done_tag == TAG_W'(e)) begin
          entry_own[e] <= 1'b0;
        end
        if (release_ready && release_ptr == TAG_W'(e)) begin
          entry_released[e] <= 1'b1;
        end
        if (free_ready && head == TAG_W'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // quiet slots
  always_comb begin
    quiet = '1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        quiet[entry_slot[e]] = 1'b0;
      end
    end
  end

  assign count_accepted = done && accepted;
  assign count_failed = done && !accepted;
  assign count_sent = xo_valid && xo_ready;
  assign busy = entry_valid != '0 || xo_valid || skid_valid || own_valid || flip_out;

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
      assert (!(issue_granted && entry_valid[tail]))
        else $error("fec_corr: decode issued without a free entry");
      assert (!(done && !(entry_valid[done_tag] && !entry_searched[done_tag])))
        else $error("fec_corr: search result for an entry that is not waiting for one");
      assert (!(queued && direct))
        else $error("fec_corr: queued and direct messages at once");
      assert (!(skid_valid && send))
        else $error("fec_corr: message sent while the skid register is full");
    end
  end

endmodule

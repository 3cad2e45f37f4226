module fec_syn_mem #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             own_valid,
  input  logic [2:0]       own_slot,
  input  logic [4:0]       own_local,
  input  logic [29:0]      own_value,
  input  logic [TAG_W-1:0] own_tag,

  input  logic             part_valid,
  input  logic [2:0]       part_slot,
  input  logic [4:0]       part_local,
  input  logic [29:0]      part_value,

  input  logic             word_valid,
  input  logic [2:0]       word_slot,
  input  logic [3:0]       word_index,
  input  logic [59:0]      word_data,
  output logic             word_take,

  input  logic             issue_request,
  input  logic [2:0]       issue_slot,
  input  logic [4:0]       issue_local,
  output logic             issue_grant,

  output logic             xi_free,
  input  logic             xi_dispatch,
  input  logic             xi_live,
  input  logic [2:0]       xi_slot,
  input  logic [4:0]       xi_local,
  input  logic [29:0]      xi_weight,
  input  logic             xi_flip,
  input  logic             xi_hi,

  output logic             rf_ren,
  output logic [6:0]       rf_raddr,
  output logic             rf_wen,
  output logic [6:0]       rf_waddr,
  output logic [63:0]      rf_wdata,
  output logic [63:0]      rf_wmask,
  input  logic [63:0]      rf_rdata,

  output logic             read_valid,
  output logic [29:0]      read_syn,
  output logic             own_done,
  output logic [TAG_W-1:0] own_done_tag,
  output logic             xi_done,
  output logic [2:0]       xi_done_slot,
  output logic             xi_done_flip,
  output logic             xi_done_hi,
  output logic             xi_dropped,
  output logic             part_written,
  output logic [2:0]       part_written_slot,
  output logic             part_written_last,
  output logic             word_written,
  output logic [2:0]       word_written_slot,
  output logic             word_written_last,

  output logic [255:0]     nonzero,
  output logic [7:0]       slot_nonzero,
  output logic [3:0]       queue_depth,
  output logic             busy
);

  // row part queue
  logic        queue_empty;
  logic        queue_full;
  logic [37:0] queue_head;
  logic        queue_pop;
  logic [2:0]  head_slot;
  logic [4:0]  head_local;
  logic [29:0] head_value;

  fec_part_fifo #(
    .WIDTH(38),
    .DEPTH(8)
  ) u_part_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (part_valid),
    .push_data({part_slot, part_local, part_value}),
    .pop      (queue_pop),
    .empty    (queue_empty),
    .full     (queue_full),
    .head     (queue_head),
    .count    (queue_depth)
  );

  assign {head_slot, head_local, head_value} = queue_head;

  // read stage, in priority order own update, issue read, column word, row part, crossbar update
  // Column words go ahead of row parts, so a row part always finds its word written.
  // Row parts cannot be held back, so once five wait, column words and row parts go ahead of
  // issue reads. Before the queue can overflow 32 cycles later, own updates and words take at most 25 slots.
  logic parts_first;
  logic take_own;
  logic take_word;
  logic take_part;
  logic take_xi;

  assign parts_first = queue_depth >= 4'd5;
  assign take_own = own_valid;
  assign issue_grant = !own_valid && issue_request && !parts_first;
  assign take_word = !own_valid && !issue_grant && word_valid;
  assign take_part = !own_valid && !issue_grant && !word_valid && !queue_empty;
  assign xi_free = !own_valid && !issue_request && !word_valid && queue_empty;
  assign take_xi = xi_dispatch && xi_live;
  assign queue_pop = take_part;
  assign word_take = take_word;

  logic [2:0]  read_slot;
  logic [4:0]  read_local;
  logic [29:0] read_value;

  always_comb begin
    if (take_own) begin
      read_slot = own_slot;
      read_local = own_local;
      read_value = own_value;
    end else if (take_part) begin
      read_slot = head_slot;
      read_local = head_local;
      read_value = head_value;
    end else if (issue_grant) begin
      read_slot = issue_slot;
      read_local = issue_local;
      read_value = '0;
    end else begin
      read_slot = xi_slot;
      read_local = xi_local;
      read_value = xi_weight;
    end
  end

  assign rf_ren = take_own || take_part || issue_grant || take_xi;
  assign rf_raddr = {read_slot, read_local[4:1]};

  // modify stage
  logic             mod_update;
  logic             mod_word;
  logic             mod_read;
  logic             mod_own;
  logic             mod_part;
  logic             mod_xi;
  logic             mod_drop;
  logic             mod_flip;
  logic             mod_hi;
  logic             mod_last;
  logic [6:0]       mod_addr;
  logic             mod_half;
  logic [59:0]      mod_value;
  logic [TAG_W-1:0] mod_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_update <= 1'b0;
      mod_word <= 1'b0;
      mod_read <= 1'b0;
      mod_own <= 1'b0;
      mod_part <= 1'b0;
      mod_xi <= 1'b0;
      mod_drop <= 1'b0;
    end else begin
      mod_update <= take_own || take_part || take_xi;
      mod_word <= take_word;
      mod_read <= issue_grant;
      mod_own <= take_own;
      mod_part <= take_part;
      mod_xi <= xi_dispatch;
      mod_drop <= xi_dispatch && !xi_live;
    end
  end

  always_ff @(posedge clk) begin
    if (take_word) begin
      mod_addr <= {word_slot, word_index};
      mod_value <= word_data;
      mod_last <= word_index == 4'd15;
    end else begin
      mod_addr <= rf_raddr;
      mod_half <= read_local[0];
      mod_value <= {30'd0, read_value};
      mod_last <= read_local == 5'd31;
    end
    mod_tag <= own_tag;
    mod_flip <= xi_flip;
    mod_hi <= xi_hi;
  end

  // The word written in the cycle of the read is not in the read data, so it is taken from here.
  logic        last_hit;
  logic [1:0]  last_mask;
  logic [59:0] last_word;
  logic [59:0] current;
  logic [29:0] old_half;
  logic [29:0] new_half;
  logic [59:0] write_word;
  logic [1:0]  write_mask;

  always_comb begin
    current = rf_rdata[59:0];
    if (last_hit) begin
      if (last_mask[0]) begin
        current[29:0] = last_word[29:0];
      end
      if (last_mask[1]) begin
        current[59:30] = last_word[59:30];
      end
    end
  end

  assign old_half = mod_half ? current[59:30] : current[29:0];
  assign new_half = old_half ^ mod_value[29:0];
  assign write_word = mod_word ? mod_value : {new_half, new_half};
  assign write_mask = mod_word ? 2'b11 : {mod_half, !mod_half};

  assign rf_wen = mod_update || mod_word;
  assign rf_waddr = mod_addr;
  assign rf_wdata = {4'd0, write_word};
  assign rf_wmask = {{4{mod_word}}, {30{write_mask[1]}}, {30{write_mask[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_hit <= 1'b0;
    end else begin
      last_hit <= rf_wen && rf_ren && mod_addr == rf_raddr;
    end
  end

  logic       last_written;
  logic [6:0] last_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
    end else begin
      last_written <= rf_wen;
    end
  end

  always_ff @(posedge clk) begin
    last_addr <= mod_addr;
    last_mask <= write_mask;
    last_word <= write_word;
  end

  // nonzero flags, index {slot, local row}
  // They follow the write by one cycle. The row of a decode is released two cycles after its own update is
  // written, so the pick never sees a stale flag for a released row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonzero <= '0;
    end else if (last_written) begin
      for (int h = 0; h < 2; h++) begin
        if (last_mask[h]) begin
          nonzero[{last_addr, h[0]}] <= last_word[30*h +: 30] != '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      slot_nonzero[s] <= nonzero[32*s +: 32] != '0;
    end
  end

  // results
  assign read_valid = mod_read;
  assign read_syn = old_half;
  assign own_done = mod_own;
  assign own_done_tag = mod_tag;
  assign xi_done = mod_xi;
  assign xi_done_slot = mod_addr[6:4];
  assign xi_done_flip = mod_flip;
  assign xi_done_hi = mod_hi;
  assign xi_dropped = mod_drop;
  assign part_written = mod_part;
  assign part_written_slot = mod_addr[6:4];
  assign part_written_last = mod_last;
  assign word_written = mod_word;
  assign word_written_slot = mod_addr[6:4];
  assign word_written_last = mod_last;
  assign busy = mod_update || mod_word || mod_read || mod_xi || own_valid || !queue_empty;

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
      assert (!(xi_dispatch && !xi_free))
        else $error("fec_syn_mem: crossbar update without a free read slot");
      assert (!(part_valid && queue_full && !queue_pop))
        else $error("fec_syn_mem: row part queue overflow");
      assert (!(issue_request && issue_grant && xi_dispatch))
        else $error("fec_syn_mem: issue read and crossbar update in one slot");
    end
  end

endmodule

module fec_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [7:0]       xo_valid,
  output logic [7:0]       xo_ready,
  input  logic [7:0][2:0]  xo_dest,
  input  logic [7:0][2:0]  xo_slot,
  input  logic [7:0][4:0]  xo_row,
  input  logic [7:0][8:0]  xo_pos,

  output logic [7:0]       xi_valid,
  input  logic [7:0]       xi_ready,
  output logic [7:0][2:0]  xi_slot,
  output logic [7:0][4:0]  xi_row,
  output logic [7:0][8:0]  xi_pos,

  input  logic [7:0][63:0] sts_landed,
  input  logic [7:0]       sts_idle,
  input  logic             ing_valid,
  input  logic [2:0]       ing_part,
  output logic [7:0]       slot_settled,
  output logic [7:0]       slot_hits
);

  // local copy of the reset, so that its fan-out starts at the crossbar
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Checks start at the first reset. Gate-level runs start from random
  // states, in which the reset synchronizers may read as released.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  localparam int QUEUE = 3;

  typedef enum logic [1:0] {
    EMPTY,
    OFFERED,
    RETRY
  } entry_state_t;

  typedef struct packed {
    logic [2:0] dest;
    logic [2:0] slot;
    logic [4:0] row;
    logic [8:0] pos;
  } message_t;

  // Every source offers one message per cycle to all destinations, and a
  // destination answers with a registered grant one cycle later. A source
  // keeps each offered message until that answer and offers a refused one
  // again. Two entries per source are enough for one message per cycle.
  logic [7:0][7:0]  request;
  logic [7:0][16:0] offer;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  pending_slots;
  logic [7:0]       taken;
  logic [7:0]       source_empty;

  assign taken = xo_valid & xo_ready;

  for (genvar source = 0; source < 8; source++) begin : g_source
    entry_state_t state [2];
    entry_state_t state_next [2];
    message_t     entry [2];
    message_t     incoming;
    message_t     offered;
    logic         answered;
    logic         retry_any;
    logic         retry_index;
    logic         free_index;

    assign incoming = '{dest: xo_dest[source], slot: xo_slot[source], row: xo_row[source], pos: xo_pos[source]};

    always_comb begin
      answered = 1'b0;
      for (int dest = 0; dest < 8; dest++) begin
        answered = answered | grant[dest][source];
      end
    end

    assign retry_any = state[0] == RETRY || state[1] == RETRY;
    assign retry_index = state[0] != RETRY;
    assign free_index = state[0] != EMPTY;
    assign source_empty[source] = state[0] == EMPTY && state[1] == EMPTY;
    assign offered = retry_any ? entry[retry_index] : incoming;
    assign request[source] = retry_any ? 8'(1) << offered.dest : (taken[source] ? 8'(1) << incoming.dest : 8'd0);
    assign offer[source] = {offered.slot, offered.row, offered.pos};

    always_comb begin
      for (int index = 0; index < 2; index++) begin
        state_next[index] = state[index];
        if (state[index] == OFFERED) begin
          state_next[index] = answered ? EMPTY : RETRY;
        end
      end
      if (retry_any) begin
        state_next[retry_index] = OFFERED;
      end else if (taken[source]) begin
        state_next[free_index] = OFFERED;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[0] <= EMPTY;
        state[1] <= EMPTY;
        xo_ready[source] <= 1'b0;
      end else begin
        state[0] <= state_next[0];
        state[1] <= state_next[1];
        xo_ready[source] <= state_next[0] != RETRY && state_next[1] != RETRY
                         && (state_next[0] == EMPTY || state_next[1] == EMPTY);
      end
    end

    for (genvar index = 0; index < 2; index++) begin : g_entry
      logic     entry_clk;
      message_t held;

      fec_clkgate u_gate (
        .clk        (clk),
        .enable     (!retry_any && taken[source] && free_index == 1'(index)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= incoming;
      end

      assign entry[index] = held;
    end

    // slots with a message still held here
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_slots[source] <= 8'd0;
      end else begin
        pending_slots[source] <= (state[0] != EMPTY ? 8'(1) << entry[0].slot : 8'd0)
                               | (state[1] != EMPTY ? 8'(1) << entry[1].slot : 8'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n && checking) begin
        assert (!(taken[source] && retry_any))
          else $error("fec_xbar: source %0d took a message while one waits for a retry", source);
        assert (!(taken[source] && state[0] != EMPTY && state[1] != EMPTY))
          else $error("fec_xbar: source %0d took a message with both entries in use", source);
      end
    end
  end

  // destinations: round-robin arbiter, queue and the xi_ register at the tap
  logic [7:0][7:0] settled;
  logic [7:0]      dest_empty;

  function automatic logic [7:0] lowest(logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < 8; index++) begin
      below[index] = below[index - 1] | bits[index - 1];
    end
    return bits & ~below;
  endfunction

  for (genvar dest = 0; dest < 8; dest++) begin : g_dest
    logic [7:0]  candidates;
    logic [7:0]  after_last;
    logic [7:0]  upper;
    logic [7:0]  winner;
    logic [16:0] winner_offer;
    logic        push;
    logic        room;

    always_comb begin
      for (int source = 0; source < 8; source++) begin
        candidates[source] = request[source][dest];
      end
    end

    // The winner is picked whether or not the queue has room. The queue
    // controls then wait only for the request OR, not for the arbiter.
    assign upper = candidates & after_last;
    assign winner = upper != 8'd0 ? lowest(upper) : lowest(candidates);
    assign push = room && candidates != 8'd0;

    always_comb begin
      winner_offer = '0;
      for (int source = 0; source < 8; source++) begin
        winner_offer = winner_offer | (offer[source] & {17{winner[source]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        after_last <= 8'hff;
        grant[dest] <= 8'd0;
      end else begin
        grant[dest] <= room ? winner : 8'd0;
        if (push) begin
          after_last <= ~((winner << 1) - 8'd1);
        end
      end
    end

    // queue behind the xi_ register, which is its head
    logic [16:0] queue [QUEUE];
    logic [1:0]  queued;
    logic [1:0]  queued_next;
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic        head_free;
    logic        head_load;
    logic        enqueue;
    logic        dequeue;

    assign head_free = !xi_valid[dest] || xi_ready[dest];
    assign dequeue = head_free && queued != 2'd0;
    assign enqueue = push && !(head_free && queued == 2'd0);
    assign head_load = head_free && (queued != 2'd0 || push);
    assign queued_next = queued - 2'(dequeue) + 2'(enqueue);
    assign dest_empty[dest] = !xi_valid[dest] && queued == 2'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        xi_valid[dest] <= 1'b0;
        queued <= 2'd0;
        room <= 1'b0;
        write_index <= 2'd0;
        read_index <= 2'd0;
      end else begin
        queued <= queued_next;
        room <= queued_next != 2'(QUEUE);
        if (head_free) begin
          xi_valid[dest] <= head_load;
        end
        if (enqueue) begin
          write_index <= write_index == 2'(QUEUE - 1) ? 2'd0 : write_index + 2'd1;
        end
        if (dequeue) begin
          read_index <= read_index == 2'(QUEUE - 1) ? 2'd0 : read_index + 2'd1;
        end
      end
    end

    for (genvar index = 0; index < QUEUE; index++) begin : g_queue
      logic        queue_clk;
      logic [16:0] held;

      fec_clkgate u_gate (
        .clk        (clk),
        .enable     (enqueue && write_index == 2'(index)),
        .test_enable(test_enable),
        .gated_clk  (queue_clk)
      );

      always_ff @(posedge queue_clk) begin
        held <= winner_offer;
      end

      assign queue[index] = held;
    end

    logic        head_clk;
    logic [16:0] head;

    fec_clkgate u_head_gate (
      .clk        (clk),
      .enable     (head_load),
      .test_enable(test_enable),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= queued != 2'd0 ? queue[read_index] : winner_offer;
    end

    assign {xi_slot[dest], xi_row[dest], xi_pos[dest]} = head;

    // Grants are counted one cycle late, off the arbitration path. The
    // source still holds the message in that cycle, where pending_slots sees it.
    logic       counted;
    logic [2:0] counted_slot;
    logic [7:0] sent [8];
    logic [7:0] sent_next;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counted <= 1'b0;
      end else begin
        counted <= push;
      end
    end

    always_ff @(posedge clk) begin
      counted_slot <= winner_offer[16:14];
    end

    assign sent_next = sent[counted_slot] + 8'd1;

    for (genvar slot = 0; slot < 8; slot++) begin : g_sent
      logic       sent_clk;
      logic [7:0] count;

      fec_clkgate u_gate (
        .clk        (clk),
        .enable     (!reset_n || (counted && counted_slot == 3'(slot))),
        .test_enable(test_enable),
        .gated_clk  (sent_clk)
      );

      always_ff @(posedge sent_clk) begin
        count <= reset_n ? sent_next : 8'd0;
      end

      assign sent[slot] = count;
    end

    // messages granted per slot against the partition's landed count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        settled[dest] <= 8'hff;
      end else begin
        for (int slot = 0; slot < 8; slot++) begin
          settled[dest][slot] <= sent[slot] == sts_landed[dest][8*slot +: 8];
        end
      end
    end
  end

  // slots that received a message this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_hits <= 8'd0;
    end else begin
      slot_hits <= 8'd0;
      for (int source = 0; source < 8; source++) begin
        if (taken[source]) begin
          slot_hits[xo_slot[source]] <= 1'b1;
        end
      end
    end
  end

  // A message stays in pending_slots until it is counted as sent, and
  // slot_settled accounts for it from the third cycle after the top takes it.
  // The scheduler sees sts_quiet through two registers, which keeps the
  // sending decode from looking done any earlier.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_settled <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        logic all_landed;
        logic held;
        all_landed = 1'b1;
        held = 1'b0;
        for (int index = 0; index < 8; index++) begin
          all_landed = all_landed && settled[index][slot];
          held = held || pending_slots[index][slot];
        end
        slot_settled[slot] <= all_landed && !held;
      end
    end
  end

  // Latency on an idle tile, from the top taking a message to the landed
  // count moving at its destination. A later message into the same
  // destination slot would hide the change, so it ends the measurement.
  // An own ingress row of the destination goes ahead of the flip's write at
  // its data SRAM, so the destination taking one ends it too.
  localparam int LATENCY_LIMIT = 6;

  logic       probe_active;
  logic [2:0] probe_dest;
  logic [2:0] probe_slot;
  logic [7:0] probe_landed;
  logic [3:0] probe_age;
  logic       probe_hidden;
  logic       probe_ingress;
  logic       top_empty;
  logic       single;

  assign top_empty = source_empty == 8'hff && dest_empty == 8'hff && settled == '1;
  assign single = taken != 8'd0 && (taken & (taken - 8'd1)) == 8'd0;
  assign probe_ingress = ing_valid && ing_part == probe_dest;

  always_comb begin
    probe_hidden = 1'b0;
    for (int source = 0; source < 8; source++) begin
      probe_hidden = probe_hidden || (taken[source] && xo_dest[source] == probe_dest && xo_slot[source] == probe_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_active <= 1'b0;
    end else if (probe_active) begin
      if (sts_landed[probe_dest][8*probe_slot +: 8] != probe_landed) begin
        probe_active <= 1'b0;
        assert (!checking || probe_age <= 4'(LATENCY_LIMIT))
          else $error("fec_xbar: message to partition %0d slot %0d landed after %0d cycles", probe_dest, probe_slot, probe_age);
      end else if (probe_hidden || probe_ingress) begin
        probe_active <= 1'b0;
      end else begin
        probe_age <= probe_age + 4'd1;
        assert (!checking || probe_age < 4'(LATENCY_LIMIT))
          else $error("fec_xbar: message to partition %0d slot %0d not landed within %0d cycles", probe_dest, probe_slot, LATENCY_LIMIT);
      end
    end else if (single && top_empty) begin
      for (int source = 0; source < 8; source++) begin
        if (taken[source] && sts_idle[xo_dest[source]]) begin
          probe_active <= 1'b1;
          probe_dest <= xo_dest[source];
          probe_slot <= xo_slot[source];
          probe_landed <= sts_landed[xo_dest[source]][8*xo_slot[source] +: 8];
          probe_age <= 4'd1;
        end
      end
    end
  end

endmodule

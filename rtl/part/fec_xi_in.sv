module fec_xi_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        xi_valid,
  output logic        xi_ready,
  input  logic [2:0]  xi_slot,
  input  logic [4:0]  xi_row,
  input  logic [8:0]  xi_pos,

  input  logic [7:0]  live,
  input  logic        syn_free,
  input  logic [2:0]  flip_depth_lo,
  input  logic [2:0]  flip_depth_hi,

  output logic        flip_lo,
  output logic        flip_hi,
  output logic [2:0]  flip_slot,
  output logic [4:0]  flip_local,
  output logic [6:0]  flip_column,

  output logic        syn_dispatch,
  output logic        syn_live,
  output logic [2:0]  syn_slot,
  output logic [4:0]  syn_local,
  output logic [29:0] syn_weight,
  output logic        syn_flip,
  output logic        syn_hi,

  output logic [2:0]  depth,
  output logic        busy
);

  import fec_pkg::*;

  localparam int DEPTH = 4;
  localparam int FLIP_DEPTH = 4;

  function automatic logic [9:0] times_alpha(logic [9:0] x);
    return x[9] ? {x[8:0], 1'b0} ^ GF_POLY[9:0] : {x[8:0], 1'b0};
  endfunction

  // contrib(j) for every position, stepped from contrib(511) = {1, 1, 1} to keep elaboration short
  function automatic logic [511:0][29:0] position_weights();
    logic [511:0][29:0] weight;
    logic [9:0]         s1;
    logic [9:0]         s3;
    logic [9:0]         s5;
    s1 = 10'd1;
    s3 = 10'd1;
    s5 = 10'd1;
    for (int j = 511; j >= 0; j--) begin
      weight[j] = {s5, s3, s1};
      s1 = times_alpha(s1);
      for (int k = 0; k < 3; k++) begin
        s3 = times_alpha(s3);
      end
      for (int k = 0; k < 5; k++) begin
        s5 = times_alpha(s5);
      end
    end
    return weight;
  endfunction

  localparam logic [511:0][29:0] WEIGHT = position_weights();

  // boundary register
  logic       edge_valid;
  logic [2:0] edge_slot;
  logic [4:0] edge_row;
  logic [8:0] edge_pos;
  logic       accept;

  assign accept = xi_valid && xi_ready;

  logic edge_flip_lo;
  logic edge_flip_hi;

  // the flip requests get registers of their own, apart from the heavily loaded position bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_flip_lo <= 1'b0;
      edge_flip_hi <= 1'b0;
    end else begin
      edge_valid <= accept;
      edge_flip_lo <= accept && xi_pos[8] && !xi_pos[7];
      edge_flip_hi <= accept && xi_pos[8] && xi_pos[7];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      edge_slot <= xi_slot;
      edge_row <= xi_row;
      edge_pos <= xi_pos;
    end
  end

  // the data flip leaves at once, the syndrome update after the position lookup
  assign flip_lo = edge_flip_lo;
  assign flip_hi = edge_flip_hi;
  assign flip_slot = edge_slot;
  assign flip_local = edge_row;
  assign flip_column = edge_pos[6:0];

  logic        lookup_valid;
  logic [2:0]  lookup_slot;
  logic [4:0]  lookup_row;
  logic [29:0] lookup_weight;
  logic [1:0]  lookup_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= edge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid) begin
      lookup_slot <= edge_slot;
      lookup_row <= edge_row;
      lookup_weight <= WEIGHT[edge_pos];
      lookup_kind <= edge_pos[8:7];
    end
  end

  // queue behind the lookup register
  logic        queue_empty;
  logic [39:0] queue_head;
  logic        queue_push;
  logic        queue_pop;
  logic        dispatch;

  fec_part_fifo #(
    .WIDTH(40),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (queue_push),
    .push_data({lookup_slot, lookup_row, lookup_weight, lookup_kind}),
    .pop      (queue_pop),
    .empty    (queue_empty),
    .full     (),
    .head     (queue_head),
    .count    (depth)
  );

  // oldest first, straight from the lookup register when the queue is empty
  // Updates to dead slots still take a pipeline slot, so that they complete in order with the others.
  assign {syn_slot, syn_local, syn_weight, syn_flip, syn_hi} = queue_empty ? {lookup_slot, lookup_row, lookup_weight, lookup_kind} : queue_head;
  assign dispatch = (!queue_empty || lookup_valid) && syn_free;
  assign syn_dispatch = dispatch;
  assign syn_live = live[syn_slot];
  assign queue_pop = dispatch && !queue_empty;
  assign queue_push = lookup_valid && !(dispatch && queue_empty);

  // ready leaves room for every message in the boundary and lookup registers, and one more
  logic [2:0] depth_next;
  logic [2:0] held_next;
  logic [2:0] flip_lo_next;
  logic [2:0] flip_hi_next;
  logic       room;
  logic       flip_room;

  assign depth_next = depth + 3'(queue_push) - 3'(queue_pop);
  assign held_next = 3'(accept) + 3'(edge_valid);
  assign room = depth_next + held_next < 3'(DEPTH);
  assign flip_lo_next = flip_depth_lo + 3'(flip_lo);
  assign flip_hi_next = flip_depth_hi + 3'(flip_hi);
  assign flip_room = flip_lo_next + 3'(accept) < 3'(FLIP_DEPTH) && flip_hi_next + 3'(accept) < 3'(FLIP_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xi_ready <= 1'b0;
    end else begin
      xi_ready <= room && flip_room;
    end
  end

  assign busy = edge_valid || lookup_valid || !queue_empty;

endmodule

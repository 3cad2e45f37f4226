module fec_flip #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             remote_valid,
  input  logic [2:0]       remote_slot,
  input  logic [4:0]       remote_local,
  input  logic [6:0]       remote_column,
  output logic [2:0]       remote_depth,

  input  logic             local_valid,
  input  logic [2:0]       local_slot,
  input  logic [4:0]       local_local,
  input  logic [6:0]       local_column,
  input  logic [TAG_W-1:0] local_tag,
  input  logic [1:0]       local_root,
  output logic             local_take,

  input  logic             ingress_write,
  input  logic             egress_read,
  output logic             read_en,
  output logic             write_en,
  output logic             writing,
  output logic [7:0]       addr,
  output logic [127:0]     wdata,
  input  logic [127:0]     rdata,

  output logic             remote_done,
  output logic [2:0]       remote_done_slot,
  output logic             local_done,
  output logic [TAG_W-1:0] local_done_tag,
  output logic [1:0]       local_done_root,

  input  logic [7:0]       draining,
  output logic             busy
);

  localparam int REQUEST_W = 3 + 5 + 7 + TAG_W + 2 + 1;

  // remote queue
  logic        queue_empty;
  logic [14:0] queue_head;
  logic        queue_pop;

  fec_part_fifo #(
    .WIDTH(15),
    .DEPTH(4)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (remote_valid),
    .push_data({remote_slot, remote_local, remote_column}),
    .pop      (queue_pop),
    .empty    (queue_empty),
    .full     (),
    .head     (queue_head),
    .count    (remote_depth)
  );

  logic [REQUEST_W-1:0] local_request;

  assign local_request = {local_slot, local_local, local_column, local_tag, local_root, 1'b0};

  // current flip, read and written back with one bit inverted
  typedef enum logic [1:0] {
    IDLE,
    READ,
    WRITE
  } phase_t;

  phase_t               phase;
  logic [REQUEST_W-1:0] current;
  logic [2:0]           current_slot;
  logic [4:0]           current_local;
  logic [6:0]           current_column;
  logic [TAG_W-1:0]     current_tag;
  logic [1:0]           current_root;
  logic                 current_remote;

  assign {current_slot, current_local, current_column, current_tag, current_root, current_remote} = current;

  // new request, remote and local in turn
  logic                 prefer_local;
  logic                 pick_local;
  logic                 pick_remote;
  logic [REQUEST_W-1:0] request;
  logic                 port_free;
  logic                 start;

  assign pick_local = local_valid && (prefer_local || queue_empty);
  assign pick_remote = !queue_empty && !pick_local;
  assign request = pick_local ? local_request : {queue_head, TAG_W'(0), 2'd0, 1'b1};
  assign port_free = !ingress_write && !egress_read;
  assign start = phase == IDLE && (pick_local || pick_remote) && port_free;
  assign queue_pop = start && pick_remote;
  assign local_take = start && pick_local;

  // port requests, ingress first, then this write, the egress read and this read
  logic retry;

  assign retry = phase == READ && port_free;
  assign write_en = phase == WRITE && !ingress_write;
  assign writing = phase == WRITE;
  assign read_en = start || retry;
  assign addr = phase == IDLE ? {request[REQUEST_W-1 -: 3], request[REQUEST_W-4 -: 5]} : {current_slot, current_local};

  always_comb begin
    wdata = rdata;
    wdata[current_column] = !rdata[current_column];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      prefer_local <= 1'b0;
    end else begin
      if (start) begin
        phase <= WRITE;
        prefer_local <= !pick_local;
      end else if (retry) begin
        phase <= WRITE;
      end else if (phase == WRITE) begin
        phase <= write_en ? IDLE : READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      current <= request;
    end
  end

  assign remote_done = write_en && current_remote;
  assign remote_done_slot = current_slot;
  assign local_done = write_en && !current_remote;
  assign local_done_tag = current_tag;
  assign local_done_root = current_root;
  assign busy = phase != IDLE || !queue_empty;

  // no flip into a draining slot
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
      assert (!(write_en && draining[current_slot]))
        else $error("fec_flip: flip written into a slot that is draining");
    end
  end

endmodule

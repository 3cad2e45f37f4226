module fec_data_mem #(
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             row_own,
  input  logic [2:0]       row_slot,
  input  logic [4:0]       row_local,
  input  logic [255:0]     row_data,

  input  logic             egress_lo_request,
  input  logic             egress_hi_request,
  input  logic [7:0]       egress_lo_addr,
  input  logic [7:0]       egress_hi_addr,
  output logic             egress_lo_grant,
  output logic             egress_hi_grant,

  input  logic             remote_lo,
  input  logic             remote_hi,
  input  logic [2:0]       remote_slot,
  input  logic [4:0]       remote_local,
  input  logic [6:0]       remote_column,
  output logic [2:0]       remote_depth_lo,
  output logic [2:0]       remote_depth_hi,

  input  logic             local_lo,
  input  logic             local_hi,
  input  logic [2:0]       local_slot,
  input  logic [4:0]       local_local,
  input  logic [6:0]       local_column,
  input  logic [TAG_W-1:0] local_tag,
  input  logic [1:0]       local_root,
  output logic             local_take_lo,
  output logic             local_take_hi,

  output logic             lo_ce,
  output logic             lo_we,
  output logic [7:0]       lo_addr,
  output logic [127:0]     lo_wdata,
  input  logic [127:0]     lo_rdata,
  output logic             hi_ce,
  output logic             hi_we,
  output logic [7:0]       hi_addr,
  output logic [127:0]     hi_wdata,
  input  logic [127:0]     hi_rdata,

  output logic             remote_done_lo,
  output logic [2:0]       remote_done_slot_lo,
  output logic             remote_done_hi,
  output logic [2:0]       remote_done_slot_hi,
  output logic             local_done_lo,
  output logic [TAG_W-1:0] local_done_tag_lo,
  output logic [1:0]       local_done_root_lo,
  output logic             local_done_hi,
  output logic [TAG_W-1:0] local_done_tag_hi,
  output logic [1:0]       local_done_root_hi,

  input  logic [7:0]       draining,
  output logic             busy
);

  logic [7:0] row_addr;

  assign row_addr = {row_slot, row_local};

  // columns 127:0
  logic         flip_lo_read;
  logic         flip_lo_write;
  logic         flip_lo_writing;
  logic [7:0]   flip_lo_addr;
  logic [127:0] flip_lo_wdata;
  logic         flip_lo_busy;

  fec_flip #(
    .TAG_W(TAG_W)
  ) u_flip_lo (
    .clk             (clk),
    .rst_n           (rst_n),
    .remote_valid    (remote_lo),
    .remote_slot     (remote_slot),
    .remote_local    (remote_local),
    .remote_column   (remote_column),
    .remote_depth    (remote_depth_lo),
    .local_valid     (local_lo),
    .local_slot      (local_slot),
    .local_local     (local_local),
    .local_column    (local_column),
    .local_tag       (local_tag),
    .local_root      (local_root),
    .local_take      (local_take_lo),
    .ingress_write   (row_own),
    .egress_read     (egress_lo_request),
    .read_en         (flip_lo_read),
    .write_en        (flip_lo_write),
    .writing         (flip_lo_writing),
    .addr            (flip_lo_addr),
    .wdata           (flip_lo_wdata),
    .rdata           (lo_rdata),
    .remote_done     (remote_done_lo),
    .remote_done_slot(remote_done_slot_lo),
    .local_done      (local_done_lo),
    .local_done_tag  (local_done_tag_lo),
    .local_done_root (local_done_root_lo),
    .draining        (draining),
    .busy            (flip_lo_busy)
  );

  assign egress_lo_grant = egress_lo_request && !row_own && !flip_lo_write;
  assign lo_ce = row_own || flip_lo_write || egress_lo_request || flip_lo_read;
  assign lo_we = row_own || flip_lo_write;
  assign lo_wdata = row_own ? row_data[127:0] : flip_lo_wdata;

  always_comb begin
    if (row_own) begin
      lo_addr = row_addr;
    end else if (egress_lo_request && !flip_lo_writing) begin
      lo_addr = egress_lo_addr;
    end else begin
      lo_addr = flip_lo_addr;
    end
  end

  // columns 255:128
  logic         flip_hi_read;
  logic         flip_hi_write;
  logic         flip_hi_writing;
  logic [7:0]   flip_hi_addr;
  logic [127:0] flip_hi_wdata;
  logic         flip_hi_busy;

  fec_flip #(
    .TAG_W(TAG_W)
  ) u_flip_hi (
    .clk             (clk),
    .rst_n           (rst_n),
    .remote_valid    (remote_hi),
    .remote_slot     (remote_slot),
    .remote_local    (remote_local),
    .remote_column   (remote_column),
    .remote_depth    (remote_depth_hi),
    .local_valid     (local_hi),
    .local_slot      (local_slot),
    .local_local     (local_local),
    .local_column    (local_column),
    .local_tag       (local_tag),
    .local_root      (local_root),
    .local_take      (local_take_hi),
    .ingress_write   (row_own),
    .egress_read     (egress_hi_request),
    .read_en         (flip_hi_read),
    .write_en        (flip_hi_write),
    .writing         (flip_hi_writing),
    .addr            (flip_hi_addr),
    .wdata           (flip_hi_wdata),
    .rdata           (hi_rdata),
    .remote_done     (remote_done_hi),
    .remote_done_slot(remote_done_slot_hi),
    .local_done      (local_done_hi),
    .local_done_tag  (local_done_tag_hi),
    .local_done_root (local_done_root_hi),
    .draining        (draining),
    .busy            (flip_hi_busy)
  );

  assign egress_hi_grant = egress_hi_request && !row_own && !flip_hi_write;
  assign hi_ce = row_own || flip_hi_write || egress_hi_request || flip_hi_read;
  assign hi_we = row_own || flip_hi_write;
  assign hi_wdata = row_own ? row_data[255:128] : flip_hi_wdata;

  always_comb begin
    if (row_own) begin
      hi_addr = row_addr;
    end else if (egress_hi_request && !flip_hi_writing) begin
      hi_addr = egress_hi_addr;
    end else begin
      hi_addr = flip_hi_addr;
    end
  end

  assign busy = flip_lo_busy || flip_hi_busy;

endmodule

module fec_part #(
  parameter int CHIEN_P = fec_pkg::CHIEN_P
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         ing_valid,
  input  logic [7:0]   ing_row,
  input  logic [2:0]   ing_slot,
  input  logic [255:0] ing_data,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [31:0]  egr_data,

  output logic         xo_valid,
  input  logic         xo_ready,
  output logic [2:0]   xo_dest,
  output logic [2:0]   xo_slot,
  output logic [4:0]   xo_row,
  output logic [8:0]   xo_pos,

  input  logic         xi_valid,
  output logic         xi_ready,
  input  logic [2:0]   xi_slot,
  input  logic [4:0]   xi_row,
  input  logic [8:0]   xi_pos,

  input  logic [7:0]   sch_grant,
  input  logic [7:0]   sch_live,
  input  logic         sch_drain,
  input  logic [2:0]   sch_drain_slot,

  output logic [7:0]   sts_nz,
  output logic [7:0]   sts_quiet,
  output logic [7:0]   sts_row_done,
  output logic [7:0]   sts_col_done,
  output logic [63:0]  sts_landed,
  output logic         sts_idle,

  input  logic         cfg_decode_en,
  input  logic         cfg_clear,
  input  logic [3:0]   cfg_cnt_sel,
  output logic [31:0]  cnt_data,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [2:0]   bist_fail
);

  localparam int TAG_W = 3;
  localparam int SEARCH_CYCLES = 512 / CHIEN_P;

  // chains are stitched in layout
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // boundary registers of the control ports
  logic       core_rst_n;
  logic [2:0] part;
  logic [7:0] grant;
  logic [7:0] live;
  logic       drain;
  logic [2:0] drain_slot;
  logic       decode_en;
  logic       clear;
  logic [3:0] cnt_select;
  logic       bist_request;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    part <= part_id;
    live <= sch_live;
    drain_slot <= sch_drain_slot;
    cnt_select <= cfg_cnt_sel;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant <= '0;
      drain <= 1'b0;
      decode_en <= 1'b0;
      clear <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      grant <= sch_grant;
      drain <= sch_drain;
      decode_en <= cfg_decode_en;
      clear <= cfg_clear;
      bist_request <= bist_start;
    end
  end

  // ingress
  logic         row_valid;
  logic         row_own;
  logic         row_first;
  logic         row_last;
  logic [2:0]   row_slot;
  logic [4:0]   row_local;
  logic [255:0] row_data;
  logic [31:0]  row_columns;

  fec_part_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .part_id    (part),
    .ing_valid  (ing_valid),
    .ing_row    (ing_row),
    .ing_slot   (ing_slot),
    .ing_data   (ing_data),
    .row_valid  (row_valid),
    .row_own    (row_own),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_slot   (row_slot),
    .row_local  (row_local),
    .row_data   (row_data),
    .row_columns(row_columns)
  );

  // row and column syndromes
  logic        part_valid;
  logic [2:0]  part_slot;
  logic [4:0]  part_local;
  logic [29:0] part_value;
  logic        row_syn_busy;

  fec_row_syn u_row_syn (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .row_own    (row_own),
    .row_slot   (row_slot),
    .row_local  (row_local),
    .row_data   (row_data),
    .part_valid (part_valid),
    .part_slot  (part_slot),
    .part_local (part_local),
    .part_value (part_value),
    .busy       (row_syn_busy)
  );

  logic        word_valid;
  logic [2:0]  word_slot;
  logic [3:0]  word_index;
  logic [59:0] word_data;
  logic        word_take;

  fec_col_syn u_col_syn (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .row_valid  (row_valid),
    .row_first  (row_first),
    .row_last   (row_last),
    .row_slot   (row_slot),
    .row_columns(row_columns),
    .word_valid (word_valid),
    .word_slot  (word_slot),
    .word_index (word_index),
    .word_data  (word_data),
    .word_take  (word_take)
  );

  // crossbar input
  logic        xi_syn_free;
  logic        xi_flip_lo;
  logic        xi_flip_hi;
  logic [2:0]  xi_flip_slot;
  logic [4:0]  xi_flip_local;
  logic [6:0]  xi_flip_column;
  logic        xi_dispatch;
  logic        xi_live;
  logic [2:0]  xi_out_slot;
  logic [4:0]  xi_out_local;
  logic [29:0] xi_weight;
  logic        xi_flip;
  logic        xi_hi;
  logic [2:0]  xi_depth;
  logic        xi_busy;
  logic [2:0]  remote_depth_lo;
  logic [2:0]  remote_depth_hi;

  fec_xi_in u_xi_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .xi_valid     (xi_valid),
    .xi_ready     (xi_ready),
    .xi_slot      (xi_slot),
    .xi_row       (xi_row),
    .xi_pos       (xi_pos),
    .live         (live),
    .syn_free     (xi_syn_free),
    .flip_depth_lo(remote_depth_lo),
    .flip_depth_hi(remote_depth_hi),
    .flip_lo      (xi_flip_lo),
    .flip_hi      (xi_flip_hi),
    .flip_slot    (xi_flip_slot),
    .flip_local   (xi_flip_local),
    .flip_column  (xi_flip_column),
    .syn_dispatch (xi_dispatch),
    .syn_live     (xi_live),
    .syn_slot     (xi_out_slot),
    .syn_local    (xi_out_local),
    .syn_weight   (xi_weight),
    .syn_flip     (xi_flip),
    .syn_hi       (xi_hi),
    .depth        (xi_depth),
    .busy         (xi_busy)
  );

  // syndrome memory
  logic             own_valid;
  logic [2:0]       own_slot;
  logic [4:0]       own_local;
  logic [29:0]      own_value;
  logic [TAG_W-1:0] own_tag;
  logic             issue_request;
  logic [2:0]       issue_slot;
  logic [4:0]       issue_local;
  logic             issue_grant;
  logic             rf_ren;
  logic [6:0]       rf_raddr;
  logic             rf_wen;
  logic [6:0]       rf_waddr;
  logic [63:0]      rf_wdata;
  logic [63:0]      rf_wmask;
  logic [63:0]      rf_rdata;
  logic             read_valid;
  logic [29:0]      read_syn;
  logic             own_done;
  logic [TAG_W-1:0] own_done_tag;
  logic             xi_done;
  logic [2:0]       xi_done_slot;
  logic             xi_done_flip;
  logic             xi_done_hi;
  logic             xi_dropped;
  logic             part_written;
  logic [2:0]       part_written_slot;
  logic             part_written_last;
  logic             word_written;
  logic [2:0]       word_written_slot;
  logic             word_written_last;
  logic [255:0]     nonzero;
  logic [7:0]       slot_nonzero;
  logic [3:0]       update_depth;
  logic             syn_busy;

  fec_syn_mem #(
    .TAG_W(TAG_W)
  ) u_syn_mem (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .own_valid        (own_valid),
    .own_slot         (own_slot),
    .own_local        (own_local),
    .own_value        (own_value),
    .own_tag          (own_tag),
    .part_valid       (part_valid),
    .part_slot        (part_slot),
    .part_local       (part_local),
    .part_value       (part_value),
    .word_valid       (word_valid),
    .word_slot        (word_slot),
    .word_index       (word_index),
    .word_data        (word_data),
    .word_take        (word_take),
    .issue_request    (issue_request),
    .issue_slot       (issue_slot),
    .issue_local      (issue_local),
    .issue_grant      (issue_grant),
    .xi_free          (xi_syn_free),
    .xi_dispatch      (xi_dispatch),
    .xi_live          (xi_live),
    .xi_slot          (xi_out_slot),
    .xi_local         (xi_out_local),
    .xi_weight        (xi_weight),
    .xi_flip          (xi_flip),
    .xi_hi            (xi_hi),
    .rf_ren           (rf_ren),
    .rf_raddr         (rf_raddr),
    .rf_wen           (rf_wen),
    .rf_waddr         (rf_waddr),
    .rf_wdata         (rf_wdata),
    .rf_wmask         (rf_wmask),
    .rf_rdata         (rf_rdata),
    .read_valid       (read_valid),
    .read_syn         (read_syn),
    .own_done         (own_done),
    .own_done_tag     (own_done_tag),
    .xi_done          (xi_done),
    .xi_done_slot     (xi_done_slot),
    .xi_done_flip     (xi_done_flip),
    .xi_done_hi       (xi_done_hi),
    .xi_dropped       (xi_dropped),
    .part_written     (part_written),
    .part_written_slot(part_written_slot),
    .part_written_last(part_written_last),
    .word_written     (word_written),
    .word_written_slot(word_written_slot),
    .word_written_last(word_written_last),
    .nonzero          (nonzero),
    .slot_nonzero     (slot_nonzero),
    .queue_depth      (update_depth),
    .busy             (syn_busy)
  );

  // issue
  logic             entry_free;
  logic [TAG_W-1:0] entry_tag;
  logic [TAG_W-1:0] read_tag;
  logic             release_valid;
  logic [2:0]       release_slot;
  logic [4:0]       release_local;

  fec_issue #(
    .CHIEN_P(CHIEN_P),
    .TAG_W  (TAG_W)
  ) u_issue (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .decode_en    (decode_en),
    .grant        (grant),
    .nonzero      (nonzero),
    .entry_free   (entry_free),
    .entry_tag    (entry_tag),
    .request      (issue_request),
    .request_slot (issue_slot),
    .request_local(issue_local),
    .granted      (issue_grant),
    .read_tag     (read_tag),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .release_local(release_local)
  );

  // key equation and root search
  logic             locator_valid;
  logic [9:0]       sigma1;
  logic [9:0]       sigma2;
  logic [9:0]       sigma3;
  logic [1:0]       degree;
  logic             locator_fail;
  logic [29:0]      locator_syn;
  logic [TAG_W-1:0] locator_tag;

  fec_keyeq #(
    .TAG_W(TAG_W)
  ) u_keyeq (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (read_valid),
    .in_syn    (read_syn),
    .in_tag    (read_tag),
    .out_valid (locator_valid),
    .out_sigma1(sigma1),
    .out_sigma2(sigma2),
    .out_sigma3(sigma3),
    .out_degree(degree),
    .out_fail  (locator_fail),
    .out_syn   (locator_syn),
    .out_tag   (locator_tag)
  );

  logic             search_done;
  logic             search_accepted;
  logic [2:0]       root_valid;
  logic [8:0]       root_pos0;
  logic [8:0]       root_pos1;
  logic [8:0]       root_pos2;
  logic [29:0]      done_syn;
  logic [TAG_W-1:0] done_tag;

  fec_chien #(
    .CHIEN_P(CHIEN_P),
    .TAG_W  (TAG_W)
  ) u_chien (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .start      (locator_valid),
    .sigma1     (sigma1),
    .sigma2     (sigma2),
    .sigma3     (sigma3),
    .degree     (degree),
    .fail       (locator_fail),
    .syn        (locator_syn),
    .tag        (locator_tag),
    .busy       (),
    .done       (search_done),
    .accepted   (search_accepted),
    .root_count (),
    .root_valid (root_valid),
    .root_pos0  (root_pos0),
    .root_pos1  (root_pos1),
    .root_pos2  (root_pos2),
    .out_syn    (done_syn),
    .out_tag    (done_tag)
  );

  // cycles with a search under way, for the busy counter
  logic [$clog2(SEARCH_CYCLES+1)-1:0] search_left;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      search_left <= '0;
    end else if (locator_valid) begin
      search_left <= ($clog2(SEARCH_CYCLES+1))'(SEARCH_CYCLES);
    end else if (search_left != '0) begin
      search_left <= search_left - 1'b1;
    end
  end

  // corrections
  logic             local_lo;
  logic             local_hi;
  logic [2:0]       local_slot;
  logic [4:0]       local_local;
  logic [6:0]       local_column;
  logic [TAG_W-1:0] local_tag;
  logic [1:0]       local_root;
  logic             local_take_lo;
  logic             local_take_hi;
  logic             local_done_lo;
  logic [TAG_W-1:0] local_done_tag_lo;
  logic [1:0]       local_done_root_lo;
  logic             local_done_hi;
  logic [TAG_W-1:0] local_done_tag_hi;
  logic [1:0]       local_done_root_hi;
  logic [7:0]       quiet;
  logic             count_accepted;
  logic             count_failed;
  logic             count_sent;
  logic             corr_busy;

  fec_corr #(
    .TAG_W(TAG_W)
  ) u_corr (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .part_id           (part),
    .issue_granted     (issue_grant),
    .issue_slot        (issue_slot),
    .issue_local       (issue_local),
    .entry_free        (entry_free),
    .entry_tag         (entry_tag),
    .done              (search_done),
    .accepted          (search_accepted),
    .root_valid        (root_valid),
    .root_pos0         (root_pos0),
    .root_pos1         (root_pos1),
    .root_pos2         (root_pos2),
    .done_syn          (done_syn),
    .done_tag          (done_tag),
    .xo_valid          (xo_valid),
    .xo_ready          (xo_ready),
    .xo_dest           (xo_dest),
    .xo_slot           (xo_slot),
    .xo_row            (xo_row),
    .xo_pos            (xo_pos),
    .own_valid         (own_valid),
    .own_slot          (own_slot),
    .own_local         (own_local),
    .own_value         (own_value),
    .own_tag           (own_tag),
    .own_done          (own_done),
    .own_done_tag      (own_done_tag),
    .local_lo          (local_lo),
    .local_hi          (local_hi),
    .local_slot        (local_slot),
    .local_local       (local_local),
    .local_column      (local_column),
    .local_tag         (local_tag),
    .local_root        (local_root),
    .local_take_lo     (local_take_lo),
    .local_take_hi     (local_take_hi),
    .local_done_lo     (local_done_lo),
    .local_done_tag_lo (local_done_tag_lo),
    .local_done_root_lo(local_done_root_lo),
    .local_done_hi     (local_done_hi),
    .local_done_tag_hi (local_done_tag_hi),
    .local_done_root_hi(local_done_root_hi),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .release_local     (release_local),
    .quiet             (quiet),
    .count_accepted    (count_accepted),
    .count_failed      (count_failed),
    .count_sent        (count_sent),
    .busy              (corr_busy)
  );

  // data memory and read-out
  logic         egress_lo_request;
  logic         egress_hi_request;
  logic [7:0]   egress_lo_addr;
  logic [7:0]   egress_hi_addr;
  logic         egress_lo_grant;
  logic         egress_hi_grant;
  logic         egress_busy;
  logic         lo_ce;
  logic         lo_we;
  logic [7:0]   lo_addr;
  logic [127:0] lo_wdata;
  logic [127:0] lo_rdata;
  logic         hi_ce;
  logic         hi_we;
  logic [7:0]   hi_addr;
  logic [127:0] hi_wdata;
  logic [127:0] hi_rdata;
  logic         remote_done_lo;
  logic [2:0]   remote_done_slot_lo;
  logic         remote_done_hi;
  logic [2:0]   remote_done_slot_hi;
  logic [7:0]   draining;
  logic         data_busy;

  fec_data_mem #(
    .TAG_W(TAG_W)
  ) u_data_mem (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .row_own            (row_own),
    .row_slot           (row_slot),
    .row_local          (row_local),
    .row_data           (row_data),
    .egress_lo_request  (egress_lo_request),
    .egress_hi_request  (egress_hi_request),
    .egress_lo_addr     (egress_lo_addr),
    .egress_hi_addr     (egress_hi_addr),
    .egress_lo_grant    (egress_lo_grant),
    .egress_hi_grant    (egress_hi_grant),
    .remote_lo          (xi_flip_lo),
    .remote_hi          (xi_flip_hi),
    .remote_slot        (xi_flip_slot),
    .remote_local       (xi_flip_local),
    .remote_column      (xi_flip_column),
    .remote_depth_lo    (remote_depth_lo),
    .remote_depth_hi    (remote_depth_hi),
    .local_lo           (local_lo),
    .local_hi           (local_hi),
    .local_slot         (local_slot),
    .local_local        (local_local),
    .local_column       (local_column),
    .local_tag          (local_tag),
    .local_root         (local_root),
    .local_take_lo      (local_take_lo),
    .local_take_hi      (local_take_hi),
    .lo_ce              (lo_ce),
    .lo_we              (lo_we),
    .lo_addr            (lo_addr),
    .lo_wdata           (lo_wdata),
    .lo_rdata           (lo_rdata),
    .hi_ce              (hi_ce),
    .hi_we              (hi_we),
    .hi_addr            (hi_addr),
    .hi_wdata           (hi_wdata),
    .hi_rdata           (hi_rdata),
    .remote_done_lo     (remote_done_lo),
    .remote_done_slot_lo(remote_done_slot_lo),
    .remote_done_hi     (remote_done_hi),
    .remote_done_slot_hi(remote_done_slot_hi),
    .local_done_lo      (local_done_lo),
    .local_done_tag_lo  (local_done_tag_lo),
    .local_done_root_lo (local_done_root_lo),
    .local_done_hi      (local_done_hi),
    .local_done_tag_hi  (local_done_tag_hi),
    .local_done_root_hi (local_done_root_hi),
    .draining           (draining),
    .busy               (data_busy)
  );

  fec_egress u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .drain      (drain),
    .drain_slot (drain_slot),
    .lo_request (egress_lo_request),
    .hi_request (egress_hi_request),
    .lo_addr    (egress_lo_addr),
    .hi_addr    (egress_hi_addr),
    .lo_grant   (egress_lo_grant),
    .hi_grant   (egress_hi_grant),
    .lo_rdata   (lo_rdata),
    .hi_rdata   (hi_rdata),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .busy       (egress_busy)
  );

  // memory test
  logic         bist_mode;
  logic         bist_data_ce;
  logic         bist_data_we;
  logic [7:0]   bist_data_addr;
  logic [127:0] bist_data_wdata;
  logic         bist_rf_ren;
  logic [6:0]   bist_rf_raddr;
  logic         bist_rf_wen;
  logic [6:0]   bist_rf_waddr;
  logic [63:0]  bist_rf_wdata;

  fec_part_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .start      (bist_request),
    .bist_mode  (bist_mode),
    .data_ce    (bist_data_ce),
    .data_we    (bist_data_we),
    .data_addr  (bist_data_addr),
    .data_wdata (bist_data_wdata),
    .lo_rdata   (lo_rdata),
    .hi_rdata   (hi_rdata),
    .rf_ren     (bist_rf_ren),
    .rf_raddr   (bist_rf_raddr),
    .rf_wen     (bist_rf_wen),
    .rf_waddr   (bist_rf_waddr),
    .rf_wdata   (bist_rf_wdata),
    .rf_rdata   (rf_rdata),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // SRAMs
  fec_sram_data u_data_lo (
    .clk       (clk),
    .bist_mode (bist_mode),
    .ce        (lo_ce),
    .we        (lo_we),
    .addr      (lo_addr),
    .wdata     (lo_wdata),
    .bist_ce   (bist_data_ce),
    .bist_we   (bist_data_we),
    .bist_addr (bist_data_addr),
    .bist_wdata(bist_data_wdata),
    .rdata     (lo_rdata)
  );

  fec_sram_data u_data_hi (
    .clk       (clk),
    .bist_mode (bist_mode),
    .ce        (hi_ce),
    .we        (hi_we),
    .addr      (hi_addr),
    .wdata     (hi_wdata),
    .bist_ce   (bist_data_ce),
    .bist_we   (bist_data_we),
    .bist_addr (bist_data_addr),
    .bist_wdata(bist_data_wdata),
    .rdata     (hi_rdata)
  );

  fec_sram_syn u_syn (
    .clk       (clk),
    .bist_mode (bist_mode),
    .ren       (rf_ren),
    .raddr     (rf_raddr),
    .wen       (rf_wen),
    .waddr     (rf_waddr),
    .wdata     (rf_wdata),
    .wmask     (rf_wmask),
    .bist_ren  (bist_rf_ren),
    .bist_raddr(bist_rf_raddr),
    .bist_wen  (bist_rf_wen),
    .bist_waddr(bist_rf_waddr),
    .bist_wdata(bist_rf_wdata),
    .rdata     (rf_rdata)
  );

  // status
  logic       work;
  logic [1:0] landed_count;

  assign work = row_valid || row_syn_busy || word_valid || xi_busy || syn_busy || corr_busy || data_busy || egress_busy || bist_busy;

  fec_part_status u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .row_start        (row_valid && row_first),
    .row_start_slot   (row_slot),
    .drain            (drain),
    .drain_slot       (drain_slot),
    .word_written     (word_written),
    .word_written_slot(word_written_slot),
    .word_written_last(word_written_last),
    .part_written     (part_written),
    .part_written_slot(part_written_slot),
    .part_written_last(part_written_last),
    .syn_done         (xi_done),
    .syn_done_slot    (xi_done_slot),
    .syn_done_flip    (xi_done_flip),
    .syn_done_hi      (xi_done_hi),
    .flip_done_lo     (remote_done_lo),
    .flip_done_slot_lo(remote_done_slot_lo),
    .flip_done_hi     (remote_done_hi),
    .flip_done_slot_hi(remote_done_slot_hi),
    .quiet            (quiet),
    .slot_nonzero     (slot_nonzero),
    .work             (work),
    .sts_nz           (sts_nz),
    .sts_quiet        (sts_quiet),
    .sts_row_done     (sts_row_done),
    .sts_col_done     (sts_col_done),
    .sts_landed       (sts_landed),
    .sts_idle         (sts_idle),
    .draining         (draining),
    .landed_count     (landed_count)
  );

  // counters
  logic [1:0] flip_count;

  assign flip_count = 2'(local_done_lo) + 2'(local_done_hi);

  fec_part_cnt u_cnt (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .clear       (clear),
    .select      (cnt_select),
    .issued      (issue_grant),
    .accepted    (count_accepted),
    .failed      (count_failed),
    .searching   (search_left != '0),
    .sent        (count_sent),
    .landed      (landed_count),
    .rf_read     (rf_ren),
    .rf_write    (rf_wen),
    .lo_busy     (lo_ce),
    .hi_busy     (hi_ce),
    .xi_depth    (xi_depth),
    .update_depth(update_depth),
    .flips       (flip_count),
    .dropped     (xi_dropped),
    .cnt_data    (cnt_data)
  );

endmodule

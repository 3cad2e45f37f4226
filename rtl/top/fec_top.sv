module fec_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic         in_valid,
  input  logic         in_sob,
  output logic         in_ready,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic         out_sob,
  input  logic         out_ready,
  output logic [255:0] out_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         axil_clk_o,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // clocks and resets
  logic axil_clk;
  logic axil_low;
  logic core_rst_n;
  logic part_rst_n;
  logic axil_reset_n;
  logic axil_at_reset;

  fec_clk_rst u_clk_rst (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_rst_n       (axil_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .axil_at_reset    (axil_at_reset),
    .axil_clk         (axil_clk),
    .axil_low         (axil_low),
    .core_rst_n       (core_rst_n),
    .part_rst_n       (part_rst_n),
    .axil_domain_rst_n(axil_reset_n)
  );

  assign axil_clk_o = axil_clk;

  // partition ports
  logic [7:0]       egr_valid;
  logic [7:0]       egr_ready;
  logic [7:0][31:0] egr_data;
  logic [7:0]       xo_valid;
  logic [7:0]       xo_ready;
  logic [7:0][2:0]  xo_dest;
  logic [7:0][2:0]  xo_slot;
  logic [7:0][4:0]  xo_row;
  logic [7:0][8:0]  xo_pos;
  logic [7:0]       xi_valid;
  logic [7:0]       xi_ready;
  logic [7:0][2:0]  xi_slot;
  logic [7:0][4:0]  xi_row;
  logic [7:0][8:0]  xi_pos;
  logic [7:0][7:0]  sts_nz;
  logic [7:0][7:0]  sts_quiet;
  logic [7:0][7:0]  sts_row_done;
  logic [7:0][7:0]  sts_col_done;
  logic [7:0][63:0] sts_landed;
  logic [7:0]       sts_idle;
  logic [7:0][31:0] cnt_data;
  logic [7:0]       bist_busy;
  logic [7:0]       bist_done;
  logic [7:0][2:0]  bist_fail;
  logic [7:0][3:0]  part_scan_in;
  logic [7:0][3:0]  part_scan_out;

  logic             ing_valid;
  logic [7:0]       ing_row;
  logic [2:0]       ing_slot;
  logic [255:0]     ing_data;
  logic [7:0]       sch_grant;
  logic [7:0]       sch_live;
  logic             sch_drain;
  logic [2:0]       sch_drain_slot;
  logic             cfg_decode_en;
  logic             cfg_clear;
  logic [3:0]       cfg_cnt_sel;
  logic             bist_start;

  // Each top chain c runs through chains 2(c mod 2) and 2(c mod 2)+1 of
  // partition c/2. The top's own flops join the chains in layout.
  for (genvar chain = 0; chain < 16; chain++) begin : g_scan
    assign part_scan_in[chain / 2][2 * (chain % 2)] = scan_in[chain];
    assign part_scan_in[chain / 2][2 * (chain % 2) + 1] = part_scan_out[chain / 2][2 * (chain % 2)];
    assign scan_out[chain] = part_scan_out[chain / 2][2 * (chain % 2) + 1];
  end

  // ingress
  logic       bist_running;
  logic [7:0] row_sent;
  logic       status_clear;
  logic       block_start;
  logic [2:0] block_start_slot;
  logic       block_end;
  logic       framed;
  logic       framing_error;
  logic       framing_event;
  logic       row_dropped;
  logic       in_stall;

  fec_top_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .part_rst_n      (part_rst_n),
    .in_valid        (in_valid),
    .in_sob          (in_sob),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .bist_busy       (bist_running),
    .row_sent        (row_sent),
    .status_clear    (status_clear),
    .ing_valid       (ing_valid),
    .ing_row         (ing_row),
    .ing_slot        (ing_slot),
    .ing_data        (ing_data),
    .block_start     (block_start),
    .block_start_slot(block_start_slot),
    .block_end       (block_end),
    .framed          (framed),
    .framing_error   (framing_error),
    .framing_event   (framing_event),
    .row_dropped     (row_dropped),
    .in_stall        (in_stall)
  );

  // egress
  logic [7:0] readout_start;
  logic       block_sent;
  logic       out_stall;

  fec_egress_join u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .sch_drain    (sch_drain),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_ready    (egr_ready),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_sob      (out_sob),
    .out_data     (out_data),
    .row_sent     (row_sent),
    .readout_start(readout_start),
    .block_sent   (block_sent),
    .out_stall    (out_stall)
  );

  // crossbar
  logic [7:0] slot_settled;
  logic [7:0] slot_hits;

  fec_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .xo_valid    (xo_valid),
    .xo_ready    (xo_ready),
    .xo_dest     (xo_dest),
    .xo_slot     (xo_slot),
    .xo_row      (xo_row),
    .xo_pos      (xo_pos),
    .xi_valid    (xi_valid),
    .xi_ready    (xi_ready),
    .xi_slot     (xi_slot),
    .xi_row      (xi_row),
    .xi_pos      (xi_pos),
    .sts_landed  (sts_landed),
    .sts_idle    (sts_idle),
    .ing_valid   (ing_valid),
    .ing_part    (ing_row[2:0]),
    .slot_settled(slot_settled),
    .slot_hits   (slot_hits)
  );

  // scheduler
  logic [3:0] blocks;
  logic       forced_slide;
  logic       clean_slide;
  logic       grant_change;

  fec_sched u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .block_start     (block_start),
    .block_start_slot(block_start_slot),
    .block_end       (block_end),
    .sts_nz          (sts_nz),
    .sts_quiet       (sts_quiet),
    .sts_row_done    (sts_row_done),
    .sts_col_done    (sts_col_done),
    .slot_settled    (slot_settled),
    .slot_hits       (slot_hits),
    .readout_start   (readout_start),
    .sch_grant       (sch_grant),
    .sch_live        (sch_live),
    .sch_drain       (sch_drain),
    .sch_drain_slot  (sch_drain_slot),
    .blocks          (blocks),
    .forced_slide    (forced_slide),
    .clean_slide     (clean_slide),
    .grant_change    (grant_change)
  );

  // BIST
  logic        bist_request;
  logic        bist_finished;
  logic [23:0] bist_result;

  fec_bist_ctrl u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .start_request(bist_request),
    .bist_start   (bist_start),
    .part_busy    (bist_busy),
    .part_done    (bist_done),
    .part_fail    (bist_fail),
    .busy         (bist_running),
    .done         (bist_finished),
    .fail         (bist_result)
  );

  // counters
  logic [9:0]  count_events;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  assign count_events = {row_dropped, 1'b1, out_stall, in_stall, grant_change, clean_slide,
                         forced_slide, framing_event, block_sent, block_end};

  fec_top_cnt u_cnt (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_enable(test_enable),
    .clear      (cfg_clear),
    .events     (count_events),
    .read_select(counter_select),
    .read_value (counter_value)
  );

  // AXI4-Lite
  logic [31:0] status;

  assign status = {23'd0, framed, blocks, bist_result != 24'd0, bist_finished, bist_running, framing_error};

  fec_axil u_axil (
    .axil_clk      (axil_clk),
    .axil_reset_n  (axil_reset_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .axil_low      (axil_low),
    .test_enable   (test_enable),
    .axil_at_reset (axil_at_reset),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awprot (s_axil_awprot),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arprot (s_axil_arprot),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data),
    .bist_request  (bist_request),
    .status_clear  (status_clear),
    .counter_select(counter_select),
    .counter_value (counter_value),
    .status        (status),
    .bist_fail     (bist_result)
  );

  // partitions
  fec_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[0]),
    .scan_out      (part_scan_out[0]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[0]),
    .egr_ready     (egr_ready[0]),
    .egr_data      (egr_data[0]),
    .xo_valid      (xo_valid[0]),
    .xo_ready      (xo_ready[0]),
    .xo_dest       (xo_dest[0]),
    .xo_slot       (xo_slot[0]),
    .xo_row        (xo_row[0]),
    .xo_pos        (xo_pos[0]),
    .xi_valid      (xi_valid[0]),
    .xi_ready      (xi_ready[0]),
    .xi_slot       (xi_slot[0]),
    .xi_row        (xi_row[0]),
    .xi_pos        (xi_pos[0]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[0]),
    .sts_quiet     (sts_quiet[0]),
    .sts_row_done  (sts_row_done[0]),
    .sts_col_done  (sts_col_done[0]),
    .sts_landed    (sts_landed[0]),
    .sts_idle      (sts_idle[0]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[0]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[0]),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0])
  );

  fec_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[1]),
    .scan_out      (part_scan_out[1]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[1]),
    .egr_ready     (egr_ready[1]),
    .egr_data      (egr_data[1]),
    .xo_valid      (xo_valid[1]),
    .xo_ready      (xo_ready[1]),
    .xo_dest       (xo_dest[1]),
    .xo_slot       (xo_slot[1]),
    .xo_row        (xo_row[1]),
    .xo_pos        (xo_pos[1]),
    .xi_valid      (xi_valid[1]),
    .xi_ready      (xi_ready[1]),
    .xi_slot       (xi_slot[1]),
    .xi_row        (xi_row[1]),
    .xi_pos        (xi_pos[1]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[1]),
    .sts_quiet     (sts_quiet[1]),
    .sts_row_done  (sts_row_done[1]),
    .sts_col_done  (sts_col_done[1]),
    .sts_landed    (sts_landed[1]),
    .sts_idle      (sts_idle[1]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[1]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[1]),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1])
  );

  fec_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[2]),
    .scan_out      (part_scan_out[2]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[2]),
    .egr_ready     (egr_ready[2]),
    .egr_data      (egr_data[2]),
    .xo_valid      (xo_valid[2]),
    .xo_ready      (xo_ready[2]),
    .xo_dest       (xo_dest[2]),
    .xo_slot       (xo_slot[2]),
    .xo_row        (xo_row[2]),
    .xo_pos        (xo_pos[2]),
    .xi_valid      (xi_valid[2]),
    .xi_ready      (xi_ready[2]),
    .xi_slot       (xi_slot[2]),
    .xi_row        (xi_row[2]),
    .xi_pos        (xi_pos[2]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[2]),
    .sts_quiet     (sts_quiet[2]),
    .sts_row_done  (sts_row_done[2]),
    .sts_col_done  (sts_col_done[2]),
    .sts_landed    (sts_landed[2]),
    .sts_idle      (sts_idle[2]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[2]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[2]),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2])
  );

  fec_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[3]),
    .scan_out      (part_scan_out[3]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[3]),
    .egr_ready     (egr_ready[3]),
    .egr_data      (egr_data[3]),
    .xo_valid      (xo_valid[3]),
    .xo_ready      (xo_ready[3]),
    .xo_dest       (xo_dest[3]),
    .xo_slot       (xo_slot[3]),
    .xo_row        (xo_row[3]),
    .xo_pos        (xo_pos[3]),
    .xi_valid      (xi_valid[3]),
    .xi_ready      (xi_ready[3]),
    .xi_slot       (xi_slot[3]),
    .xi_row        (xi_row[3]),
    .xi_pos        (xi_pos[3]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[3]),
    .sts_quiet     (sts_quiet[3]),
    .sts_row_done  (sts_row_done[3]),
    .sts_col_done  (sts_col_done[3]),
    .sts_landed    (sts_landed[3]),
    .sts_idle      (sts_idle[3]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[3]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[3]),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3])
  );

  fec_part u_part4 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd4),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[4]),
    .scan_out      (part_scan_out[4]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[4]),
    .egr_ready     (egr_ready[4]),
    .egr_data      (egr_data[4]),
    .xo_valid      (xo_valid[4]),
    .xo_ready      (xo_ready[4]),
    .xo_dest       (xo_dest[4]),
    .xo_slot       (xo_slot[4]),
    .xo_row        (xo_row[4]),
    .xo_pos        (xo_pos[4]),
    .xi_valid      (xi_valid[4]),
    .xi_ready      (xi_ready[4]),
    .xi_slot       (xi_slot[4]),
    .xi_row        (xi_row[4]),
    .xi_pos        (xi_pos[4]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[4]),
    .sts_quiet     (sts_quiet[4]),
    .sts_row_done  (sts_row_done[4]),
    .sts_col_done  (sts_col_done[4]),
    .sts_landed    (sts_landed[4]),
    .sts_idle      (sts_idle[4]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[4]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[4]),
    .bist_done     (bist_done[4]),
    .bist_fail     (bist_fail[4])
  );

  fec_part u_part5 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd5),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[5]),
    .scan_out      (part_scan_out[5]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[5]),
    .egr_ready     (egr_ready[5]),
    .egr_data      (egr_data[5]),
    .xo_valid      (xo_valid[5]),
    .xo_ready      (xo_ready[5]),
    .xo_dest       (xo_dest[5]),
    .xo_slot       (xo_slot[5]),
    .xo_row        (xo_row[5]),
    .xo_pos        (xo_pos[5]),
    .xi_valid      (xi_valid[5]),
    .xi_ready      (xi_ready[5]),
    .xi_slot       (xi_slot[5]),
    .xi_row        (xi_row[5]),
    .xi_pos        (xi_pos[5]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[5]),
    .sts_quiet     (sts_quiet[5]),
    .sts_row_done  (sts_row_done[5]),
    .sts_col_done  (sts_col_done[5]),
    .sts_landed    (sts_landed[5]),
    .sts_idle      (sts_idle[5]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[5]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[5]),
    .bist_done     (bist_done[5]),
    .bist_fail     (bist_fail[5])
  );

  fec_part u_part6 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd6),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[6]),
    .scan_out      (part_scan_out[6]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[6]),
    .egr_ready     (egr_ready[6]),
    .egr_data      (egr_data[6]),
    .xo_valid      (xo_valid[6]),
    .xo_ready      (xo_ready[6]),
    .xo_dest       (xo_dest[6]),
    .xo_slot       (xo_slot[6]),
    .xo_row        (xo_row[6]),
    .xo_pos        (xo_pos[6]),
    .xi_valid      (xi_valid[6]),
    .xi_ready      (xi_ready[6]),
    .xi_slot       (xi_slot[6]),
    .xi_row        (xi_row[6]),
    .xi_pos        (xi_pos[6]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[6]),
    .sts_quiet     (sts_quiet[6]),
    .sts_row_done  (sts_row_done[6]),
    .sts_col_done  (sts_col_done[6]),
    .sts_landed    (sts_landed[6]),
    .sts_idle      (sts_idle[6]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[6]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[6]),
    .bist_done     (bist_done[6]),
    .bist_fail     (bist_fail[6])
  );

  fec_part u_part7 (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .part_id       (3'd7),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[7]),
    .scan_out      (part_scan_out[7]),
    .ing_valid     (ing_valid),
    .ing_row       (ing_row),
    .ing_slot      (ing_slot),
    .ing_data      (ing_data),
    .egr_valid     (egr_valid[7]),
    .egr_ready     (egr_ready[7]),
    .egr_data      (egr_data[7]),
    .xo_valid      (xo_valid[7]),
    .xo_ready      (xo_ready[7]),
    .xo_dest       (xo_dest[7]),
    .xo_slot       (xo_slot[7]),
    .xo_row        (xo_row[7]),
    .xo_pos        (xo_pos[7]),
    .xi_valid      (xi_valid[7]),
    .xi_ready      (xi_ready[7]),
    .xi_slot       (xi_slot[7]),
    .xi_row        (xi_row[7]),
    .xi_pos        (xi_pos[7]),
    .sch_grant     (sch_grant),
    .sch_live      (sch_live),
    .sch_drain     (sch_drain),
    .sch_drain_slot(sch_drain_slot),
    .sts_nz        (sts_nz[7]),
    .sts_quiet     (sts_quiet[7]),
    .sts_row_done  (sts_row_done[7]),
    .sts_col_done  (sts_col_done[7]),
    .sts_landed    (sts_landed[7]),
    .sts_idle      (sts_idle[7]),
    .cfg_decode_en (cfg_decode_en),
    .cfg_clear     (cfg_clear),
    .cfg_cnt_sel   (cfg_cnt_sel),
    .cnt_data      (cnt_data[7]),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy[7]),
    .bist_done     (bist_done[7]),
    .bist_fail     (bist_fail[7])
  );

endmodule

module fec_tb;

  import fec_tb_pkg::*;

  typedef logic [255:0] row_t;

  typedef struct packed {
    logic sob;
    logic last;
    logic [15:0] idle;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic checked;
    logic [1:0] turns;
    logic from_case;
    logic [31:0] base;
  } expect_t;

  typedef enum int {
    CLEAN,
    SPARSE,
    VIRUS,
    SATURATE,
    BURST,
    EDGES,
    MISCORRECT,
    PAIR,
    TRIPLE,
    DENSE,
    WALK,
    HEAVY,
    FAILING,
    TURNS_COLUMNS,
    TURNS_ROWS,
    LANDING
  } pattern_t;

  localparam int RING = 128;
  localparam int CASE_WORDS = 8192;
  localparam int CASE_ROWS = 8192;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLR = 12'h00C;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h010;
  localparam logic [11:0] ADDR_PARAM = 12'h014;
  localparam logic [11:0] ADDR_BLOCKS_IN = 12'h040;
  localparam logic [11:0] ADDR_BLOCKS_OUT = 12'h044;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h048;
  localparam logic [11:0] ADDR_FORCED_SLIDES = 12'h04C;
  localparam logic [11:0] ADDR_CLEAN_SLIDES = 12'h050;
  localparam logic [11:0] ADDR_GRANT_CHANGES = 12'h054;
  localparam logic [11:0] ADDR_IN_STALLS = 12'h058;
  localparam logic [11:0] ADDR_OUT_STALLS = 12'h05C;
  localparam logic [11:0] ADDR_CYCLES = 12'h060;
  localparam logic [11:0] ADDR_ROWS_DROPPED = 12'h064;

  localparam int CNT_ISSUED = 0;
  localparam int CNT_ACCEPTED = 1;
  localparam int CNT_FAILURES = 2;
  localparam int CNT_SEARCH_BUSY = 3;
  localparam int CNT_SENT = 4;
  localparam int CNT_LANDED = 5;
  localparam int CNT_RF_READ = 6;
  localparam int CNT_DATA_LO = 8;
  localparam int CNT_DATA_HI = 9;
  localparam int CNT_XBAR_PEAK = 10;
  localparam int CNT_UPDATE_PEAK = 11;
  localparam int CNT_LOCAL_FLIPS = 12;
  localparam int CNT_DROPPED = 13;

  localparam logic [31:0] ID_VALUE = 32'h5FEC0001;
  localparam real FAR = 1.0e12;

  // decoding time of the turns check, about 12 decodes per partition
  localparam int TURNS_CYCLES = 96;

  // the landing error, in a row of partition 3 and a column of partition 5 in data SRAM lo
  localparam int LANDING_ROW = 8 * 6 + 3;
  localparam int LANDING_COLUMN = 8 * 2 + 5;

  // pause lengths ahead of row 3 of B_2, around the one that meets the flip's write
  localparam int LANDING_PAUSE_FIRST = 48;
  localparam int LANDING_PAUSES = 8;
  localparam int LANDING_HOLD = 64;

  // A reset takes effect two cycles after the port is sampled low, the AXI
  // domain's outputs are 0 within six cycles, and a core reset holds the AXI
  // clock low from the tenth cycle at the latest.
  localparam int PORTS_HELD_AFTER = 4;
  localparam int AXIL_HELD_AFTER = 6;
  localparam int CLOCK_HELD_AFTER = 10;

  // ports
  logic clk;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sob = 1'b0;
  logic in_ready;
  row_t in_data = '0;
  logic out_valid;
  logic out_sob;
  logic out_ready = 1'b0;
  row_t out_data;
  logic s_axil_awvalid;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awready;
  logic s_axil_wvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic [1:0] s_axil_bresp;
  logic s_axil_bready;
  logic s_axil_arvalid;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rready;
  logic axil_clk_o;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .in_valid       (in_valid),
    .in_sob         (in_sob),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_sob        (out_sob),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rready  (s_axil_rready),
    .axil_clk_o     (axil_clk_o),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // core clock
  real period = 0.889;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // outputs are sampled one step before the edge and inputs driven 50 ps
  // after it, because plain reads at the edge race with the derived AXI
  // clock. Clocking block outputs are not used: Verilator drops some of
  // their drives.
  clocking core_cb @(posedge clk);
    default input #1step;
    input in_ready, out_valid, out_sob, out_data;
    input axil_clk_o, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid;
  endclocking

  clocking axil_cb @(posedge axil_clk_o);
    default input #1step;
    input s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready;
    input s_axil_bvalid, s_axil_bready, s_axil_bresp;
    input s_axil_arvalid, s_axil_arready, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp;
    input rst_n, axil_rst_n;
  endclocking

  // run state
  string test = "clean";
  string powerup = "both";
  int seed = 1;
  int errors = 0;
  int cycle = 0;
  int watchdog_limit = 100000;
  bit finished = 0;

  int messages_shown = 0;

  function automatic void fail(string message);
    errors++;
    if (messages_shown < 40) begin
      messages_shown++;
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endfunction

  // stream source
  beat_t source_queue [$];
  bit source_valid = 0;
  bit source_junk = 0;
  bit source_idle_taken = 0;
  int source_idle_left = 0;
  int source_gap_pct = 0;
  int rows_accepted = 0;
  int blocks_accepted = 0;
  bit first_accept_seen = 0;
  bit forbid_in_stalls = 0;
  int in_stalls_seen = 0;

  // stream sink
  expect_t expect_queue [$];
  row_t clean_ring [0:RING*256-1];
  int sink_row = 0;
  bit sink_discard = 0;
  bit sink_hold = 0;
  bit sink_ready_now = 0;
  int sink_ready_pct = 100;
  int blocks_out = 0;
  int blocks_out_at_reset = 0;
  int blocks_accepted_at_reset = 0;
  int rows_checked = 0;
  int rows_wrong = 0;
  int out_stalls_seen = 0;
  int sob_cycles [$];
  int entered_cycles [$];
  bit out_held = 0;
  logic held_sob = 1'b0;
  row_t held_data = '0;

  // resets
  int core_reset_request = 0;
  int axil_reset_request = 0;
  int core_reset_left = 0;
  int axil_reset_left = 0;
  bit core_pin = 0;
  int core_low_run = 0;
  int core_high_run = 0;
  int core_last_low_run = 0;
  int core_resets_begun = 0;
  int axil_resets_begun = 0;
  int reset_epoch = 0;
  int release_cycle = 0;
  realtime core_window_start = FAR;
  realtime core_window_end = FAR;
  realtime core_clock_stop_end = FAR;
  realtime clock_stop_start = FAR;
  realtime axil_window_start = FAR;
  realtime axil_window_end = FAR;
  realtime last_reset_time = -1.0;
  realtime last_core_reset_time = 0.0;
  realtime last_release_time = FAR;
  int last_release_cycle = 0;
  bit first_edge_due = 0;

  // AXI clock in a core reset
  int core_low_cycle = 1;
  int rises_from_cycle = 2;
  int reset_rises = 0;
  int clock_low_samples = 0;
  bit clock_stop_due = 1;
  logic axil_clock_last = 1'b0;

  logic [257:0] case_words [0:CASE_WORDS-1];
  row_t case_out [0:CASE_ROWS-1];
  logic [31:0] case_meta [0:15];
  int case_blocks_framed = 0;

  // block generation
  row_t block_rows [0:255];
  row_t error_rows [0:255];
  row_t previous_rows [0:255];
  int previous_column_errors [0:255];
  int row_errors [0:255];
  int column_errors [0:255];
  int block_serial = 0;
  int errors_injected = 0;
  bit saturate_phase = 0;
  bit counts_exact = 1;
  bit failures_possible = 0;
  bit keep_errors = 0;

  // the two blocks of the turns check, and which of their rows left corrected
  row_t turns_errors [2][0:255];
  bit turns_corrected [2][0:255];
  int turns_source [0:127];
  int turns_rows = 0;

  // per partition, what the placed errors of some patterns give when every
  // corrected codeword is decoded once
  int expected_accepted [8];
  int expected_sent [8];
  int expected_landed [8];
  int expected_dropped [8];
  bit failing_part [8];

  function automatic void clear_expected();
    for (int p = 0; p < 8; p++) begin
      expected_accepted[p] = 0;
      expected_sent[p] = 0;
      expected_landed[p] = 0;
      expected_dropped[p] = 0;
      failing_part[p] = 0;
    end
  endfunction

  function automatic void restart_stream();
    for (int r = 0; r < 256; r++) begin
      previous_rows[r] = '0;
      previous_column_errors[r] = 0;
    end
    saturate_phase = 0;
  endfunction

  function automatic logic [29:0] row_syndrome(int r);
    logic [29:0] syndrome;
    syndrome = '0;
    for (int j = 0; j < 256; j++) begin
      if (previous_rows[j][r]) begin
        syndrome ^= contrib[j];
      end
    end
    for (int c = 0; c < 256; c++) begin
      if (block_rows[r][c]) begin
        syndrome ^= contrib[256 + c];
      end
    end
    return syndrome;
  endfunction

  function automatic void encode_block();
    logic [29:0] column_part [0:255];
    for (int r = 0; r < 256; r++) begin
      column_part[r] = '0;
    end
    for (int j = 0; j < 256; j++) begin
      for (int r = 0; r < 256; r++) begin
        if (previous_rows[j][r]) begin
          column_part[r] ^= parity_of[j];
        end
      end
    end
    for (int r = 0; r < 256; r++) begin
      logic [29:0] remainder;
      remainder = column_part[r];
      for (int c = 0; c < 226; c++) begin
        if (block_rows[r][c]) begin
          remainder ^= parity_of[256 + c];
        end
      end
      for (int b = 0; b < 30; b++) begin
        block_rows[r][255 - b] = remainder[b];
      end
    end
  endfunction

  function automatic bit place_error(int r, int c, bit limited);
    if (error_rows[r][c]) begin
      return 0;
    end
    if (limited && (row_errors[r] + previous_column_errors[r] >= 3 || column_errors[c] >= 3)) begin
      return 0;
    end
    error_rows[r][c] = 1'b1;
    row_errors[r]++;
    column_errors[c]++;
    errors_injected++;
    return 1;
  endfunction

  function automatic int geometric_skip(real rate);
    real uniform;
    uniform = (real'($urandom()) + 1.0) / 4294967297.0;
    return int'($floor($ln(uniform) / $ln(1.0 - rate)));
  endfunction

  function automatic void random_errors(real rate, bit limited);
    int position;
    position = geometric_skip(rate);
    while (position < 65536) begin
      void'(place_error(position / 256, position % 256, limited));
      position += 1 + geometric_skip(rate);
    end
  endfunction

  function automatic logic [29:0] columns_syndrome(int columns [$]);
    logic [29:0] syndrome;
    syndrome = '0;
    foreach (columns[k]) begin
      syndrome ^= contrib[256 + columns[k]];
    end
    return syndrome;
  endfunction

  function automatic bit row_is_free(int r);
    return previous_column_errors[r] == 0 && row_errors[r] == 0;
  endfunction

  function automatic bit column_is_free(int c);
    return column_errors[c] == 0;
  endfunction

  function automatic int free_row(int step, int offset);
    int rows [$];
    for (int r = offset; r < 256; r += step) begin
      if (row_is_free(r)) begin
        rows.push_back(r);
      end
    end
    if (rows.size() == 0) begin
      fail("error pattern: no free row left");
      return offset;
    end
    return rows[$urandom_range(rows.size() - 1)];
  endfunction

  function automatic void saturate_errors();
    int order [0:255];
    int shifts [3];
    for (int r = 0; r < 256; r++) begin
      order[r] = r;
    end
    for (int r = 255; r > 0; r--) begin
      int other;
      int swap;
      other = $urandom_range(r);
      swap = order[r];
      order[r] = order[other];
      order[other] = swap;
    end
    shifts[0] = $urandom_range(255);
    do shifts[1] = $urandom_range(255); while (shifts[1] == shifts[0]);
    do shifts[2] = $urandom_range(255); while (shifts[2] == shifts[0] || shifts[2] == shifts[1]);
    for (int r = 0; r < 256; r++) begin
      for (int k = 0; k < 3; k++) begin
        if (!place_error(r, (order[r] + shifts[k]) % 256, 1)) begin
          fail("saturate pattern could not be placed");
        end
      end
    end
  endfunction

  // four rows of every partition with six errors each, in distinct columns
  // of one data SRAM per partition. Every pattern of four to six of them
  // must fail to decode, so only the column codewords can repair them, and
  // 24 flips queue at each SRAM at once.
  function automatic void burst_errors();
    int roots [3];
    for (int p = 0; p < 8; p++) begin
      int base;
      base = ((p + block_serial) % 2) * 128;
      for (int n = 0; n < 4; n++) begin
        int r;
        int columns [$];
        bit failing;
        r = free_row(8, p);
        do begin
          columns.delete();
          while (columns.size() < 6) begin
            int c;
            c = base + $urandom_range(127);
            if (column_is_free(c) && !(c inside {columns})) begin
              columns.push_back(c);
            end
          end
          failing = 1;
          for (int mask = 0; mask < 64; mask++) begin
            int subset [$];
            for (int k = 0; k < 6; k++) begin
              if (mask[k]) begin
                subset.push_back(columns[k]);
              end
            end
            if (subset.size() >= 4 && bch_decode(columns_syndrome(subset), roots) >= 0) begin
              failing = 0;
            end
          end
        end while (!failing);
        foreach (columns[k]) begin
          void'(place_error(r, columns[k], 0));
        end
      end
    end
    failures_possible = 1;
  endfunction

  // one row whose four errors are miscorrected by three flips in the same
  // row, and one row whose four errors are a decoder failure.
  function automatic void miscorrect_errors();
    int roots [3];
    int found;
    int columns [$];
    int r;

    r = free_row(1, 0);
    do begin
      columns.delete();
      while (columns.size() < 4) begin
        int c;
        c = $urandom_range(255);
        if (column_is_free(c) && !(c inside {columns})) begin
          columns.push_back(c);
        end
      end
      found = bch_decode(columns_syndrome(columns), roots);
    end while (!(found == 3 && roots[0] >= 256 && roots[1] >= 256 && roots[2] >= 256
                 && column_is_free(roots[0] - 256) && column_is_free(roots[1] - 256)
                 && column_is_free(roots[2] - 256)));
    foreach (columns[k]) begin
      void'(place_error(r, columns[k], 0));
    end
    for (int k = 0; k < 3; k++) begin
      column_errors[roots[k] - 256]++;
    end

    r = free_row(1, 0);
    do begin
      columns.delete();
      while (columns.size() < 4) begin
        int c;
        c = $urandom_range(255);
        if (column_is_free(c) && !(c inside {columns})) begin
          columns.push_back(c);
        end
      end
    end while (bch_decode(columns_syndrome(columns), roots) >= 0);
    foreach (columns[k]) begin
      void'(place_error(r, columns[k], 0));
    end
    counts_exact = 0;
    failures_possible = 1;
  endfunction

  function automatic void row_errors_of(int count);
    int r;
    int placed;
    r = free_row(1, 0);
    placed = 0;
    while (placed < count) begin
      int c;
      c = $urandom_range(255);
      if (column_is_free(c) && place_error(r, c, 1)) begin
        placed++;
      end
    end
  endfunction

  function automatic void edge_errors();
    for (int r = 0; r < 256; r++) begin
      if (r < 16 || r >= 240) begin
        int placed;
        int tries;
        placed = 0;
        tries = 0;
        while (placed < 2 && tries < 20) begin
          placed += place_error(r, $urandom_range(255), 1);
          tries++;
        end
      end
    end
  endfunction

  // one error in a row of partition 3i mod 8 and a column of partition
  // 3(i+1) mod 8, so that every index holds nonzero syndromes in one
  // partition alone while nothing is corrected
  function automatic void walk_error();
    int part;
    int next_part;
    part = (3 * block_serial) % 8;
    next_part = (3 * (block_serial + 1)) % 8;
    void'(place_error(8 * $urandom_range(31) + part, 8 * $urandom_range(31) + next_part, 0));
  endfunction

  // 40 errors in the rows of each partition and at most two in a column.
  // The slides run starts decoding only once the index of their rows is
  // dead, so the column codewords correct them all.
  function automatic void heavy_errors();
    for (int p = 0; p < 8; p++) begin
      int placed;
      placed = 0;
      while (placed < 40) begin
        int c;
        c = $urandom_range(255);
        if (column_errors[c] < 2 && place_error(8 * $urandom_range(31) + p, c, 0)) begin
          if (column_errors[c] == 1) begin
            expected_accepted[c % 8]++;
          end
          expected_sent[c % 8]++;
          expected_landed[p]++;
          expected_dropped[p]++;
          placed++;
        end
      end
    end
  endfunction

  // one row in each partition with five errors whose S1 and S3 cancel.
  // Such a row has D = 0 and S1 = 0 with S5 nonzero, a decoder failure of
  // degree 0, and its five column codewords correct one error each.
  function automatic void failing_rows();
    for (int p = 0; p < 8; p++) begin
      int r;
      int columns [$];
      logic [29:0] syndrome;
      r = free_row(8, p);
      do begin
        logic [29:0] partial;
        columns.delete();
        while (columns.size() < 3) begin
          int c;
          c = $urandom_range(255);
          if (column_is_free(c) && !(c inside {columns})) begin
            columns.push_back(c);
          end
        end
        partial = columns_syndrome(columns);
        for (int x = 0; x < 256 && columns.size() < 5; x++) begin
          logic [29:0] rest;
          int e;
          if (column_is_free(x) && !(x inside {columns})) begin
            rest = partial ^ contrib[256 + x];
            e = (rest[9:0] == 0) ? 1023 : gf_log[rest[9:0]];
            // position 256 + y has the exponent 255 - y
            if (e <= 255 && 255 - e != x && column_is_free(255 - e) && !((255 - e) inside {columns})
                && contrib[511 - e][19:10] == rest[19:10]) begin
              columns.push_back(x);
              columns.push_back(255 - e);
            end
          end
        end
      end while (columns.size() < 5);
      syndrome = columns_syndrome(columns);
      if (syndrome[19:0] != 0 || syndrome[29:20] == 0) begin
        fail("failing row pattern: S1 and S3 do not cancel");
      end
      foreach (columns[k]) begin
        void'(place_error(r, columns[k], 0));
        expected_accepted[columns[k] % 8]++;
        expected_sent[columns[k] % 8]++;
        expected_landed[p]++;
      end
      failing_part[p] = 1;
    end
    failures_possible = 1;
  endfunction

  // one error in each of columns 0 to 127, in rows of their own, so that
  // index 1 holds local rows 0 to 15 of every partition
  function automatic void turns_columns();
    int rows [0:255];
    for (int r = 0; r < 256; r++) begin
      rows[r] = r;
    end
    for (int r = 255; r > 0; r--) begin
      int other;
      int swap;
      other = $urandom_range(r);
      swap = rows[r];
      rows[r] = rows[other];
      rows[other] = swap;
    end
    for (int c = 0; c < 128; c++) begin
      void'(place_error(rows[c], c, 0));
      turns_source[c] = rows[c];
    end
  endfunction

  // one error in every row, each in a column of its own
  function automatic void turns_rows_of();
    int columns [0:255];
    for (int c = 0; c < 256; c++) begin
      columns[c] = c;
    end
    for (int c = 255; c > 0; c--) begin
      int other;
      int swap;
      other = $urandom_range(c);
      swap = columns[c];
      columns[c] = columns[other];
      columns[other] = swap;
    end
    for (int r = 0; r < 256; r++) begin
      void'(place_error(r, columns[r], 0));
    end
  endfunction

  // framing: 0 normal, 1 extra in_sob on row 10, 2 in_sob on row 1 in
  // place of row 0, 3 in_sob on rows 0 and 1; idle cycles go ahead of row
  // pause_row
  function automatic void make_block(pattern_t pattern, int framing, int idle, int pause_row);
    beat_t beat;
    expect_t entry;
    int slot;

    for (int r = 0; r < 256; r++) begin
      for (int w = 0; w < 8; w++) begin
        block_rows[r][32 * w +: 32] = $urandom();
      end
      error_rows[r] = '0;
      row_errors[r] = 0;
      column_errors[r] = 0;
    end
    encode_block();
    if (block_serial < 2) begin
      for (int r = 0; r < 256; r += 51) begin
        if (row_syndrome(r) != 0) begin
          fail($sformatf("bench encoder: codeword row %0d has a nonzero syndrome", r));
        end
      end
    end

    case (pattern)
      SPARSE: random_errors(1.0e-3, 1);
      DENSE: random_errors(6.0e-4, 1);
      VIRUS: begin
        random_errors(2.0e-2, 0);
        counts_exact = 0;
        failures_possible = 1;
      end
      SATURATE: begin
        if (saturate_phase) begin
          saturate_errors();
        end
        saturate_phase = !saturate_phase;
      end
      BURST: burst_errors();
      EDGES: edge_errors();
      MISCORRECT: miscorrect_errors();
      PAIR: begin
        row_errors_of(2);
        row_errors_of(3);
      end
      TRIPLE: row_errors_of(3);
      WALK: walk_error();
      HEAVY: heavy_errors();
      FAILING: failing_rows();
      TURNS_COLUMNS: turns_columns();
      TURNS_ROWS: turns_rows_of();
      LANDING: void'(place_error(LANDING_ROW, LANDING_COLUMN, 0));
      default: ;
    endcase

    slot = block_serial % RING;
    for (int r = 0; r < 256; r++) begin
      clean_ring[slot * 256 + r] = keep_errors ? block_rows[r] ^ error_rows[r] : block_rows[r];
      beat.data = block_rows[r] ^ error_rows[r];
      beat.sob = (r == 0 && framing != 2) || (r == 10 && framing == 1) || (r == 1 && framing >= 2);
      beat.last = (r == 255);
      beat.idle = (r == pause_row) ? 16'(idle) : 16'd0;
      source_queue.push_back(beat);
    end
    entry.checked = !(pattern inside {VIRUS, TURNS_COLUMNS, TURNS_ROWS});
    entry.turns = (pattern == TURNS_COLUMNS) ? 2'd1 : (pattern == TURNS_ROWS) ? 2'd2 : 2'd0;
    if (entry.turns != 0) begin
      for (int r = 0; r < 256; r++) begin
        turns_errors[entry.turns - 1][r] = error_rows[r];
      end
    end
    entry.from_case = 0;
    entry.base = 32'(slot * 256);
    expect_queue.push_back(entry);

    for (int r = 0; r < 256; r++) begin
      previous_rows[r] = block_rows[r];
      previous_column_errors[r] = column_errors[r];
    end
    block_serial++;
  endfunction


  // model cases
  int case_out_rows = 0;
  int case_flags = 0;
  int case_framing_errors = 0;
  int case_rows_dropped = 0;
  int case_errors = 0;

  function automatic bit load_case(string name);
    string path;
    path = {"tests/cases/", name};
    for (int k = 0; k < 16; k++) begin
      case_meta[k] = '0;
    end
    $readmemh({path, ".meta"}, case_meta);
    if (case_meta[0] == 0 || case_meta[0] > CASE_WORDS || case_meta[1] > CASE_ROWS) begin
      fail($sformatf("case %s: missing or oversized (%0d words)", name, case_meta[0]));
      return 0;
    end
    $readmemh({path, ".in.hex"}, case_words);
    $readmemh({path, ".out.hex"}, case_out);
    case_out_rows = int'(case_meta[1]);
    case_flags = int'(case_meta[2]);
    case_framing_errors = int'(case_meta[3]);
    case_rows_dropped = int'(case_meta[4]);
    case_blocks_framed = int'(case_meta[5]);
    if (!case_flags[0]) begin
      fail($sformatf("case %s: the model marks its output as order dependent", name));
    end
    return 1;
  endfunction

  // queues a loaded case, frames it as the tile does, and counts the bits
  // that the expected output changes.
  function automatic void queue_case();
    beat_t beat;
    expect_t entry;
    bit framed;
    int row;
    int idle;
    int block;

    framed = 0;
    row = 0;
    idle = 0;
    block = 0;
    case_errors = 0;
    for (int w = 0; w < int'(case_meta[0]); w++) begin
      if (!case_words[w][257]) begin
        idle++;
      end else begin
        beat.sob = case_words[w][256];
        beat.data = case_words[w][255:0];
        beat.idle = 16'(idle);
        idle = 0;
        if (!framed && beat.sob) begin
          framed = 1;
          row = 0;
        end
        beat.last = framed && row == 255;
        if (framed) begin
          if (block * 256 + row < case_out_rows) begin
            case_errors += $countones(beat.data ^ case_out[block * 256 + row]);
          end
          row++;
          if (row == 256) begin
            row = 0;
            block++;
          end
        end
        source_queue.push_back(beat);
      end
    end
    for (int b = 0; b < block; b++) begin
      entry.checked = (b * 256 < case_out_rows);
      entry.turns = 2'd0;
      entry.from_case = 1;
      entry.base = 32'(b * 256);
      expect_queue.push_back(entry);
    end
  endfunction

  // blocks and cases are made by one process, because Verilator expands a
  // function at every call and these are large.
  int make_count = 0;
  pattern_t make_pattern;
  int make_framing;
  int make_idle;
  int make_pause_row;
  bit case_pending = 0;
  bit case_loaded = 0;
  string case_name;

  initial begin : block_maker
    forever begin
      wait (make_count > 0 || case_pending);
      if (case_pending) begin
        case_loaded = load_case(case_name);
        if (case_loaded) begin
          queue_case();
        end
        case_pending = 0;
      end
      while (make_count > 0) begin
        make_block(make_pattern, make_framing, make_idle, make_pause_row);
        make_count--;
      end
    end
  end

  task automatic queue_blocks(int count, pattern_t pattern, int framing = 0, int idle = 0, int pause_row = 0);
    make_pattern = pattern;
    make_framing = framing;
    make_idle = idle;
    make_pause_row = pause_row;
    make_count = count;
    wait (make_count == 0);
  endtask

  task automatic queue_model_case(string name, output bit loaded);
    case_name = name;
    case_pending = 1;
    wait (!case_pending);
    loaded = case_loaded;
  endtask

  // core domain driver: resets, source, sink and reset checks
  always @(core_cb) begin
    bit core_seen;
    bit core_window;
    cycle++;
    core_seen = core_pin;

    // core reset
    if (core_reset_request > 0 && core_reset_left == 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_pin = 0;
      rst_n <= #0.05 1'b0;
      reset_epoch++;
      core_resets_begun++;
      core_window_start = $realtime + (AXIL_HELD_AFTER + 0.75) * period;
      clock_stop_start = $realtime + (CLOCK_HELD_AFTER + 0.75) * period;
      core_window_end = FAR;
      core_clock_stop_end = FAR;
      source_queue.delete();
      source_junk = 1;
      source_valid = 0;
      sink_discard = 1;
      expect_queue.delete();
      sink_row = 0;
      first_accept_seen = 0;
      in_stalls_seen = 0;
      out_stalls_seen = 0;
      blocks_out_at_reset = blocks_out;
      blocks_accepted_at_reset = blocks_accepted;
      sob_cycles.delete();
      entered_cycles.delete();
      out_held = 0;
      last_reset_time = $realtime;
      last_core_reset_time = $realtime;
      core_low_cycle = cycle + 1;
      rises_from_cycle = cycle > last_release_cycle + 8 && axil_reset_left == 0 ? cycle + 5 : cycle + 4;
      clock_stop_due = 1;
      reset_rises = 0;
      clock_low_samples = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_pin = 1;
        rst_n <= #0.05 1'b1;
        core_window_end = $realtime + 6.25 * period;
        core_clock_stop_end = $realtime + 2.25 * period;
        last_release_time = $realtime;
        last_release_cycle = cycle;
        first_edge_due = 1;
        source_junk = 0;
        source_valid = 0;
        sink_discard = 0;
        release_cycle = cycle + 1;
      end
    end

    // AXI reset
    if (axil_reset_request > 0 && axil_reset_left == 0) begin
      axil_reset_left = axil_reset_request;
      axil_reset_request = 0;
      axil_rst_n <= #0.05 1'b0;
      reset_epoch++;
      axil_resets_begun++;
      axil_window_start = $realtime + (AXIL_HELD_AFTER + 0.75) * period;
      axil_window_end = FAR;
      last_reset_time = $realtime;
    end else if (axil_reset_left > 0) begin
      axil_reset_left--;
      if (axil_reset_left == 0) begin
        axil_rst_n <= #0.05 1'b1;
        axil_window_end = $realtime + 2.25 * period;
        last_release_time = $realtime;
        last_release_cycle = cycle;
        first_edge_due = 1;
      end
    end

    // AXI outputs at every clk edge of a reset, the stopped clock included
    if (in_span($realtime, core_window_start, core_window_end) || in_span($realtime, axil_window_start, axil_window_end)) begin
      if (core_cb.s_axil_awready || core_cb.s_axil_wready || core_cb.s_axil_arready) begin
        fail("an AXI ready is high at a clk edge while the AXI domain is in reset");
      end
      if (core_cb.s_axil_bvalid || core_cb.s_axil_rvalid) begin
        fail("bvalid or rvalid is high at a clk edge while the AXI domain is in reset");
      end
    end

    // A core reset reaches the AXI domain at the third edge after the port
    // is sampled low, or sooner when the domain is still in reset from an
    // earlier reset or starts in reset at power-up. Two low samples in a row
    // mean that the clock is held, and it must have risen twice by then.
    if (clock_stop_due && cycle >= rises_from_cycle && core_cb.axil_clk_o && !axil_clock_last) begin
      reset_rises++;
    end
    if (clock_stop_due && cycle > core_low_cycle + 2) begin
      clock_low_samples = core_cb.axil_clk_o ? 0 : clock_low_samples + 1;
      if (clock_low_samples == 2) begin
        clock_stop_due = 0;
        if (reset_rises < 2) begin
          fail($sformatf("axil_clk_o is held after %0d rising edges in the core reset sampled from cycle %0d",
                         reset_rises, core_low_cycle));
        end
      end
    end
    axil_clock_last = core_cb.axil_clk_o;

    // ports held while the core is in reset
    if (!core_seen) begin
      core_low_run++;
      core_high_run = 0;
    end else begin
      if (core_high_run == 0) begin
        core_last_low_run = core_low_run;
      end
      core_low_run = 0;
      core_high_run++;
    end
    core_window = core_low_run > PORTS_HELD_AFTER
                  || (core_high_run >= 1 && core_high_run <= 2 && core_last_low_run > PORTS_HELD_AFTER);
    if (core_window && core_cb.in_ready) begin
      fail("in_ready is high while the core is in reset");
    end
    if (core_window && core_cb.out_valid) begin
      fail("out_valid is high while the core is in reset");
    end

    // source
    if (source_valid && core_cb.in_ready) begin
      if (!source_junk) begin
        beat_t beat;
        beat = source_queue.pop_front();
        rows_accepted++;
        if (beat.last) begin
          blocks_accepted++;
          entered_cycles.push_back(cycle);
        end
        first_accept_seen = 1;
      end
      source_valid = 0;
      source_idle_taken = 0;
    end else if (source_valid && !core_cb.in_ready && !source_junk) begin
      in_stalls_seen++;
      if (forbid_in_stalls && first_accept_seen) begin
        fail("in_ready is low although the window is not full");
      end
    end
    if (!source_valid) begin
      if (source_junk) begin
        in_valid <= #0.05 1'b1;
        in_sob <= #0.05 1'($urandom_range(1));
        in_data <= #0.05 {8{$urandom()}};
        source_valid = 1;
      end else if (source_idle_left > 0) begin
        source_idle_left--;
        in_valid <= #0.05 1'b0;
      end else if (source_queue.size() > 0 && !source_idle_taken && source_queue[0].idle > 0) begin
        source_idle_taken = 1;
        source_idle_left = int'(source_queue[0].idle) - 1;
        in_valid <= #0.05 1'b0;
      end else if (source_queue.size() > 0 && $urandom_range(99) >= source_gap_pct) begin
        in_valid <= #0.05 1'b1;
        in_sob <= #0.05 source_queue[0].sob;
        in_data <= #0.05 source_queue[0].data;
        source_valid = 1;
      end else begin
        in_valid <= #0.05 1'b0;
        in_sob <= #0.05 1'b0;
      end
    end

    // sink
    if (out_held && !core_window && !sink_discard
        && !(core_cb.out_valid && core_cb.out_sob == held_sob && core_cb.out_data == held_data)) begin
      fail("out_valid, out_sob or out_data changed before the transfer");
    end
    out_held = core_cb.out_valid && !sink_ready_now;
    held_sob = core_cb.out_sob;
    held_data = core_cb.out_data;
    if (sink_ready_now && core_cb.out_valid) begin
      if (!sink_discard) begin
        check_row(core_cb.out_sob, core_cb.out_data);
      end
    end else if (core_cb.out_valid && !sink_discard) begin
      out_stalls_seen++;
    end
    sink_ready_now = !sink_hold && ($urandom_range(99) < sink_ready_pct);
    out_ready <= #0.05 sink_ready_now;

    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  function automatic void check_row(logic sob, row_t data);
    expect_t entry;
    row_t wanted;
    if (expect_queue.size() == 0) begin
      fail("an output row arrived with no block outstanding");
      return;
    end
    entry = expect_queue[0];
    if (sob != (sink_row == 0)) begin
      fail($sformatf("out_sob is %0d on row %0d of output block %0d", sob, sink_row, blocks_out));
    end
    if (sink_row == 0) begin
      sob_cycles.push_back(cycle);
    end
    if (entry.turns != 0) begin
      wanted = clean_ring[entry.base + 32'(sink_row)];
      turns_corrected[entry.turns - 1][sink_row] = (data == wanted);
      turns_rows++;
      if (data != wanted && (data ^ wanted) != turns_errors[entry.turns - 1][sink_row]) begin
        fail($sformatf("turns: row %0d of B_%0d is neither corrected nor as sent", sink_row, entry.turns == 1 ? 0 : 3));
      end
    end
    if (entry.checked) begin
      wanted = entry.from_case ? case_out[entry.base + 32'(sink_row)] : clean_ring[entry.base + 32'(sink_row)];
      rows_checked++;
      if (data != wanted) begin
        int first;
        first = -1;
        for (int c = 255; c >= 0; c--) begin
          if (data[c] != wanted[c]) begin
            first = c;
          end
        end
        rows_wrong++;
        if (rows_wrong <= 8) begin
          fail($sformatf("output block %0d row %0d: %0d bits differ, first at column %0d",
                         blocks_out, sink_row, $countones(data ^ wanted), first));
        end else begin
          errors++;
        end
      end
    end
    sink_row++;
    if (sink_row == 256) begin
      sink_row = 0;
      void'(expect_queue.pop_front());
      blocks_out++;
    end
  endfunction

  // AXI master
  logic m_awvalid = 1'b0;
  logic m_wvalid = 1'b0;
  logic m_arvalid = 1'b0;
  logic m_bready = 1'b0;
  logic m_rready = 1'b0;
  logic [11:0] m_awaddr = '0;
  logic [11:0] m_araddr = '0;
  logic [31:0] m_wdata = '0;
  logic [3:0] write_strobe = 4'hF;
  bit axil_gate = 0;
  int axil_ready_delay = 0;
  int axil_reads = 0;
  int axil_writes = 0;
  realtime write_accept_time;
  realtime read_accept_time;
  realtime write_response_time;

  // a master may raise a valid only after an edge at which both resets were
  // seen released, and drops every valid as soon as either reset asserts.
  assign s_axil_awvalid = m_awvalid && axil_gate && rst_n && axil_rst_n;
  assign s_axil_wvalid = m_wvalid && axil_gate && rst_n && axil_rst_n;
  assign s_axil_arvalid = m_arvalid && axil_gate && rst_n && axil_rst_n;
  assign s_axil_bready = m_bready;
  assign s_axil_rready = m_rready;
  assign s_axil_awaddr = m_awaddr;
  assign s_axil_araddr = m_araddr;
  assign s_axil_wdata = m_wdata;
  assign s_axil_wstrb = write_strobe;
  assign s_axil_awprot = 3'b000;
  assign s_axil_arprot = 3'b000;

  always @(negedge rst_n or negedge axil_rst_n) begin
    axil_gate = 0;
  end

  always @(axil_cb) begin
    if (axil_cb.rst_n && axil_cb.axil_rst_n && !axil_gate) begin
      #0.05;
      axil_gate = rst_n && axil_rst_n;
    end
  end

  // each channel has one master process, so that the accesses of the
  // sequence are not expanded at every call.
  bit write_pending = 0;
  logic [11:0] write_address;
  logic [31:0] write_value;
  int write_order;
  bit write_result;

  initial begin : write_master
    int epoch;
    bit aw_done;
    bit w_done;
    bit done;
    int delay;
    int waited;
    forever begin
      wait (write_pending);
      epoch = reset_epoch;
      aw_done = 0;
      w_done = 0;
      done = 0;
      waited = 0;
      #0.05;
      m_awaddr = write_address;
      m_wdata = write_value;
      m_awvalid = (write_order != 2);
      m_wvalid = (write_order != 1);
      while (!(aw_done && w_done) && epoch == reset_epoch) begin
        @(axil_cb);
        if (epoch != reset_epoch) begin
          break;
        end
        if (axil_cb.s_axil_awvalid && axil_cb.s_axil_awready) begin
          aw_done = 1;
        end
        if (axil_cb.s_axil_wvalid && axil_cb.s_axil_wready) begin
          w_done = 1;
        end
        if (aw_done && w_done) begin
          write_accept_time = $realtime;
        end
        #0.05;
        m_awvalid = !aw_done && (write_order != 2 || w_done);
        m_wvalid = !w_done && (write_order != 1 || aw_done);
        waited++;
        if (waited == 200) begin
          fail($sformatf("AXI write to 0x%03h not accepted in 200 cycles", write_address));
        end
      end
      delay = $urandom_range(axil_ready_delay);
      m_bready = (delay == 0);
      while (epoch == reset_epoch && !done) begin
        @(axil_cb);
        if (epoch != reset_epoch) begin
          break;
        end
        if (axil_cb.s_axil_bvalid && axil_cb.s_axil_bready) begin
          done = 1;
          write_response_time = $realtime;
          if (axil_cb.s_axil_bresp != 2'b00) begin
            fail($sformatf("AXI write to 0x%03h answered with bresp %0d", write_address, axil_cb.s_axil_bresp));
          end
        end
        #0.05;
        if (delay > 0) begin
          delay--;
        end
        m_bready = !done && delay == 0;
        waited++;
        if (waited == 400) begin
          fail($sformatf("AXI write to 0x%03h got no response", write_address));
        end
      end
      if (!done) begin
        #0.05;
      end
      m_awvalid = 0;
      m_wvalid = 0;
      m_bready = 0;
      axil_writes += done;
      write_result = done;
      write_pending = 0;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input int order, output bit done);
    write_address = address;
    write_value = data;
    write_order = order;
    write_pending = 1;
    wait (!write_pending);
    done = write_result;
  endtask

  bit read_pending = 0;
  logic [11:0] read_address;
  logic [31:0] read_value;
  bit read_result;

  initial begin : read_master
    int epoch;
    int delay;
    int waited;
    bit ar_done;
    bit done;
    logic [31:0] data;
    forever begin
      wait (read_pending);
      epoch = reset_epoch;
      done = 0;
      ar_done = 0;
      waited = 0;
      data = '0;
      #0.05;
      m_araddr = read_address;
      m_arvalid = 1;
      while (!ar_done && epoch == reset_epoch) begin
        @(axil_cb);
        if (epoch != reset_epoch) begin
          break;
        end
        if (axil_cb.s_axil_arvalid && axil_cb.s_axil_arready) begin
          ar_done = 1;
          read_accept_time = $realtime;
        end
        #0.05;
        m_arvalid = !ar_done;
        waited++;
        if (waited == 200) begin
          fail($sformatf("AXI read of 0x%03h not accepted in 200 cycles", read_address));
        end
      end
      delay = $urandom_range(axil_ready_delay);
      m_rready = (delay == 0);
      while (epoch == reset_epoch && !done) begin
        @(axil_cb);
        if (epoch != reset_epoch) begin
          break;
        end
        if (axil_cb.s_axil_rvalid && axil_cb.s_axil_rready) begin
          done = 1;
          data = axil_cb.s_axil_rdata;
          if (axil_cb.s_axil_rresp != 2'b00) begin
            fail($sformatf("AXI read of 0x%03h answered with rresp %0d", read_address, axil_cb.s_axil_rresp));
          end
        end
        #0.05;
        if (delay > 0) begin
          delay--;
        end
        m_rready = !done && delay == 0;
        waited++;
        if (waited == 400) begin
          fail($sformatf("AXI read of 0x%03h got no data", read_address));
        end
      end
      if (!done) begin
        #0.05;
      end
      m_arvalid = 0;
      m_rready = 0;
      axil_reads += done;
      read_value = data;
      read_result = done;
      read_pending = 0;
    end
  end

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    read_address = address;
    read_pending = 1;
    wait (!read_pending);
    data = read_value;
    done = read_result;
  endtask

  // AXI monitor: protocol, reset windows and the forwarded clock
  int writes_open = 0;
  int aw_seen = 0;
  int w_seen = 0;
  int reads_open = 0;
  int monitor_epoch = 0;
  logic held_bvalid = 0;
  logic [1:0] held_bresp = '0;
  logic held_rvalid = 0;
  logic [31:0] held_rdata = '0;
  realtime last_axil_edge = -1.0;

  function automatic bit in_span(realtime now, realtime start, realtime stop);
    return now >= start && now <= stop;
  endfunction

  always @(axil_cb) begin
    realtime now;
    bit in_reset;
    bit settling;
    now = $realtime;

    if (in_span(now, clock_stop_start, core_clock_stop_end)) begin
      fail("axil_clk_o has a rising edge while the core is in reset");
    end
    if (last_axil_edge > core_window_end && last_core_reset_time < last_axil_edge
        && (now - last_axil_edge > 2.1 * period || now - last_axil_edge < 1.9 * period)) begin
      fail($sformatf("axil_clk_o period is %0.3f ns", now - last_axil_edge));
    end
    last_axil_edge = now;

    in_reset = in_span(now, core_window_start, core_window_end) || in_span(now, axil_window_start, axil_window_end);
    if (in_reset) begin
      if (axil_cb.s_axil_awready || axil_cb.s_axil_wready || axil_cb.s_axil_arready) begin
        fail("an AXI ready is high while the AXI domain is in reset");
      end
      if (axil_cb.s_axil_bvalid || axil_cb.s_axil_rvalid) begin
        fail("bvalid or rvalid is high while the AXI domain is in reset");
      end
    end

    // first edge that the master sees after a reset ends
    if (first_edge_due && now > last_release_time) begin
      first_edge_due = 0;
      if (axil_cb.s_axil_awready || axil_cb.s_axil_wready || axil_cb.s_axil_arready
          || axil_cb.s_axil_bvalid || axil_cb.s_axil_rvalid) begin
        fail("an AXI ready or valid is high at the first axil_clk_o edge after a reset");
      end
    end

    // between a reset request and the end of its window the slave may
    // still answer or drop transfers from before it.
    settling = in_span(now, last_reset_time, core_window_end > axil_window_end ? core_window_end : axil_window_end);
    if (monitor_epoch != reset_epoch || settling) begin
      monitor_epoch = reset_epoch;
      writes_open = 0;
      aw_seen = 0;
      w_seen = 0;
      reads_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
    end else begin
      if (held_bvalid && !(axil_cb.s_axil_bvalid && axil_cb.s_axil_bresp == held_bresp)) begin
        fail("bvalid or bresp changed before bready");
      end
      if (held_rvalid && !(axil_cb.s_axil_rvalid && axil_cb.s_axil_rdata == held_rdata)) begin
        fail("rvalid or rdata changed before rready");
      end
    end
    aw_seen += axil_cb.s_axil_awvalid && axil_cb.s_axil_awready;
    w_seen += axil_cb.s_axil_wvalid && axil_cb.s_axil_wready;
    if (aw_seen > 0 && w_seen > 0) begin
      writes_open++;
      aw_seen--;
      w_seen--;
    end
    reads_open += axil_cb.s_axil_arvalid && axil_cb.s_axil_arready;
    if (axil_cb.s_axil_bvalid && writes_open == 0 && !settling) begin
      fail("bvalid without an outstanding write");
    end
    if (axil_cb.s_axil_rvalid && reads_open == 0 && !settling) begin
      fail("rvalid without an outstanding read");
    end
    if (axil_cb.s_axil_bvalid && axil_cb.s_axil_bready && writes_open > 0) begin
      writes_open--;
    end
    if (axil_cb.s_axil_rvalid && axil_cb.s_axil_rready && reads_open > 0) begin
      reads_open--;
    end
    held_bvalid = axil_cb.s_axil_bvalid && !axil_cb.s_axil_bready;
    held_bresp = axil_cb.s_axil_bresp;
    held_rvalid = axil_cb.s_axil_rvalid && !axil_cb.s_axil_rready;
    held_rdata = axil_cb.s_axil_rdata;
  end

  // register helpers
  function automatic logic [11:0] part_address(int part, int counter);
    return 12'(32'h100 + 32'h40 * part + 4 * counter);
  endfunction

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit done;
    axil_read(address, data, done);
    if (!done) begin
      fail($sformatf("AXI read of 0x%03h was cut by a reset", address));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input int order = 0);
    bit done;
    axil_write(address, data, order, done);
    if (!done) begin
      fail($sformatf("AXI write to 0x%03h was cut by a reset", address));
    end
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] wanted, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) != (wanted & mask)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, wanted, mask));
    end
  endtask

  task automatic sum_parts(input int counter, output longint total);
    logic [31:0] data;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      read_reg(part_address(p, counter), data);
      total += data;
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(core_cb);
  endtask

  task automatic wait_blocks_out(int count, int limit);
    int start;
    start = cycle;
    while (blocks_out < count) begin
      @(core_cb);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d blocks came out within %0d cycles", blocks_out, count, limit));
        return;
      end
    end
  endtask

  // a block has started to leave once its row 0 is out
  task automatic wait_block_leaving(int block, int limit);
    int start;
    start = cycle;
    while (!(blocks_out > block || (blocks_out == block && sink_row > 0))) begin
      @(core_cb);
      if (cycle - start > limit) begin
        fail($sformatf("block %0d did not start to leave within %0d cycles", block, limit));
        return;
      end
    end
  endtask

  task automatic wait_source_empty();
    while (source_queue.size() > 0 || source_valid) begin
      @(core_cb);
    end
  endtask

  task automatic reset_core(int length);
    int begun;
    begun = core_resets_begun;
    core_reset_request = length;
    wait (core_resets_begun != begun);
    restart_stream();
  endtask

  task automatic reset_axil(int length);
    int begun;
    begun = axil_resets_begun;
    axil_reset_request = length;
    wait (axil_resets_begun != begun);
  endtask

  task automatic reset_both(int length);
    int core_begun;
    int axil_begun;
    core_begun = core_resets_begun;
    axil_begun = axil_resets_begun;
    core_reset_request = length;
    axil_reset_request = length;
    wait (core_resets_begun != core_begun && axil_resets_begun != axil_begun);
    restart_stream();
  endtask

  task automatic wait_resets_released();
    wait (core_reset_left == 0 && axil_reset_left == 0 && core_reset_request == 0 && axil_reset_request == 0);
    @(core_cb);
  endtask

  // plays one model case from a fresh core reset until every expected row
  // is out, then checks the counters that the case states.
  task automatic play_case(string name, int gap_pct = 0, int ready_pct = 100);
    int wanted;
    logic [31:0] data;
    longint total;
    bit loaded;
    reset_core(10);
    queue_model_case(name, loaded);
    if (!loaded) begin
      return;
    end
    wait_resets_released();
    source_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    wanted = blocks_out + case_out_rows / 256;
    wait_blocks_out(wanted, 400 * case_blocks_framed + 4000);
    source_gap_pct = 0;
    sink_ready_pct = 100;
    wait_cycles(64);
    expect_reg(ADDR_FRAMING_ERRORS, 32'(case_framing_errors), '1, {name, ": FRAMING_ERRORS"});
    expect_reg(ADDR_ROWS_DROPPED, 32'(case_rows_dropped), '1, {name, ": ROWS_DROPPED"});
    expect_reg(ADDR_STATUS, {31'd0, case_framing_errors != 0}, 32'h1, {name, ": STATUS framing error"});
    // in these cases no codeword holds more than three errors, or only four
    // that fail to decode, so every message repairs one error
    if (name inside {"clean", "dr1_two_three", "saturate", "dr4_burst", "dr3_flood"}) begin
      sum_parts(CNT_FAILURES, total);
      if (!(name inside {"dr4_burst", "dr3_flood"}) && total != 0) begin
        fail($sformatf("%s: %0d decoder failures on codewords of at most three errors", name, total));
      end
      sum_parts(CNT_SENT, total);
      if (total != case_errors) begin
        fail($sformatf("%s: %0d messages sent for %0d errors", name, total, case_errors));
      end
    end
    $display("case %s: %0d blocks out, %0d errors in the checked blocks", name, case_out_rows / 256, case_errors);
  endtask

  task automatic check_constants();
    logic [31:0] model_constants [0:1];
    logic [31:0] model_contrib [0:511];
    model_constants[0] = '0;
    model_constants[1] = '0;
    $readmemh("tests/cases/constants.hex", model_constants);
    $readmemh("tests/cases/contrib.hex", model_contrib);
    if (model_constants[0] != {1'b0, generator} || model_constants[1] != 32'h409) begin
      fail($sformatf("g(x) 0x%08h differs from the model's 0x%08h", generator, model_constants[0]));
    end
    for (int j = 0; j < 512; j++) begin
      if (model_contrib[j] != {2'b00, contrib[j]}) begin
        fail($sformatf("contribution of position %0d differs from the model's", j));
        break;
      end
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("SUMMARY test=%s seed=%0d cycles=%0d blocks_in=%0d blocks_out=%0d rows_checked=%0d rows_wrong=%0d axi_reads=%0d axi_writes=%0d errors=%0d",
             test, seed, cycle, blocks_accepted, blocks_out, rows_checked, rows_wrong, axil_reads, axil_writes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // counters that every run reads the same way
  task automatic check_stream_counters(string what, bit stalls_exact);
    logic [31:0] data;
    expect_reg(ADDR_BLOCKS_IN, 32'(blocks_accepted - blocks_accepted_at_reset), '1, {what, ": BLOCKS_IN"});
    expect_reg(ADDR_BLOCKS_OUT, 32'(blocks_out - blocks_out_at_reset), '1, {what, ": BLOCKS_OUT"});
    read_reg(ADDR_CYCLES, data);
    if (data + 24 < 32'(cycle - release_cycle) || data > 32'(cycle - release_cycle)) begin
      fail($sformatf("%s: CYCLES reads %0d, %0d cycles after the reset", what, data, cycle - release_cycle));
    end
    if (stalls_exact) begin
      read_reg(ADDR_IN_STALLS, data);
      if (data > 32'(in_stalls_seen) || data + 4 < 32'(in_stalls_seen)) begin
        fail($sformatf("%s: IN_STALLS reads %0d, the bench saw %0d", what, data, in_stalls_seen));
      end
      read_reg(ADDR_OUT_STALLS, data);
      if (data != 32'(out_stalls_seen)) begin
        fail($sformatf("%s: OUT_STALLS reads %0d, the bench saw %0d", what, data, out_stalls_seen));
      end
    end
  endtask

  task automatic check_decode_counters(string what);
    longint issued;
    longint accepted;
    longint failures;
    longint sent;
    longint landed;
    sum_parts(CNT_ISSUED, issued);
    sum_parts(CNT_ACCEPTED, accepted);
    sum_parts(CNT_FAILURES, failures);
    sum_parts(CNT_SENT, sent);
    sum_parts(CNT_LANDED, landed);
    $display("%s: decodes %0d issued, %0d accepted, %0d failed, %0d messages sent, %0d landed, %0d errors injected",
             what, issued, accepted, failures, sent, landed, errors_injected);
    if (issued != accepted + failures) begin
      fail($sformatf("%s: %0d decodes issued but %0d accepted and %0d failed", what, issued, accepted, failures));
    end
    if (sent != landed) begin
      fail($sformatf("%s: %0d messages sent but %0d landed", what, sent, landed));
    end
    if (!failures_possible && failures != 0) begin
      fail($sformatf("%s: %0d decoder failures on codewords of at most three errors", what, failures));
    end
    if (counts_exact && sent != errors_injected) begin
      fail($sformatf("%s: %0d messages for %0d errors", what, sent, errors_injected));
    end
  endtask

  task automatic expect_no_decodes(string what);
    longint total;
    int counters [7];
    counters = '{CNT_ISSUED, CNT_ACCEPTED, CNT_FAILURES, CNT_SEARCH_BUSY, CNT_SENT, CNT_LANDED, CNT_LOCAL_FLIPS};
    foreach (counters[k]) begin
      sum_parts(counters[k], total);
      if (total != 0) begin
        fail($sformatf("%s: partition counter %0d sums to %0d on error-free traffic", what, counters[k], total));
      end
    end
    expect_reg(ADDR_GRANT_CHANGES, 0, '1, {what, ": GRANT_CHANGES"});
    expect_reg(ADDR_FORCED_SLIDES, 0, '1, {what, ": FORCED_SLIDES"});
  endtask

  task automatic fresh_core(int length = 8);
    reset_core(length);
    errors_injected = 0;
    counts_exact = 1;
    failures_possible = 0;
  endtask

  task automatic run_clean();
    watchdog_limit = 9000;
    forbid_in_stalls = 1;
    play_case("clean");
    wait_cycles(100);
    for (int i = 0; i + 1 < entered_cycles.size() && i < sob_cycles.size(); i++) begin
      if (sob_cycles[i] - entered_cycles[i + 1] != sob_cycles[0] - entered_cycles[1]) begin
        fail($sformatf("clean: block %0d leaves %0d cycles after block %0d entered, block 0 %0d cycles after block 1",
                       i, sob_cycles[i] - entered_cycles[i + 1], i + 1, sob_cycles[0] - entered_cycles[1]));
      end
    end
    $display("clean: every block leaves %0d cycles after its successor has entered", sob_cycles[0] - entered_cycles[1]);
    check_stream_counters("clean", 1);
    expect_reg(ADDR_STATUS, 32'h0000_0110, 32'h0000_01FF, "clean: STATUS (framed, one block in the window)");
    expect_reg(ADDR_CLEAN_SLIDES, 32'(case_out_rows / 256), '1, "clean: CLEAN_SLIDES");
    expect_no_decodes("clean");
  endtask

  task automatic run_correct();
    watchdog_limit = 22000;
    forbid_in_stalls = 1;
    play_case("sparse");
    play_case("dr1_two_three");

    fresh_core();
    queue_blocks(7, SPARSE);
    queue_blocks(2, CLEAN);
    wait_resets_released();
    wait_blocks_out(blocks_out + 8, 5000);
    wait_cycles(64);
    check_decode_counters("correct");
    check_stream_counters("correct", 1);
    expect_reg(ADDR_FORCED_SLIDES, 0, '1, "correct: FORCED_SLIDES");
    expect_reg(ADDR_CLEAN_SLIDES, 8, '1, "correct: CLEAN_SLIDES");
  endtask

  task automatic run_directed();
    watchdog_limit = 22000;
    forbid_in_stalls = 1;
    play_case("dr4_burst");
    play_case("dr3_flood");
    play_case("dr6_edges");
    play_case("miscorrect");

    fresh_core();
    queue_blocks(1, CLEAN);
    queue_blocks(1, BURST);
    queue_blocks(1, CLEAN);
    queue_blocks(1, BURST);
    queue_blocks(1, CLEAN);
    queue_blocks(1, EDGES);
    queue_blocks(1, MISCORRECT);
    queue_blocks(1, PAIR);
    queue_blocks(2, CLEAN);
    wait_resets_released();
    wait_blocks_out(blocks_out + 9, 6000);
    wait_cycles(64);
    check_decode_counters("directed");
    check_stream_counters("directed", 1);
  endtask

  function automatic real mean_block_cycles(int after);
    int first;
    int last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (sob_cycles[k]) begin
      if (sob_cycles[k] >= after) begin
        if (first < 0) begin
          first = sob_cycles[k];
        end
        last = sob_cycles[k];
        count++;
      end
    end
    return (count < 2) ? 1.0e9 : real'(last - first) / real'(count - 1);
  endfunction

  real last_worst_busy = 0.0;
  real last_decodes_per_block = 0.0;
  logic [31:0] last_grant_changes;

  // with out_ready at 1, B_i starts to leave at the latest while B_(i+7)
  // is entering
  task automatic check_leave_deadline(string what);
    for (int i = 0; i < sob_cycles.size() && i + 7 < entered_cycles.size(); i++) begin
      if (sob_cycles[i] > entered_cycles[i + 7]) begin
        fail($sformatf("%s: block %0d left at cycle %0d, after block %0d had entered at cycle %0d",
                       what, i, sob_cycles[i], i + 7, entered_cycles[i + 7]));
        break;
      end
    end
  endtask

  // per-partition figures after a counter clear, read while traffic runs
  task automatic report_partitions(string what, bit occupancy);
    logic [31:0] cycles_now;
    logic [31:0] cycles_after;
    logic [31:0] cycles_end;
    logic [31:0] values [0:11];
    real span;
    real busy;
    real worst_busy;
    real worst_port;
    real tile_rate;
    worst_busy = 100.0;
    worst_port = 0.0;
    tile_rate = 0.0;
    // the busy count is read between two reads of CYCLES
    for (int p = 0; p < 8; p++) begin
      read_reg(ADDR_CYCLES, cycles_now);
      read_reg(part_address(p, CNT_SEARCH_BUSY), values[CNT_SEARCH_BUSY]);
      read_reg(ADDR_CYCLES, cycles_after);
      busy = 100.0 * real'(values[CNT_SEARCH_BUSY]) / (0.5 * (real'(cycles_now) + real'(cycles_after)));
      for (int n = 0; n < 12; n++) begin
        if (n != CNT_SEARCH_BUSY) begin
          read_reg(part_address(p, n), values[n]);
        end
      end
      read_reg(ADDR_CYCLES, cycles_end);
      span = 0.5 * (real'(cycles_now) + real'(cycles_end));
      tile_rate += 256.0 * real'(values[CNT_ISSUED]) / span;
      if (busy < worst_busy) begin
        worst_busy = busy;
      end
      $display("%s: partition %0d: %0d cycles, decodes %0d issued %0d accepted %0d failed (%0.1f per block), search busy %0.1f%%, messages %0d",
               what, p, cycles_now, values[CNT_ISSUED], values[CNT_ACCEPTED], values[CNT_FAILURES],
               256.0 * real'(values[CNT_ISSUED]) / span, busy, values[CNT_SENT]);
      if (occupancy) begin
        real ports [4];
        for (int k = 0; k < 4; k++) begin
          ports[k] = 100.0 * real'(values[CNT_RF_READ + k]) / span;
          if (ports[k] > worst_port) begin
            worst_port = ports[k];
          end
          if (ports[k] > 75.0) begin
            fail($sformatf("%s: partition %0d port %0d occupancy %0.1f%% is over 75%%", what, p, k, ports[k]));
          end
        end
        $display("%s: partition %0d: register file read %0.1f%% write %0.1f%%, data SRAM lo %0.1f%% hi %0.1f%%, peak queues crossbar %0d update %0d",
                 what, p, ports[0], ports[1], ports[2], ports[3], values[CNT_XBAR_PEAK], values[CNT_UPDATE_PEAK]);
      end
    end
    $display("%s: %0.1f decodes per block interval over the tile, lowest search busy %0.1f%%, highest port occupancy %0.1f%%",
             what, tile_rate, worst_busy, worst_port);
    last_worst_busy = worst_busy;
    last_decodes_per_block = tile_rate;
  endtask


  task automatic run_workload();
    int warm_cycle;
    real block_cycles;
    watchdog_limit = 30000;
    queue_blocks(84, VIRUS);
    wait (blocks_accepted >= 12);
    write_reg(ADDR_CTRL, 32'h5);
    warm_cycle = cycle;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    wait (blocks_accepted >= 78);
    report_partitions("workload", 0);
    block_cycles = mean_block_cycles(warm_cycle);
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE block_cycles %0.2f", block_cycles);
    $display("FIGURE decoder_busy_pct %0.2f", last_worst_busy);
    $display("FIGURE decodes_per_block %0.1f", last_decodes_per_block);
    if (block_cycles > 256.0) begin
      fail($sformatf("workload: %0.2f cycles per block at the egress", block_cycles));
    end
    if (last_worst_busy < 98.0) begin
      fail($sformatf("workload: a root search is busy only %0.1f%% of cycles", last_worst_busy));
    end
    if (blocks_out < 60) begin
      fail($sformatf("workload: only %0d blocks came out", blocks_out));
    end
    check_leave_deadline("workload");
  endtask

  task automatic run_saturate();
    int warm_cycle;
    real block_cycles;
    longint sent;
    longint landed;
    watchdog_limit = 16000;
    queue_blocks(20, SATURATE);
    queue_blocks(2, CLEAN);
    wait (blocks_accepted >= 6);
    write_reg(ADDR_CTRL, 32'h5);
    warm_cycle = cycle;
    wait (blocks_accepted >= 18);
    report_partitions("saturate", 1);
    wait_blocks_out(21, 3000);
    block_cycles = mean_block_cycles(warm_cycle);
    $display("saturate: %0.2f cycles per block at the egress, %0d errors injected", block_cycles, errors_injected);
    if (block_cycles > 256.0) begin
      fail($sformatf("saturate: %0.2f cycles per block at the egress", block_cycles));
    end
    check_leave_deadline("saturate");
    wait_cycles(64);
    sum_parts(CNT_FAILURES, sent);
    if (sent != 0) begin
      fail($sformatf("saturate: %0d decoder failures on codewords of three errors", sent));
    end
    sum_parts(CNT_SENT, sent);
    sum_parts(CNT_LANDED, landed);
    if (sent != landed) begin
      fail($sformatf("saturate: %0d messages sent but %0d landed", sent, landed));
    end

    play_case("saturate");
  endtask

  task automatic run_stalls();
    int blocked;
    bit loaded;
    logic [31:0] data;
    beat_t junk;
    watchdog_limit = 16000;

    // window full under a held egress, then the framing case at random rates
    reset_core(8);
    queue_model_case("framing", loaded);
    if (loaded) begin
      sink_hold = 1;
      wait_resets_released();
      blocked = 0;
      while (blocked < 64) begin
        @(core_cb);
        blocked = (source_valid && !core_cb.in_ready) ? blocked + 1 : 0;
        if (cycle > 6000) begin
          fail("stalls: in_ready never dropped with the egress held");
          break;
        end
      end
      // the block whose drain has started may or may not be counted.
      read_reg(ADDR_STATUS, data);
      if (data[8] != 1'b1 || data[7:4] < 4'd7 || data[7:4] > 4'd8) begin
        fail($sformatf("stalls: STATUS reads 0x%08h with the egress held, expected framed and 7 or 8 blocks", data));
      end
      $display("stalls: %0d blocks in the window with the egress held", data[7:4]);
      source_gap_pct = 20;
      sink_ready_pct = 75;
      sink_hold = 0;
      wait_blocks_out(blocks_out + case_out_rows / 256, 12000);
      source_gap_pct = 0;
      sink_ready_pct = 100;
      wait_cycles(32);
      expect_reg(ADDR_FRAMING_ERRORS, 32'(case_framing_errors), '1, "stalls: FRAMING_ERRORS");
      expect_reg(ADDR_ROWS_DROPPED, 32'(case_rows_dropped), '1, "stalls: ROWS_DROPPED");
      expect_reg(ADDR_STATUS, 32'h1, 32'h1, "stalls: STATUS framing error");
      write_reg(ADDR_STATUS_CLR, 32'h1);
      expect_reg(ADDR_STATUS, 32'h0, 32'h1, "stalls: STATUS framing error after STATUS_CLR");
      expect_reg(ADDR_FRAMING_ERRORS, 32'(case_framing_errors), '1, "stalls: FRAMING_ERRORS after STATUS_CLR");
    end

    // random gaps and backpressure with rows ahead of the first in_sob
    fresh_core();
    for (int k = 0; k < 5; k++) begin
      junk.sob = 1'b0;
      junk.last = 1'b0;
      junk.idle = '0;
      junk.data = {8{$urandom()}};
      source_queue.push_back(junk);
    end
    queue_blocks(4, SPARSE);
    queue_blocks(1, CLEAN);
    wait_resets_released();
    source_gap_pct = 30;
    sink_ready_pct = 60;
    wait_blocks_out(blocks_out + 4, 5000);
    source_gap_pct = 0;
    sink_ready_pct = 100;
    wait_cycles(64);
    expect_reg(ADDR_ROWS_DROPPED, 5, '1, "stalls: ROWS_DROPPED");
    expect_reg(ADDR_FRAMING_ERRORS, 0, '1, "stalls: FRAMING_ERRORS");
    check_decode_counters("stalls");
    check_stream_counters("stalls", 1);
  endtask

  // a read and a write of CTRL presented together. Accepted in one cycle,
  // the read must return the old value.
  int collisions = 0;

  task automatic collide(input logic [31:0] value);
    logic [31:0] old_value;
    logic [31:0] data;
    bit write_done;
    bit read_done;
    read_reg(ADDR_CTRL, old_value);
    fork
      axil_write(ADDR_CTRL, value, 0, write_done);
      axil_read(ADDR_CTRL, data, read_done);
    join
    if (!write_done || !read_done) begin
      fail("axil: colliding access did not complete");
    end else if (read_accept_time == write_accept_time) begin
      collisions++;
      if (data != old_value) begin
        fail($sformatf("axil: read colliding with a write returned 0x%08h, the old value is 0x%08h", data, old_value));
      end
    end else if (read_accept_time < write_accept_time && data != old_value) begin
      fail("axil: read accepted ahead of a write returned the new value");
    end else if (read_accept_time > write_response_time && data != value) begin
      fail("axil: read accepted after a write response returned the old value");
    end
    expect_reg(ADDR_CTRL, value, '1, "axil: CTRL after the colliding write");
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [31:0] old_value;
    longint issued;
    longint later;
    logic [11:0] unmapped [7];
    logic [11:0] read_only [8];
    watchdog_limit = 12000;
    axil_ready_delay = 3;
    queue_blocks(3, SPARSE);
    queue_blocks(1, SPARSE, 1);
    queue_blocks(5, SPARSE);
    queue_blocks(2, CLEAN);

    // reset values and identity
    expect_reg(ADDR_ID, ID_VALUE, '1, "axil: ID");
    expect_reg(ADDR_PARAM, 32'd64, 32'hFF, "axil: PARAM.CHIEN_P");
    expect_reg(ADDR_CTRL, 32'h1, '1, "axil: CTRL reset value");
    expect_reg(ADDR_BIST_FAIL, 32'h0, '1, "axil: BIST_FAIL reset value");
    expect_reg(ADDR_STATUS, 32'h100, 32'h10F, "axil: STATUS in traffic");

    // every counter
    for (int a = 12'h040; a <= 12'h064; a += 4) begin
      read_reg(12'(a), data);
    end
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < 16; n++) begin
        read_reg(part_address(p, n), data);
        if (n >= 14 && data != 0) begin
          fail($sformatf("axil: reserved counter %0d of partition %0d reads 0x%08h", n, p, data));
        end
      end
    end

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h018, 12'h03C, 12'h068, 12'h0FC, 12'h300, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_reg(unmapped[k], 0, '1, "axil: unmapped address");
      write_reg(unmapped[k], 32'hFFFF_FFFF, k % 3);
      expect_reg(unmapped[k], 0, '1, "axil: unmapped address after a write");
    end

    // CTRL in every order of AW and W, with decoding held off
    write_reg(ADDR_CTRL, 32'h0, 1);
    expect_reg(ADDR_CTRL, 32'h0, '1, "axil: CTRL after AW-first write");
    wait_cycles(32);
    sum_parts(CNT_ISSUED, issued);
    wait_cycles(200);
    sum_parts(CNT_ISSUED, later);
    if (later != issued) begin
      fail($sformatf("axil: %0d decodes issued with CTRL.decode_en at 0", later - issued));
    end
    write_reg(ADDR_CTRL, 32'h1, 2);
    expect_reg(ADDR_CTRL, 32'h1, '1, "axil: CTRL after W-first write");
    write_reg(ADDR_CTRL, 32'h0, 0);
    expect_reg(ADDR_CTRL, 32'h0, '1, "axil: CTRL after a write with AW and W together");
    write_reg(ADDR_CTRL, 32'h1, 1);
    expect_reg(ADDR_CTRL, 32'h1, '1, "axil: CTRL");
    write_strobe = 4'hE;
    write_reg(ADDR_CTRL, 32'h0);
    write_strobe = 4'hF;
    expect_reg(ADDR_CTRL, 32'h1, '1, "axil: CTRL after a write with strobe 0 on byte 0");

    // read-only registers ignore writes
    read_only = '{ADDR_ID, ADDR_BIST_FAIL, ADDR_PARAM, ADDR_BLOCKS_IN, ADDR_CYCLES, ADDR_ROWS_DROPPED, part_address(0, 0), part_address(7, 15)};
    foreach (read_only[k]) begin
      read_reg(read_only[k], old_value);
      write_reg(read_only[k], 32'h0, k % 3);
      read_reg(read_only[k], data);
      if (data < old_value || (read_only[k] == ADDR_ID && data != ID_VALUE) || (read_only[k] == ADDR_PARAM && data != old_value)) begin
        fail($sformatf("axil: a write to read-only 0x%03h changed it from 0x%08h to 0x%08h", read_only[k], old_value, data));
      end
    end
    write_reg(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    expect_reg(ADDR_BIST_FAIL, 0, '1, "axil: BIST_FAIL after a write");

    // framing error bit and its clear
    wait (blocks_accepted >= 4);
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "axil: STATUS framing error");
    expect_reg(ADDR_FRAMING_ERRORS, 32'h1, '1, "axil: FRAMING_ERRORS");
    write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "axil: STATUS after a write to it");
    write_reg(ADDR_FRAMING_ERRORS, 32'h0, 2);
    expect_reg(ADDR_FRAMING_ERRORS, 32'h1, '1, "axil: FRAMING_ERRORS after a write to it");
    write_reg(ADDR_STATUS_CLR, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "axil: STATUS after writing 0 to STATUS_CLR");
    write_reg(ADDR_STATUS_CLR, 32'h1, 1);
    expect_reg(ADDR_STATUS, 32'h0, 32'h1, "axil: STATUS after STATUS_CLR");
    expect_reg(ADDR_FRAMING_ERRORS, 32'h1, '1, "axil: FRAMING_ERRORS after STATUS_CLR");

    // collisions of a read and a write
    axil_ready_delay = 0;
    for (int k = 0; k < 4; k++) begin
      collide(k % 2 == 0 ? 32'h0 : 32'h1);
    end
    if (collisions == 0) begin
      fail("axil: no read and write of CTRL were accepted in the same cycle");
    end
    $display("axil: %0d of 4 colliding accesses were accepted in one cycle", collisions);

    // counter clear
    write_reg(ADDR_CTRL, 32'h5, 2);
    read_reg(ADDR_CYCLES, data);
    if (data > 64) begin
      fail($sformatf("axil: CYCLES reads %0d just after CTRL.cnt_clear", data));
    end
    expect_reg(ADDR_CTRL, 32'h1, '1, "axil: CTRL after cnt_clear");
    expect_reg(ADDR_FRAMING_ERRORS, 0, '1, "axil: FRAMING_ERRORS after cnt_clear");
    read_reg(ADDR_BLOCKS_IN, data);
    if (data > 1) begin
      fail($sformatf("axil: BLOCKS_IN reads %0d after cnt_clear", data));
    end
    read_reg(part_address(3, CNT_ISSUED), data);
    if (data > 16) begin
      fail($sformatf("axil: partition 3 decodes issued reads %0d after cnt_clear", data));
    end

    wait_blocks_out(10, 6000);
  endtask

  // one access armed while a reset is held, so that its valid is up in the
  // first AXI cycle after the reset ends
  task automatic access_after_reset(string what);
    logic [31:0] data;
    bit done;
    fork
      axil_read(ADDR_CTRL, data, done);
      wait_resets_released();
    join
    if (!done || data != 32'h1) begin
      fail($sformatf("%s: first access after the reset read CTRL as 0x%08h (done %0d)", what, data, done));
    end
    expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": ID"});
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] counted;
    bit done;
    int accepted;
    watchdog_limit = 20000;

    // core reset alone in mid-traffic at its minimum length
    source_gap_pct = 20;
    sink_ready_pct = 80;
    queue_blocks(4, SPARSE);
    wait_cycles(300 + $urandom_range(400));
    write_reg(ADDR_CTRL, 32'h0);
    reset_core(8);
    queue_blocks(3, SPARSE);
    queue_blocks(1, CLEAN);
    access_after_reset("core reset");
    wait_blocks_out(blocks_out + 3, 4000);
    check_stream_counters("core reset", 0);

    // AXI reset alone: traffic goes on and CTRL returns to its reset value
    source_gap_pct = 0;
    sink_ready_pct = 100;
    queue_blocks(3, SPARSE);
    queue_blocks(1, CLEAN);
    wait_cycles(200 + $urandom_range(200));
    write_reg(ADDR_CTRL, 32'h0);
    read_reg(ADDR_CYCLES, data);
    accepted = rows_accepted;
    reset_axil(8);
    access_after_reset("AXI reset");
    read_reg(ADDR_CYCLES, counted);
    if (counted < data + 16) begin
      fail($sformatf("AXI reset: CYCLES went from %0d to %0d", data, counted));
    end
    if (rows_accepted - accepted < 8) begin
      fail($sformatf("AXI reset: only %0d rows entered while the AXI domain was reset", rows_accepted - accepted));
    end
    wait_blocks_out(blocks_out + 4, 4000);

    // both resets together at the minimum length in mid-traffic
    source_gap_pct = 10;
    sink_ready_pct = 90;
    queue_blocks(3, SPARSE);
    wait_cycles(100 + $urandom_range(500));
    reset_both(8);
    queue_blocks(2, SPARSE);
    queue_blocks(1, CLEAN);
    access_after_reset("both resets");
    wait_blocks_out(blocks_out + 2, 4000);
    wait_source_empty();
    source_gap_pct = 0;
    sink_ready_pct = 100;

    // a reset in each core cycle of a write and of a read
    for (int which = 0; which < 2; which++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset < 10; offset++) begin
          wait_cycles(1 + $urandom_range(1));
          fork
            if (kind == 0) begin
              axil_write(ADDR_CTRL, 32'h0, offset % 3, done);
            end else begin
              axil_read(ADDR_CTRL, data, done);
            end
            begin
              wait_cycles(offset);
              if (which == 0) begin
                reset_core(8);
              end else begin
                reset_axil(8);
              end
            end
          join
          wait_resets_released();
          expect_reg(ADDR_CTRL, 32'h1, '1, $sformatf("%s reset at cycle %0d of a %s: CTRL",
                     which == 0 ? "core" : "AXI", offset, kind == 0 ? "write" : "read"));
          // CTRL stays at 0, so the next reset has to bring it back to 1
          write_reg(ADDR_CTRL, 32'h0);
          expect_reg(ADDR_CTRL, 32'h0, '1, "reset sweep: CTRL written after the reset");
        end
      end
    end

    // traffic after all of it
    fresh_core(12);
    queue_blocks(3, SPARSE);
    queue_blocks(1, CLEAN);
    wait_resets_released();
    wait_blocks_out(blocks_out + 3, 4000);
    wait_cycles(64);
    check_decode_counters("resets");
    check_stream_counters("resets", 1);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] expected;
    int start;
    bit busy_seen;
    bit ready_seen;
    watchdog_limit = 24000;
    expected = '0;
    void'($value$plusargs("bist_expect=%h", expected));
    write_reg(ADDR_CTRL, 32'h3);
    start = cycle;
    busy_seen = 0;
    data = '0;
    // in_ready is judged between two reads that both saw BIST busy
    ready_seen = 0;
    while (!data[2] && cycle - start < 16000) begin
      read_reg(ADDR_STATUS, data);
      if (data[1] && ready_seen) begin
        fail("bist: in_ready is high while BIST is busy");
      end
      busy_seen |= data[1];
      ready_seen = data[1] && core_cb.in_ready;
    end
    if (!data[2]) begin
      fail("bist: STATUS.bist_done did not rise within 16000 cycles");
    end
    if (!busy_seen) begin
      fail("bist: STATUS.bist_busy was never seen");
    end
    $display("bist: done within %0d cycles", cycle - start);
    expect_reg(ADDR_CTRL, 32'h1, '1, "bist: CTRL after bist_start");
    expect_reg(ADDR_BIST_FAIL, expected, '1, "bist: BIST_FAIL");
    expect_reg(ADDR_STATUS, {28'd0, expected != 0, 3'b100}, 32'hE, "bist: STATUS after the test");
    if (expected != 0) begin
      return;
    end

    // traffic straight after the test, then after a core reset
    queue_blocks(3, CLEAN);
    wait_blocks_out(2, 3000);
    wait_cycles(32);
    expect_no_decodes("bist, no reset");

    fresh_core();
    queue_blocks(4, CLEAN);
    wait_resets_released();
    expect_reg(ADDR_STATUS, 32'h0, 32'hE, "bist: STATUS after a core reset");
    wait_blocks_out(blocks_out + 3, 3000);
    wait_cycles(32);
    expect_no_decodes("bist");
  endtask

  task automatic run_recover();
    logic [31:0] forced;
    logic [31:0] clean;
    logic [31:0] data;
    longint issued;
    longint later;
    int out_at_snapshot;
    watchdog_limit = 20000;

    // three virus blocks are pushed out by clean ones at line rate. The
    // later clean blocks come with a block time of idle between them, so
    // the window drops below eight and every slide after that is clean.
    queue_blocks(3, VIRUS);
    queue_blocks(8, CLEAN);
    for (int k = 0; k < 4; k++) begin
      queue_blocks(1, CLEAN, 0, 256);
    end
    queue_blocks(2, CLEAN);
    wait_blocks_out(3 + 3, 8000);
    out_at_snapshot = blocks_out;
    read_reg(ADDR_FORCED_SLIDES, forced);
    read_reg(ADDR_CLEAN_SLIDES, clean);
    sum_parts(CNT_ISSUED, issued);
    wait_blocks_out(16, 5000);
    wait_cycles(64);
    expect_reg(ADDR_FORCED_SLIDES, forced, '1, "recover: FORCED_SLIDES after the virus blocks left");
    read_reg(ADDR_CLEAN_SLIDES, data);
    if (forced + data != 32'(blocks_out)) begin
      fail($sformatf("recover: %0d forced and %0d clean slides for %0d blocks out", forced, data, blocks_out));
    end
    sum_parts(CNT_ISSUED, later);
    if (later != issued) begin
      fail($sformatf("recover: %0d decodes issued on clean traffic after the virus blocks left", later - issued));
    end
    $display("recover: %0d forced slides, %0d clean slides, %0d of them after the snapshot", forced, data, data - clean);

    // a core reset in the middle of virus traffic, then clean traffic
    queue_blocks(4, VIRUS);
    wait (blocks_accepted >= 20);
    wait_cycles(64 + $urandom_range(128));
    fresh_core(10);
    queue_blocks(5, CLEAN);
    wait_resets_released();
    wait_blocks_out(blocks_out + 4, 3000);
    wait_cycles(64);
    expect_no_decodes("recover after a core reset");
    expect_reg(ADDR_CLEAN_SLIDES, 4, '1, "recover: CLEAN_SLIDES after a core reset");
  endtask

  // partition counters against the placed errors
  task automatic check_part_counters(string what);
    logic [31:0] values [5];
    int wanted [5];
    string names [5];
    int counters [5];
    counters = '{CNT_ISSUED, CNT_ACCEPTED, CNT_SENT, CNT_LANDED, CNT_DROPPED};
    names = '{"decodes issued", "decodes accepted", "messages sent", "messages landed", "syndrome updates dropped"};
    for (int p = 0; p < 8; p++) begin
      wanted = '{0, expected_accepted[p], expected_sent[p], expected_landed[p], expected_dropped[p]};
      foreach (counters[k]) begin
        read_reg(part_address(p, counters[k]), values[k]);
        if (k > 0 && values[k] != 32'(wanted[k])) begin
          fail($sformatf("%s: partition %0d %s reads %0d, expected %0d", what, p, names[k], values[k], wanted[k]));
        end
      end
      // a failing row is issued at least once and may be issued again while its index is granted
      if (failing_part[p] ? values[0] <= values[1] : values[0] != values[1]) begin
        fail($sformatf("%s: partition %0d issued %0d decodes and accepted %0d", what, p, values[0], values[1]));
      end
    end
  endtask

  task automatic run_slides();
    logic [31:0] data;
    int rows_base;
    int out_base;
    watchdog_limit = 14000;

    // With decoding held off every index keeps its syndromes, so no block
    // may leave on a clean slide. Each of the first eight blocks has one
    // error, which leaves with it.
    write_reg(ADDR_CTRL, 32'h0);
    clear_expected();
    keep_errors = 1;
    queue_blocks(8, WALK);
    keep_errors = 0;
    queue_blocks(1, HEAVY);
    queue_blocks(6, CLEAN);

    // B_7 drains when B_14 starts, which kills index 8, so the corrections
    // that index 9 makes in B_8 drop their syndrome updates.
    wait_block_leaving(7, 6000);
    write_reg(ADDR_CTRL, 32'h1);

    // a clean slide of B_8 means that every message into slot 0 has landed
    wait_block_leaving(8, 2000);
    expect_reg(ADDR_FORCED_SLIDES, 8, '1, "slides: FORCED_SLIDES");
    read_reg(ADDR_CLEAN_SLIDES, data);
    if (data == 0) begin
      fail("slides: B_8 did not leave on a clean slide");
    end
    check_part_counters("slides");

    // rows that fail with degree 0, then their columns
    fresh_core();
    clear_expected();
    queue_blocks(1, CLEAN);
    queue_blocks(1, FAILING);
    queue_blocks(2, CLEAN);
    wait_resets_released();
    wait_block_leaving(blocks_out, 3000);
    check_part_counters("failing rows");

    // A partition takes its rows with nonzero syndromes in turn, in the
    // order of slot and local row. Index 1 holds local rows 0 to 15 of each
    // partition and is decoded in full. Index 3 holds all 32 rows and is
    // granted while decoding is held off, so the next row to take is its
    // local row 0. Decoding then runs for a while and stops part way
    // through index 3, and the rows that a partition corrected must be one
    // run of those 48 rows. Indices 0 and 2 never wait and index 4 is not
    // decodable before B_5, so both grants hold. B_0 and B_3 then leave
    // with whatever is left.
    fresh_core();
    turns_rows = 0;
    rows_base = rows_accepted;
    out_base = blocks_out;
    queue_blocks(1, TURNS_COLUMNS);
    queue_blocks(2, CLEAN);
    queue_blocks(1, TURNS_ROWS);
    queue_blocks(1, CLEAN);
    wait_resets_released();
    wait (rows_accepted >= rows_base + 3 * 256 + 128);
    write_reg(ADDR_CTRL, 32'h0);
    wait (rows_accepted >= rows_base + 5 * 256);
    wait_cycles(16);
    write_reg(ADDR_CTRL, 32'h1);
    wait_cycles(TURNS_CYCLES);
    write_reg(ADDR_CTRL, 32'h0);
    queue_blocks(6, CLEAN);
    wait_blocks_out(out_base + 4, 4000);
    if (turns_rows != 512) begin
      fail($sformatf("turns: %0d rows of B_0 and B_3 came out", turns_rows));
    end
    for (int p = 0; p < 8; p++) begin
      logic [47:0] corrected;
      int changes;
      for (int l = 0; l < 16; l++) begin
        corrected[l] = turns_corrected[0][turns_source[8 * l + p]];
      end
      for (int l = 0; l < 32; l++) begin
        corrected[16 + l] = turns_corrected[1][8 * l + p];
      end
      changes = 0;
      for (int k = 0; k < 48; k++) begin
        changes += corrected[k] != corrected[(k + 1) % 48];
      end
      $display("turns: partition %0d corrected rows 0x%04h of index 1 and 0x%08h of index 3",
               p, corrected[15:0], corrected[47:16]);
      if (corrected == 0 || corrected == '1) begin
        fail($sformatf("turns: partition %0d corrected %0d of its 48 rows before decoding stopped",
                       p, $countones(corrected)));
      end else if (changes > 2) begin
        fail($sformatf("turns: partition %0d did not take its rows in turn", p));
      end
    end
  endtask

  task automatic run_latency();
    watchdog_limit = 8000;
    forbid_in_stalls = 1;
    queue_blocks(2, CLEAN);
    queue_blocks(1, TRIPLE);
    queue_blocks(1, CLEAN, 0, 300, 24);
    queue_blocks(2, DENSE);
    queue_blocks(3, CLEAN);
    wait_blocks_out(8, 5000);
    wait_cycles(64);
    $display("FIGURE egress_latency_cycles %0d", sob_cycles[0] - entered_cycles[1]);
    check_decode_counters("latency");
    check_stream_counters("latency", 1);
    expect_reg(ADDR_FORCED_SLIDES, 0, '1, "latency: FORCED_SLIDES");
    read_reg(ADDR_GRANT_CHANGES, last_grant_changes);
    if (last_grant_changes < 4) begin
      fail($sformatf("latency: only %0d grant changes", last_grant_changes));
    end
  endtask

  // Index 0 is never decodable, so the error in B_0 is corrected by its
  // column codeword, and partition 5 sends one message with a data flip
  // into slot 0 of partition 3 on an otherwise idle tile. B_2 pauses after
  // its row 2, so that partition 3 is idle when the message is taken, and
  // sends its row 3, an own row of partition 3, alone before a second
  // pause. The first pause is swept to bring row 3 to the data SRAMs in
  // each cycle around the flip. Data SRAM hi takes the same rows and reads
  // without the flip, so the two access counts differ by the flip's two
  // accesses and its reads again.
  task automatic run_landing();
    logic [31:0] lo;
    logic [31:0] hi;
    int blocks;
    int again;
    int gave_way;
    watchdog_limit = cycle + 2400 * LANDING_PAUSES;
    gave_way = 0;
    for (int pause = LANDING_PAUSE_FIRST; pause < LANDING_PAUSE_FIRST + LANDING_PAUSES; pause++) begin
      fresh_core();
      queue_blocks(1, LANDING);
      queue_blocks(1, CLEAN);
      queue_blocks(1, CLEAN, 0, pause, 3);

      // row 4 of B_2 waits as well
      source_queue[source_queue.size() - 252].idle = 16'(LANDING_HOLD);
      wait_resets_released();
      wait_blocks_out(blocks_out + 2, 2000);
      wait_cycles(64);
      check_decode_counters($sformatf("landing, pause %0d", pause));

      read_reg(part_address(3, CNT_DATA_LO), lo);
      read_reg(part_address(3, CNT_DATA_HI), hi);
      blocks = blocks_accepted - blocks_accepted_at_reset + blocks_out - blocks_out_at_reset;
      if (hi != 32'(32 * blocks)) begin
        fail($sformatf("landing, pause %0d: partition 3 data SRAM hi counts %0d accesses for %0d rows written and read",
                       pause, hi, 32 * blocks));
      end
      again = int'(lo) - int'(hi) - 2;
      if (again < 0 || again > 1) begin
        fail($sformatf("landing, pause %0d: partition 3 data SRAM lo counts %0d accesses against %0d in hi",
                       pause, lo, hi));
      end else if (again == 1) begin
        gave_way++;
        $display("landing: with a pause of %0d cycles the flip's write gave way to row 3 of B_2", pause);
      end
    end
    if (gave_way == 0) begin
      fail("landing: no pause made the flip's write give way to an own ingress row");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!code_init()) begin
      fail("g(x) has a coefficient outside GF(2)");
    end
    restart_stream();

    // Power-up reset, sampled low from the first clk edge. That edge comes
    // half a period in, so the windows start a quarter period sooner than
    // those of a later reset.
    void'($value$plusargs("powerup=%s", powerup));
    sink_discard = 1;
    core_reset_left = powerup == "core" ? 16 : 8;
    core_resets_begun = 1;
    core_window_start = (AXIL_HELD_AFTER + 0.25) * period;
    clock_stop_start = (CLOCK_HELD_AFTER + 0.25) * period;
    if (powerup == "core") begin
      // an empty AXI window, so that the monitor stops settling with the core's
      axil_rst_n = 1'b1;
      axil_window_end = 0.0;
    end else begin
      axil_reset_left = 8;
      axil_resets_begun = 1;
      axil_window_start = core_window_start;
    end
    if (test inside {"powerup", "resets"}) begin
      access_after_reset("power-up");
    end else begin
      wait_resets_released();
    end
    check_constants();

    case (test)
      "clean": run_clean();
      "correct": run_correct();
      "directed": run_directed();
      "workload": run_workload();
      "saturate": run_saturate();
      "stalls": run_stalls();
      "axil": run_axil();
      "resets": run_resets();
      "bist": run_bist();
      "recover": run_recover();
      "latency": begin
        run_latency();
        run_landing();
      end
      "landing": run_landing();
      "slides": run_slides();
      "powerup": ;
      default: fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule

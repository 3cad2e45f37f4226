module fec_axil #(
  parameter int CHIEN_P = fec_pkg::CHIEN_P
) (
  input  logic             axil_clk,
  input  logic             axil_reset_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axil_low,
  input  logic             test_enable,
  output logic             axil_at_reset,

  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [11:0]      s_axil_awaddr,
  input  logic [2:0]       s_axil_awprot,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [11:0]      s_axil_araddr,
  input  logic [2:0]       s_axil_arprot,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,

  output logic             cfg_decode_en,
  output logic             cfg_clear,
  output logic [3:0]       cfg_cnt_sel,
  input  logic [7:0][31:0] cnt_data,
  output logic             bist_request,
  output logic             status_clear,
  output logic [3:0]       counter_select,
  input  logic [31:0]      counter_value,
  input  logic [31:0]      status,
  input  logic [23:0]      bist_fail
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_STATUS_CLR = 10'h003;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h004;
  localparam logic [9:0] WORD_PARAM = 10'h005;

  // Core values are captured at clk edges where axil_clk falls and read at
  // the fourth axil_clk edge after the address. The partitions get four clk
  // cycles from a new cfg_cnt_sel to cnt_data.
  localparam logic [2:0] READ_WAIT = 3'd4;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // write channel
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  aw_word;
  logic [2:0]  w_bits;
  logic        w_byte0;
  logic        write;
  logic [9:0]  write_word;
  logic [2:0]  write_bits;
  logic        write_byte0;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign write = (aw_held || aw_take) && (w_held || w_take);
  assign write_word = aw_held ? aw_word : s_axil_awaddr[11:2];
  assign write_bits = w_held ? w_bits : s_axil_wdata[2:0];
  assign write_byte0 = w_held ? w_byte0 : s_axil_wstrb[0];

  assign aw_held_next = (aw_held || aw_take) && !write;
  assign w_held_next = (w_held || w_take) && !write;
  assign bvalid_next = write || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= !aw_held_next && !bvalid_next;
      s_axil_wready <= !w_held_next && !bvalid_next;
    end
  end

  logic aw_clk;
  logic w_clk;

  fec_clkgate u_aw_gate (
    .clk        (axil_clk),
    .enable     (aw_take),
    .test_enable(test_enable),
    .gated_clk  (aw_clk)
  );

  fec_clkgate u_w_gate (
    .clk        (axil_clk),
    .enable     (w_take),
    .test_enable(test_enable),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_bits <= s_axil_wdata[2:0];
    w_byte0 <= s_axil_wstrb[0];
  end

  // registers of the AXI domain and requests to the core
  logic decode_en;
  logic bist_pulse;
  logic clear_pulse;
  logic status_clear_pulse;
  logic write_ctrl;
  logic write_status_clear;

  assign write_ctrl = write && write_byte0 && write_word == WORD_CTRL;
  assign write_status_clear = write && write_byte0 && write_word == WORD_STATUS_CLR;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      decode_en <= 1'b1;
      bist_pulse <= 1'b0;
      clear_pulse <= 1'b0;
      status_clear_pulse <= 1'b0;
    end else begin
      if (write_ctrl) begin
        decode_en <= write_bits[0];
      end
      bist_pulse <= write_ctrl && write_bits[1];
      clear_pulse <= write_ctrl && write_bits[2];
      status_clear_pulse <= write_status_clear && write_bits[0];
    end
  end

  // read channel
  logic        ar_take;
  logic [9:0]  read_word;
  logic        read_ctrl;
  logic [2:0]  read_wait;
  logic        read_capture;
  logic [31:0] core_value;

  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign read_capture = read_wait == 3'd1;

  always_ff @(posedge axil_clk) begin
    if (!axil_reset_n) begin
      read_wait <= 3'd0;
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      if (ar_take) begin
        read_wait <= READ_WAIT;
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end
      if (read_capture) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
      s_axil_arready <= !ar_take && read_wait == 3'd0 && (!s_axil_rvalid || s_axil_rready) && !read_capture;
    end
  end

  logic ar_clk;
  logic r_clk;

  fec_clkgate u_ar_gate (
    .clk        (axil_clk),
    .enable     (ar_take || !axil_reset_n),
    .test_enable(test_enable),
    .gated_clk  (ar_clk)
  );

  fec_clkgate u_r_gate (
    .clk        (axil_clk),
    .enable     (read_capture),
    .test_enable(test_enable),
    .gated_clk  (r_clk)
  );

  // CTRL is read as it stands at the address handshake, before a write in the same cycle
  always_ff @(posedge ar_clk) begin
    if (!axil_reset_n) begin
      read_word <= WORD_ID;
      read_ctrl <= 1'b1;
    end else begin
      read_word <= s_axil_araddr[11:2];
      read_ctrl <= decode_en;
    end
  end

  always_ff @(posedge r_clk) begin
    s_axil_rdata <= read_word == WORD_CTRL ? {31'd0, read_ctrl} : core_value;
  end

  // every AXI register with a reset at its reset value
  assign axil_at_reset = !aw_held && !w_held && !s_axil_awready && !s_axil_wready && !s_axil_bvalid
    && decode_en && !bist_pulse && !clear_pulse && !status_clear_pulse
    && read_wait == 3'd0 && !s_axil_rvalid && !s_axil_arready && read_word == WORD_ID && read_ctrl;

  // core side
  logic        axil_high;
  logic        part_counter;
  logic [2:0]  part_select;
  logic [31:0] part_value;

  assign axil_high = !axil_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_decode_en <= 1'b1;
      cfg_clear <= 1'b0;
      bist_request <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      cfg_decode_en <= decode_en || !axil_reset_n;
      cfg_clear <= clear_pulse && axil_high && axil_reset_n;
      bist_request <= bist_pulse && axil_high && axil_reset_n;
      status_clear <= status_clear_pulse && axil_high && axil_reset_n;
    end
  end

  // partition counters: select, then the selected partition's value
  logic [9:0] part_word;

  assign part_word = read_word - 10'h040;
  assign part_counter = read_word >= 10'h040 && read_word < 10'h0c0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cnt_sel <= 4'd0;
      part_select <= 3'd0;
    end else begin
      cfg_cnt_sel <= part_word[3:0];
      part_select <= part_word[6:4];
    end
  end

  always_ff @(posedge clk) begin
    part_value <= cnt_data[part_select];
  end

  assign counter_select = read_word[3:0];

  always_ff @(posedge clk) begin
    if (axil_high) begin
      if (read_word == WORD_ID) begin
        core_value <= 32'h5FEC0001;
      end else if (read_word == WORD_STATUS) begin
        core_value <= status;
      end else if (read_word == WORD_BIST_FAIL) begin
        core_value <= {8'd0, bist_fail};
      end else if (read_word == WORD_PARAM) begin
        core_value <= 32'(CHIEN_P);
      end else if (read_word[9:4] == 6'd1) begin
        core_value <= counter_value;
      end else if (part_counter) begin
        core_value <= part_value;
      end else begin
        core_value <= 32'd0;
      end
    end
  end

endmodule

module fec_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         drain,
  input  logic [2:0]   drain_slot,

  output logic         lo_request,
  output logic         hi_request,
  output logic [7:0]   lo_addr,
  output logic [7:0]   hi_addr,
  input  logic         lo_grant,
  input  logic         hi_grant,
  input  logic [127:0] lo_rdata,
  input  logic [127:0] hi_rdata,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [31:0]  egr_data,

  output logic         busy
);

  // one drain may wait while the current read-out finishes
  logic       active;
  logic       pending;
  logic [2:0] slot;
  logic [2:0] next_slot;
  logic [6:0] lo_rows;
  logic [6:0] hi_rows;
  logic [5:0] rows_sent;
  logic [2:0] beat;

  logic         lo_full;
  logic         hi_full;
  logic         lo_fill;
  logic         hi_fill;
  logic [127:0] lo_buffer;
  logic [127:0] hi_buffer;
  logic         lo_clk;
  logic         hi_clk;
  logic         lo_open;
  logic         hi_open;

  assign lo_open = lo_rows[5] ? pending && !lo_rows[6] : active;
  assign hi_open = hi_rows[5] ? pending && !hi_rows[6] : active;
  assign lo_request = lo_open && !lo_full && !lo_fill;
  assign hi_request = hi_open && !hi_full && !hi_fill;
  assign lo_addr = {lo_rows[5] ? next_slot : slot, lo_rows[4:0]};
  assign hi_addr = {hi_rows[5] ? next_slot : slot, hi_rows[4:0]};

  // half-row buffers
  fec_clkgate u_lo_gate (
    .clk        (clk),
    .enable     (lo_fill),
    .test_enable(test_enable),
    .gated_clk  (lo_clk)
  );

  fec_clkgate u_hi_gate (
    .clk        (clk),
    .enable     (hi_fill),
    .test_enable(test_enable),
    .gated_clk  (hi_clk)
  );

  always_ff @(posedge lo_clk) begin
    lo_buffer <= lo_rdata;
  end

  always_ff @(posedge hi_clk) begin
    hi_buffer <= hi_rdata;
  end

  // beats

  logic        load;
  logic        last;
  logic [31:0] beat_data;

  // The beat sequencer sees only the skid register, so egr_ready reaches no
  // more than the output stage and the skid, which keeps the input short.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        egr_advance;

  assign egr_advance = !egr_valid || egr_ready;
  assign load = active && !skid_valid && (beat[2] ? hi_full : lo_full);
  assign last = load && beat == 3'd7 && rows_sent == 6'd31;
  assign beat_data = beat[2] ? hi_buffer[32*beat[1:0] +: 32] : lo_buffer[32*beat[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      lo_full <= 1'b0;
      hi_full <= 1'b0;
      lo_fill <= 1'b0;
      hi_fill <= 1'b0;
      egr_valid <= 1'b0;
      skid_valid <= 1'b0;
      lo_rows <= '0;
      hi_rows <= '0;
      rows_sent <= '0;
      beat <= '0;
    end else begin
      logic [6:0] lo_next;
      logic [6:0] hi_next;
      lo_next = lo_rows + 7'(lo_grant);
      hi_next = hi_rows + 7'(hi_grant);
      if (load) begin
        beat <= beat + 1'b1;
        if (beat == 3'd7) begin
          rows_sent <= rows_sent + 1'b1;
        end
      end
      if (last) begin
        rows_sent <= '0;
        if (pending || drain) begin
          slot <= pending ? next_slot : drain_slot;
          pending <= 1'b0;
          lo_next = pending ? lo_next - 7'd32 : 7'd0;
          hi_next = pending ? hi_next - 7'd32 : 7'd0;
        end else begin
          active <= 1'b0;
          lo_next = 7'd0;
          hi_next = 7'd0;
        end
      end else if (drain) begin
        if (active) begin
          pending <= 1'b1;
          next_slot <= drain_slot;
        end else begin
          active <= 1'b1;
          slot <= drain_slot;
          lo_next = 7'd0;
          hi_next = 7'd0;
        end
      end
      lo_rows <= lo_next;
      hi_rows <= hi_next;
      lo_fill <= lo_grant;
      hi_fill <= hi_grant;
      if (lo_fill) begin
        lo_full <= 1'b1;
      end else if (load && beat == 3'd3) begin
        lo_full <= 1'b0;
      end
      if (hi_fill) begin
        hi_full <= 1'b1;
      end else if (load && beat == 3'd7) begin
        hi_full <= 1'b0;
      end
      if (egr_advance) begin
        egr_valid <= skid_valid || load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // output register and skid
  always_ff @(posedge clk) begin
    if (egr_advance) begin
      if (skid_valid) begin
        egr_data <= skid_data;
      end else if (load) begin
        egr_data <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!egr_advance && load) begin
      skid_data <= beat_data;
    end
  end

  assign busy = active || egr_valid || skid_valid;

endmodule

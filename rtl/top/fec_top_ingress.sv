module fec_top_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         part_rst_n,

  input  logic         in_valid,
  input  logic         in_sob,
  input  logic [255:0] in_data,
  output logic         in_ready,

  input  logic         bist_busy,
  input  logic [7:0]   row_sent,
  input  logic         status_clear,

  output logic         ing_valid,
  output logic [7:0]   ing_row,
  output logic [2:0]   ing_slot,
  output logic [255:0] ing_data,

  output logic         block_start,
  output logic [2:0]   block_start_slot,
  output logic         block_end,
  output logic         framed,
  output logic         framing_error,
  output logic         framing_event,
  output logic         row_dropped,
  output logic         in_stall
);

  // input registers
  logic         take;
  logic         pin_take;
  logic         pin_sob;
  logic [255:0] pin_data;

  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_take <= 1'b0;
      in_stall <= 1'b0;
    end else begin
      pin_take <= take;
      in_stall <= in_valid && !in_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_sob <= in_sob;
    pin_data <= in_data;
  end

  // framing
  logic       row_framed;
  logic       row_kept;
  logic [7:0] row_number;
  logic [7:0] next_row;
  logic [2:0] slot;

  assign row_framed = framed || pin_sob;
  assign row_kept = pin_take && row_framed;
  assign row_number = framed ? next_row : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
      next_row <= 8'd0;
      slot <= 3'd0;
    end else if (row_kept) begin
      framed <= 1'b1;
      next_row <= row_number + 8'd1;
      if (row_number == 8'd255) begin
        slot <= slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      block_end <= 1'b0;
      framing_event <= 1'b0;
      row_dropped <= 1'b0;
    end else begin
      block_start <= row_kept && row_number == 8'd0;
      block_end <= row_kept && row_number == 8'd255;
      framing_event <= pin_take && framed && pin_sob && next_row != 8'd0;
      row_dropped <= pin_take && !row_framed;
    end
  end

  always_ff @(posedge clk) begin
    block_start_slot <= slot;
  end

  // sticky status bit, a new error wins over its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (framing_event) begin
      framing_error <= 1'b1;
    end else if (status_clear) begin
      framing_error <= 1'b0;
    end
  end

  // broadcast stages
  logic         stage_valid;
  logic [7:0]   stage_row;
  logic [2:0]   stage_slot;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      ing_valid <= 1'b0;
    end else begin
      stage_valid <= row_kept;
      ing_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= row_number;
    stage_slot <= slot;
    stage_data <= pin_data;
    ing_row <= stage_row;
    ing_slot <= stage_slot;
    ing_data <= stage_data;
  end

  // Lock step with the read-out: each lane starts with the rows of eight
  // blocks as credit, spends one per framed row and gets one back when the
  // egress has received the last beat of a row from that lane.
  logic [7:0]       sent;
  logic [7:0][8:0]  credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 8'd0;
    end else begin
      sent <= row_sent;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_credit
    logic spend;

    assign spend = row_kept && row_number[2:0] == 3'(lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[lane] <= 9'd256;
      end else if (spend && !sent[lane]) begin
        credit[lane] <= credit[lane] - 9'd1;
      end else if (sent[lane] && !spend) begin
        credit[lane] <= credit[lane] + 9'd1;
      end
    end
  end

  // ready, looking past the row in the input register and the row taken now
  logic       framed_after;
  logic [2:0] lane_after;
  logic [2:0] lane_next;
  logic       credit_after;
  logic       credit_next;

  assign framed_after = framed || (pin_take && pin_sob);
  assign lane_after = row_kept ? row_number[2:0] + 3'd1 : next_row[2:0];
  assign lane_next = lane_after + 3'd1;
  assign credit_after = credit[lane_after] != 9'd0;
  assign credit_next = credit[lane_next] != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= part_rst_n && !bist_busy && (!framed_after || (take ? credit_next : credit_after));
    end
  end

endmodule

module fec_issue #(
  parameter int CHIEN_P = 64,
  parameter int TAG_W = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             decode_en,
  input  logic [7:0]       grant,
  input  logic [255:0]     nonzero,
  input  logic             entry_free,
  input  logic [TAG_W-1:0] entry_tag,

  output logic             request,
  output logic [2:0]       request_slot,
  output logic [4:0]       request_local,
  input  logic             granted,
  output logic [TAG_W-1:0] read_tag,

  input  logic             release_valid,
  input  logic [2:0]       release_slot,
  input  logic [4:0]       release_local
);

  localparam int SPACING = 512 / CHIEN_P;
  localparam int WAIT_W = $clog2(SPACING) + 1;

  logic [255:0] in_decode;
  logic [255:0] candidate;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      candidate[i] = nonzero[i] && !in_decode[i] && grant[i/32];
    end
  end

  // round robin from the row after the last issue
  logic [2:0]  next_slot;
  logic [31:0] upper;

  // pick stage 1, lowest candidate of each slot at or above the pointer and anywhere
  logic [7:0]      any_q;
  logic [7:0]      upper_q;
  logic [7:0][4:0] first_q;
  logic [7:0][4:0] upper_first_q;
  logic [2:0]      base_slot_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      any_q[s] <= 1'b0;
      upper_q[s] <= 1'b0;
      first_q[s] <= '0;
      upper_first_q[s] <= '0;
      for (int i = 31; i >= 0; i--) begin
        if (candidate[32*s + i]) begin
          any_q[s] <= 1'b1;
          first_q[s] <= 5'(i);
        end
        if (candidate[32*s + i] && upper[i]) begin
          upper_q[s] <= 1'b1;
          upper_first_q[s] <= 5'(i);
        end
      end
    end
    base_slot_q <= next_slot;
  end

  // pick stage 2, the pointer's slot from the pointer on, the other slots in turn, then the pointer's slot again
  logic       pick_valid;
  logic [2:0] pick_slot;
  logic [4:0] pick_local;
  logic       pick_found;
  logic [2:0] pick_slot_next;
  logic [4:0] pick_local_next;

  always_comb begin
    pick_found = 1'b0;
    pick_slot_next = base_slot_q;
    pick_local_next = first_q[base_slot_q];
    if (upper_q[base_slot_q]) begin
      pick_found = 1'b1;
      pick_local_next = upper_first_q[base_slot_q];
    end else begin
      for (int k = 7; k >= 1; k--) begin
        if (any_q[3'(base_slot_q + 3'(k))]) begin
          pick_found = 1'b1;
          pick_slot_next = 3'(base_slot_q + 3'(k));
          pick_local_next = first_q[3'(base_slot_q + 3'(k))];
        end
      end
      if (!pick_found && any_q[base_slot_q]) begin
        pick_found = 1'b1;
      end
    end
  end

  // request stage, registered, checked again against the in-decode bits and the grant
  logic [7:0]        pick_index;
  logic              held_valid;
  logic [2:0]        held_slot;
  logic [4:0]        held_local;
  logic [WAIT_W-1:0] wait_count;
  logic              wait_over;

  assign pick_index = {pick_slot, pick_local};
  assign wait_over = wait_count <= WAIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (granted) begin
      pick_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      pick_valid <= pick_found;
      held_valid <= pick_valid && nonzero[pick_index] && !in_decode[pick_index] && grant[pick_slot] && decode_en && entry_free && wait_over;
    end
  end

  always_ff @(posedge clk) begin
    pick_slot <= pick_slot_next;
    pick_local <= pick_local_next;
    held_slot <= pick_slot;
    held_local <= pick_local;
  end

  // one issue per root search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (granted) begin
      wait_count <= WAIT_W'(SPACING - 1);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  assign request = held_valid;
  assign request_slot = held_slot;
  assign request_local = held_local;



  always_ff @(posedge clk) begin
    if (granted) begin
      read_tag <= entry_tag;
    end
  end

  // issue event
  logic       issued;
  logic [7:0] issued_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= granted;
    end
  end

  always_ff @(posedge clk) begin
    issued_index <= {held_slot, held_local};
  end

  // the pointer moves to the row after the issue, upper[i] marks rows at or above it
  logic [7:0] next_index;

  assign next_index = issued_index + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= '0;
      upper <= '1;
    end else if (issued) begin
      next_slot <= next_index[7:5];
      for (int i = 0; i < 32; i++) begin
        upper[i] <= 5'(i) >= next_index[4:0];
      end
    end
  end

  // in-decode bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_decode <= '0;
    end else begin
      if (issued) begin
        in_decode[issued_index] <= 1'b1;
      end
      if (release_valid) begin
        in_decode[{release_slot, release_local}] <= 1'b0;
      end
    end
  end

  // no reissue while in decode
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
      assert (!(issued && in_decode[issued_index]))
        else $error("fec_issue: row issued while its previous decode is in flight");
      assert (!(issued && release_valid && issued_index == {release_slot, release_local}))
        else $error("fec_issue: row issued and released in one cycle");
    end
  end

endmodule

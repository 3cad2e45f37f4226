module fec_chien #(
  parameter int CHIEN_P = 64,
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [9:0]       sigma1,
  input  logic [9:0]       sigma2,
  input  logic [9:0]       sigma3,
  input  logic [1:0]       degree,
  input  logic             fail,
  input  logic [29:0]      syn,
  input  logic [TAG_W-1:0] tag,
  output logic             busy,
  output logic             done,
  output logic             accepted,
  output logic [1:0]       root_count,
  output logic [2:0]       root_valid,
  output logic [8:0]       root_pos0,
  output logic [8:0]       root_pos1,
  output logic [8:0]       root_pos2,
  output logic [29:0]      out_syn,
  output logic [TAG_W-1:0] out_tag
);

  import fec_pkg::*;

  localparam int CYCLES = 512 / CHIEN_P;
  localparam int LANE_W = (CHIEN_P == 32) ? 5 : (CHIEN_P == 64) ? 6 : 7;
  localparam int CYCLE_W = 9 - LANE_W;

  always_comb begin
    assert (CHIEN_P == 32 || CHIEN_P == 64 || CHIEN_P == 128);
  end

  // search control
  logic               searching;
  logic [CYCLE_W-1:0] cycle;
  logic               last_cycle;
  logic               accept_start;

  assign last_cycle = searching && cycle == CYCLE_W'(CYCLES - 1);
  assign accept_start = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      cycle <= '0;
      busy <= 1'b0;
    end else if (accept_start) begin
      searching <= 1'b1;
      cycle <= '0;
      busy <= 1'b1;
    end else begin
      searching <= searching && !last_cycle;
      cycle <= searching ? cycle + 1'b1 : cycle;
      busy <= searching && cycle < CYCLE_W'(CYCLES - 2);
    end
  end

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
      assert (!(start && busy))
        else $error("fec_chien: start while busy");
    end
  end

  // array clock, running only while a search is loaded or in progress
  logic array_clk;

  fec_clkgate array_gate (
    .clk         (clk),
    .enable      (accept_start || searching),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

  // locator terms, stepped by alpha^(k P) each cycle
  localparam logic [9:0] STEP1 = gf_alpha_pow(CHIEN_P);
  localparam logic [9:0] STEP2 = gf_alpha_pow(2 * CHIEN_P);
  localparam logic [9:0] STEP3 = gf_alpha_pow(3 * CHIEN_P);

  logic [9:0] term1;
  logic [9:0] term2;
  logic [9:0] term3;

  always_ff @(posedge array_clk) begin
    if (accept_start) begin
      term1 <= sigma1;
      term2 <= sigma2;
      term3 <= sigma3;
    end else begin
      term1 <= gf_mul(term1, STEP1);
      term2 <= gf_mul(term2, STEP2);
      term3 <= gf_mul(term3, STEP3);
    end
  end

  // lanes: lane l of cycle c tests position j = c P + l at alpha^(j - 511)
  logic [CHIEN_P-1:0] lane_root;

  for (genvar l = 0; l < CHIEN_P; l++) begin : lane
    localparam logic [9:0] SCALE1 = gf_alpha_pow(l - 511);
    localparam logic [9:0] SCALE2 = gf_alpha_pow(2 * (l - 511));
    localparam logic [9:0] SCALE3 = gf_alpha_pow(3 * (l - 511));

    logic [9:0] sum;

    assign sum = 10'd1 ^ gf_mul(term1, SCALE1) ^ gf_mul(term2, SCALE2) ^ gf_mul(term3, SCALE3);
    assign lane_root[l] = sum == '0;
  end

  logic [CHIEN_P-1:0] root_q;

  always_ff @(posedge array_clk) begin
    root_q <= lane_root;
  end

  logic               root_valid_q;
  logic               root_first_q;
  logic               root_last_q;
  logic [CYCLE_W-1:0] root_cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid_q <= 1'b0;
    end else begin
      root_valid_q <= searching;
    end
  end

  always_ff @(posedge clk) begin
    root_first_q <= cycle == '0;
    root_last_q <= cycle == CYCLE_W'(CYCLES - 1);
    root_cycle_q <= cycle;
  end

  // decode context, copied on the last search cycle because the next start may load it then
  logic [1:0]       context_degree;
  logic             context_fail;
  logic [29:0]      context_syn;
  logic [TAG_W-1:0] context_tag;
  logic [1:0]       held_degree;
  logic             held_fail;
  logic [29:0]      held_syn;
  logic [TAG_W-1:0] held_tag;

  always_ff @(posedge array_clk) begin
    if (accept_start) begin
      context_degree <= degree;
      context_fail <= fail;
      context_syn <= syn;
      context_tag <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (last_cycle) begin
      held_degree <= context_degree;
      held_fail <= context_fail;
      held_syn <= context_syn;
      held_tag <= context_tag;
    end
  end

  // a root list holds a count and three positions, enough because a cubic has
  // at most three roots. each group of 16 lanes gives its lowest, middle and
  // highest root, and the registered group lists are appended in a tree.
  localparam int LIST_W = 2 + 3 * 9;
  localparam int GROUPS = CHIEN_P / 16;

  function automatic logic [13:0] scan_group(logic [15:0] flags);
    logic [15:0] below;
    logic [15:0] above;
    logic [15:0] lowest_hot;
    logic [15:0] middle_hot;
    logic [15:0] highest_hot;
    logic [3:0]  lowest;
    logic [3:0]  middle;
    logic [3:0]  highest;
    logic [1:0]  count;
    below = {flags[14:0], 1'b0};
    above = {1'b0, flags[15:1]};
    for (int span = 1; span < 16; span = span * 2) begin
      below = below | (below << span);
      above = above | (above >> span);
    end
    lowest_hot = flags & ~below;
    middle_hot = flags & below & above;
    highest_hot = flags & ~above;
    lowest = '0;
    middle = '0;
    highest = '0;
    for (int l = 0; l < 16; l++) begin
      lowest = lowest | ({4{lowest_hot[l]}} & 4'(l));
      middle = middle | ({4{middle_hot[l]}} & 4'(l));
      highest = highest | ({4{highest_hot[l]}} & 4'(l));
    end
    count = {1'b0, |flags} + {1'b0, |(flags & below)} + {1'b0, |middle_hot};
    return {highest, (|middle_hot) ? middle : highest, lowest, count};
  endfunction

  function automatic logic [LIST_W-1:0] append(logic [LIST_W-1:0] head, logic [LIST_W-1:0] tail);
    logic [1:0] count;
    count = head[1:0] + tail[1:0];
    case (head[1:0])
      2'd0: return tail;
      2'd1: return {tail[19:11], tail[10:2], head[10:2], count};
      2'd2: return {tail[10:2], head[19:11], head[10:2], count};
      default: return head;
    endcase
  endfunction

  logic [13:0]        group_q [GROUPS];
  logic               group_valid_q;
  logic               group_first_q;
  logic               group_last_q;
  logic [CYCLE_W-1:0] group_cycle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
    end else begin
      group_valid_q <= root_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_q[g] <= scan_group(root_q[16*g +: 16]);
    end
    group_first_q <= root_first_q;
    group_last_q <= root_last_q;
    group_cycle_q <= root_cycle_q;
  end

  // group tree
  localparam int GROUP_LEVELS = LANE_W - 4;

  for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : group_level
    logic [LIST_W-1:0] list [GROUPS >> level];

    if (level == 0) begin : leaf
      for (genvar g = 0; g < GROUPS; g++) begin : group
        assign list[g] = {5'(g), group_q[g][13:10], 5'(g), group_q[g][9:6], 5'(g), group_q[g][5:2], group_q[g][1:0]};
      end
    end else begin : pair
      for (genvar i = 0; i < (GROUPS >> level); i++) begin : node
        assign list[i] = append(group_level[level-1].list[2*i], group_level[level-1].list[2*i+1]);
      end
    end
  end

  // append this cycle's roots to the list of the decode
  logic [LIST_W-1:0] cycle_list;
  logic [LIST_W-1:0] decode_list;
  logic [LIST_W-1:0] base_list;
  logic [LIST_W-1:0] merged_list;
  logic [8:0]        cycle_offset;

  assign cycle_offset = {group_cycle_q, LANE_W'(0)};
  assign cycle_list = group_level[GROUP_LEVELS].list[0] | {cycle_offset, cycle_offset, cycle_offset, 2'd0};
  assign base_list = group_first_q ? '0 : decode_list;
  assign merged_list = append(base_list, cycle_list);

  always_ff @(posedge clk) begin
    if (group_valid_q) begin
      decode_list <= merged_list;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking && group_valid_q) begin
      assert (3'(base_list[1:0]) + 3'(cycle_list[1:0]) <= 3'd3)
        else $error("fec_chien: more than three roots");
    end
  end

  // result
  logic [1:0] merged_count;
  logic [2:0] merged_valid;

  assign merged_count = merged_list[1:0];
  assign merged_valid = {merged_count == 2'd3, merged_count[1], merged_count != 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= group_valid_q && group_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid_q && group_last_q) begin
      accepted <= merged_count == held_degree && !held_fail;
      root_count <= merged_count;
      root_valid <= merged_valid;
      root_pos0 <= merged_valid[0] ? merged_list[10:2] : '0;
      root_pos1 <= merged_valid[1] ? merged_list[19:11] : '0;
      root_pos2 <= merged_valid[2] ? merged_list[28:20] : '0;
      out_syn <= held_syn;
      out_tag <= held_tag;
    end
  end

endmodule

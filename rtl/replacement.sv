// Tree pseudo-LRU replacement

`default_nettype none

module replacement
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic [6:0] read_set,

  input  logic [7:0] allocatable,
  input  logic [7:0] empty,
  output logic       victim_valid,
  output logic [2:0] victim_way,

  input  logic       update_enable,
  input  logic [6:0] update_set,
  input  logic [2:0] update_way
);

  logic [7*SETS-1:0] tree;
  logic [6:0]        set_tree;

  // Write only the three bits on the accessed path, so that an update made
  // after this set was read is kept
  logic [6:0] path_mask;
  logic [6:0] path_value;

  always_comb begin
    path_mask = '0;
    path_value = '0;
    path_mask[0] = 1'b1;
    path_value[0] = !update_way[2];
    path_mask[1 + update_way[2]] = 1'b1;
    path_value[1 + update_way[2]] = !update_way[1];
    path_mask[3 + update_way[2:1]] = 1'b1;
    path_value[3 + update_way[2:1]] = !update_way[0];
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    for (genvar node = 0; node < 7; node++) begin : g_node
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          tree[7*set + node] <= 1'b0;
        end else if (update_enable && update_set == 7'(set) && path_mask[node]) begin
          tree[7*set + node] <= path_value[node];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    set_tree <= tree[7*read_set +: 7];
  end

  // Victim: an empty way first, then the tree's choice among the ways that
  // can be allocated
  logic [7:0] empty_candidates;
  logic [2:0] empty_way;
  logic [2:0] tree_way;

  assign empty_candidates = empty & allocatable;

  always_comb begin
    empty_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (empty_candidates[way]) begin
        empty_way = 3'(way);
      end
    end
  end

  always_comb begin
    logic left_free;
    logic right_free;
    logic half;
    logic low_free;
    logic high_free;
    logic quarter;
    logic even_free;
    logic odd_free;

    left_free = |allocatable[3:0];
    right_free = |allocatable[7:4];
    half = right_free && (set_tree[0] || !left_free);

    low_free = |allocatable[4*half +: 2];
    high_free = |allocatable[4*half + 2 +: 2];
    quarter = high_free && (set_tree[1 + half] || !low_free);

    even_free = allocatable[{half, quarter, 1'b0}];
    odd_free = allocatable[{half, quarter, 1'b1}];
    tree_way = {half, quarter, odd_free && (set_tree[3 + {half, quarter}] || !even_free)};
  end

  assign victim_valid = |allocatable;

  always_comb begin
    if (|empty_candidates) begin
      victim_way = empty_way;
    end else begin
      victim_way = tree_way;
    end
  end

endmodule

`default_nettype wire

// Tree pseudo-LRU replacement

`default_nettype none

module replacement
  import llc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic [6:0] read_set,
  input  logic [7:0] read_allocatable,

  input  logic [7:0] allocatable,
  input  logic [7:0] empty,
  input  logic [7:0] damaged,
  output logic       victim_valid,
  output logic [2:0] victim_way,

  input  logic       update_enable,
  input  logic [6:0] update_set,
  input  logic [2:0] update_way
);

  logic [7*SETS-1:0] tree;

  // Hold the update for a cycle, so that its decode to every set is off the
  // compare path
  logic       pending_valid;
  logic [6:0] pending_set;
  logic [2:0] pending_way;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= update_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (update_enable) begin
      pending_set <= update_set;
      pending_way <= update_way;
    end
  end

  // Write only the three bits on the accessed path, so that an update made
  // after this set was read is kept
  logic [6:0] path_mask;
  logic [6:0] path_value;

  always_comb begin
    path_mask = '0;
    path_value = '0;
    path_mask[0] = 1'b1;
    path_value[0] = !pending_way[2];
    path_mask[1 + pending_way[2]] = 1'b1;
    path_value[1 + pending_way[2]] = !pending_way[1];
    path_mask[3 + pending_way[2:1]] = 1'b1;
    path_value[3 + pending_way[2:1]] = !pending_way[0];
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic selected;

    assign selected = pending_valid && pending_set == 7'(set);

    for (genvar node = 0; node < 7; node++) begin : g_node
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          tree[7*set + node] <= 1'b0;
        end else if (selected && path_mask[node]) begin
          tree[7*set + node] <= path_value[node];
        end
      end
    end
  end

  // Read the set with the held update applied, and choose the tree's way
  // in the read cycle so that only the empty and damaged ways are left for
  // compare
  logic [6:0] stored_tree;
  logic [6:0] read_tree;
  logic [2:0] read_tree_way;
  logic [2:0] tree_way;

  assign stored_tree = tree[7*read_set +: 7];
  assign read_tree = pending_valid && pending_set == read_set
                     ? (stored_tree & ~path_mask) | (path_value & path_mask) : stored_tree;

  always_comb begin
    logic left_free;
    logic right_free;
    logic half;
    logic low_free;
    logic high_free;
    logic quarter;
    logic even_free;
    logic odd_free;

    left_free = |read_allocatable[3:0];
    right_free = |read_allocatable[7:4];
    half = right_free && (read_tree[0] || !left_free);

    low_free = |read_allocatable[4*half +: 2];
    high_free = |read_allocatable[4*half + 2 +: 2];
    quarter = high_free && (read_tree[1 + half] || !low_free);

    even_free = read_allocatable[{half, quarter, 1'b0}];
    odd_free = read_allocatable[{half, quarter, 1'b1}];
    read_tree_way = {half, quarter, odd_free && (read_tree[3 + {half, quarter}] || !even_free)};
  end

  always_ff @(posedge clk) begin
    tree_way <= read_tree_way;
  end

  // Victim: a way whose tag entry is lost first, so that it is retired
  // soon, then an empty way, then the tree's choice among the ways that can
  // be allocated
  logic [7:0] empty_candidates;
  logic [7:0] damaged_candidates;
  logic [2:0] empty_way;
  logic [2:0] damaged_way;

  assign empty_candidates = empty & allocatable;
  assign damaged_candidates = damaged & allocatable;

  always_comb begin
    empty_way = '0;
    damaged_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (empty_candidates[way]) begin
        empty_way = 3'(way);
      end
      if (damaged_candidates[way]) begin
        damaged_way = 3'(way);
      end
    end
  end

  assign victim_valid = |allocatable;

  always_comb begin
    if (|damaged_candidates) begin
      victim_way = damaged_way;
    end else if (|empty_candidates) begin
      victim_way = empty_way;
    end else begin
      victim_way = tree_way;
    end
  end

endmodule

`default_nettype wire

// Spare-line tag CAM

`default_nettype none

module spare_cam
  import llc_pkg::*;
#(
  parameter int SPARE_LINES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  input  logic                   search_enable,
  input  logic [6:0]             search_set,
  input  logic [TAG_BITS-1:0]    search_tag,

  output logic                   lookup_hit,
  output logic [4:0]             lookup_entry,
  output logic [1:0]             lookup_state,

  input  logic [4:0]             probe_entry,
  output logic                   probe_valid,
  output logic [6:0]             probe_set,
  output logic [TAG_BITS-1:0]    probe_tag,
  output logic [1:0]             probe_state,

  input  logic [4:0]             patrol_entry,
  output logic                   patrol_valid,
  output logic [6:0]             patrol_set,
  input  logic [4:0]             check_entry,
  output logic                   check_valid,

  input  logic                   write_enable,
  input  logic [4:0]             write_entry,
  input  logic [6:0]             write_set,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [1:0]             write_state,
  input  logic                   state_enable,
  input  logic [4:0]             state_entry,
  input  logic [1:0]             state_value,
  input  logic                   invalidate_enable,
  input  logic [4:0]             invalidate_entry,

  input  logic [SPARE_LINES-1:0] unusable,
  output logic                   free_valid,
  output logic [4:0]             free_entry,

  output logic [SPARE_LINES-1:0] valid,
  output logic [5:0]             used
);

  localparam int INDEX_BITS = $clog2(SPARE_LINES);

  logic [6:0]          entry_set   [SPARE_LINES];
  logic [TAG_BITS-1:0] entry_tag   [SPARE_LINES];
  logic [1:0]          entry_state [SPARE_LINES];

  // Entry update
  for (genvar index = 0; index < SPARE_LINES; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid[index] <= 1'b0;
      end else if (write_enable && write_entry == 5'(index)) begin
        valid[index] <= 1'b1;
      end else if (invalidate_enable && invalidate_entry == 5'(index)) begin
        valid[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_enable && write_entry == 5'(index)) begin
        entry_set[index] <= write_set;
        entry_tag[index] <= write_tag;
        entry_state[index] <= write_state;
      end else if (state_enable && state_entry == 5'(index)) begin
        entry_state[index] <= state_value;
      end
    end
  end

  // Search in the tag-read cycle
  logic [SPARE_LINES-1:0] match;
  logic                   search_hit;
  logic [4:0]             search_entry;
  logic                   hit_q;
  logic [4:0]             entry_q;
  logic                   hit_qq;
  logic [4:0]             entry_qq;

  for (genvar index = 0; index < SPARE_LINES; index++) begin : g_match
    assign match[index] = valid[index] && entry_set[index] == search_set && entry_tag[index] == search_tag;
  end

  // At most one entry matches, so the index is an OR of the matching ones
  always_comb begin
    search_entry = '0;
    for (int index = 0; index < SPARE_LINES; index++) begin
      search_entry = search_entry | (match[index] ? 5'(index) : 5'd0);
    end
  end

  assign search_hit = search_enable && |match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
      hit_qq <= 1'b0;
    end else begin
      hit_q <= search_hit;
      hit_qq <= hit_q;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= search_entry;
    entry_qq <= entry_q;
  end

  // Recheck the entry at compare, because an older slot may have flushed it
  // or changed its state since the search
  assign lookup_hit = hit_qq && valid[entry_qq[INDEX_BITS-1:0]];
  assign lookup_entry = entry_qq;
  assign lookup_state = entry_state[entry_qq[INDEX_BITS-1:0]];

  // Entries above SPARE_LINES do not exist and probe as invalid
  logic probe_exists;
  logic [4:0] probe_index;

  assign probe_exists = {27'd0, probe_entry} < SPARE_LINES;
  assign probe_index = probe_exists ? probe_entry : 5'd0;
  assign probe_valid = probe_exists && valid[probe_index[INDEX_BITS-1:0]];
  assign probe_set = entry_set[probe_index[INDEX_BITS-1:0]];
  assign probe_tag = entry_tag[probe_index[INDEX_BITS-1:0]];
  assign probe_state = entry_state[probe_index[INDEX_BITS-1:0]];

  // Patrol visits: the set at arbitration, validity again at compare. The
  // set of an invalid entry reads 0, since the set registers have no reset.
  logic       patrol_exists;
  logic [4:0] patrol_index;
  logic       check_exists;
  logic [4:0] check_index;

  assign patrol_exists = {27'd0, patrol_entry} < SPARE_LINES;
  assign patrol_index = patrol_exists ? patrol_entry : 5'd0;
  assign patrol_valid = patrol_exists && valid[patrol_index[INDEX_BITS-1:0]];
  assign patrol_set = patrol_valid ? entry_set[patrol_index[INDEX_BITS-1:0]] : 7'd0;
  assign check_exists = {27'd0, check_entry} < SPARE_LINES;
  assign check_index = check_exists ? check_entry : 5'd0;
  assign check_valid = check_exists && valid[check_index[INDEX_BITS-1:0]];

  // Lowest free entry for a migration
  always_comb begin
    free_valid = 1'b0;
    free_entry = '0;
    for (int index = SPARE_LINES - 1; index >= 0; index--) begin
      if (!valid[index] && !unusable[index]) begin
        free_valid = 1'b1;
        free_entry = 5'(index);
      end
    end
  end

  always_comb begin
    used = '0;
    for (int index = 0; index < SPARE_LINES; index++) begin
      used = used + 6'(valid[index]);
    end
  end

endmodule

`default_nettype wire

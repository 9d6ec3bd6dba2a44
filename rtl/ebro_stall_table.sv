// ============================================================================
// ebro_stall_table.sv : rows offered to the Chase partition
// ============================================================================

module ebro_stall_table
  import ebro_pkg::*;
#(
  localparam int ENTRIES     = 4,
  localparam int TRACK_ROWS  = 8 * (STALL_POS + 1),
  localparam int TRACK_BITS  = $clog2(TRACK_ROWS),
  localparam int WROW_BITS   = $clog2(8 * WINDOW)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                period_start,
  output logic                                free,
  input  logic                                offer,
  input  logic [TRACK_BITS-1:0]               offer_index,
  input  logic [TRACK_ROWS-1:0]               row_update,
  input  logic [DECODERS-1:0]                 commit_valid,
  input  logic [DECODERS-1:0][WROW_BITS-1:0]  commit_index,
  input  logic                                lookup,
  input  logic [4:0]                          lookup_position,
  input  logic [2:0]                          lookup_row,
  output logic                                found,
  output logic                                flagged,
  output logic [TRACK_BITS-1:0]               found_index,
  output logic [5:0]                          found_age
);

  // An entry follows its row through the window by its row number, which
  // drops by 8 at each period start. Commit indices come from registers of
  // the previous cycle and are compared with the entries before that drop.
  // An entry is free again in the cycle in which its age reaches the limit,
  // which is always before its row leaves the window.
  logic [ENTRIES-1:0]                 alive;
  logic [ENTRIES-1:0]                 flag;
  logic [ENTRIES-1:0][TRACK_BITS-1:0] index;
  logic [ENTRIES-1:0][TRACK_BITS-1:0] current_index;
  logic [ENTRIES-1:0][5:0]            age;
  logic [ENTRIES-1:0]                 updated;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      current_index[e] = period_start ? index[e] - TRACK_BITS'(8) : index[e];
      updated[e]       = row_update[current_index[e]];
      for (int d = 0; d < DECODERS; d++) begin
        if (commit_valid[d] && commit_index[d] == WROW_BITS'(index[e]))
          updated[e] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [ENTRIES-1:0] allocate;

  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!alive[e]) begin
        allocate    = '0;
        allocate[e] = offer;
      end
    end
    free = !(&alive);
  end

  // ==========================================================================
  // Lookup and claim
  // ==========================================================================

  // A Chase result looks up its entry in the cycle of its register and is
  // judged in the next, against the flag and age of that cycle, which also
  // frees the entry.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_q;
  logic [ENTRIES-1:0] hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      match[e] = lookup && alive[e] && lookup_position == 5'(current_index[e][TRACK_BITS-1:3])
                 && lookup_row == current_index[e][2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      match_q <= '0;
    else
      match_q <= match;
  end

  always_comb begin
    found       = 1'b0;
    flagged     = 1'b0;
    found_index = '0;
    found_age   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = match_q[e] && alive[e];
      if (hit[e]) begin
        found       = 1'b1;
        flagged     = flag[e];
        found_index = current_index[e];
        found_age   = age[e];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry is alive from its offer until its result is claimed or its
  // age reaches the limit. The limit is checked a cycle ahead, so that the
  // Chase claim starts from a register.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        alive[e] <= 1'b0;
      end else if (allocate[e]) begin
        alive[e] <= 1'b1;
        flag[e]  <= 1'b0;
        index[e] <= offer_index;
        age[e]   <= 6'd1;
      end else if (alive[e]) begin
        alive[e] <= !hit[e] && age[e] != 6'(CHASE_LIMIT - 1);
        flag[e]  <= flag[e] || updated[e];
        index[e] <= current_index[e];
        age[e]   <= age[e] + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The state before the first reset is arbitrary, and a reset line from
  // another unit can show a short low pulse then, so the checks start once
  // a reset has lasted four cycles. Only the checks read these bits, and
  // synthesis drops them.
  bit [2:0] reset_length = '0;
  bit       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_length <= '0;
    else if (reset_length != 3'd4)
      reset_length <= reset_length + 3'd1;
    if (reset_length == 3'd4)
      reset_seen <= 1'b1;
  end

  a_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    offer |-> free);

  a_single_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $onehot0(match));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    a_in_window : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      alive[e] |-> !(period_start && index[e] < TRACK_BITS'(8)));

    a_young : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      alive[e] |-> age[e] < 6'(CHASE_LIMIT));
  end

endmodule

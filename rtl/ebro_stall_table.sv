// ============================================================================
// ebro_stall_table.sv : rows offered to the Chase partition
// ============================================================================

module ebro_stall_table
  import ebro_pkg::*;
#(
  localparam int ENTRIES    = 4,
  localparam int TRACK_ROWS = 8 * (STALL_POS + 1),
  localparam int TRACK_BITS = $clog2(TRACK_ROWS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  period_start,
  output logic                  free,
  input  logic                  offer,
  input  logic [4:0]            offer_chunk,
  input  logic [2:0]            offer_row,
  input  logic [TRACK_BITS-1:0] offer_index,
  input  logic [TRACK_ROWS-1:0] row_update,
  input  logic [TRACK_ROWS-1:0] row_commit,
  input  logic                  lookup,
  input  logic [4:0]            lookup_chunk,
  input  logic [2:0]            lookup_row,
  output logic                  found,
  output logic                  stale,
  output logic [TRACK_BITS-1:0] found_index,
  output logic [5:0]            found_age
);

  // An entry follows its row through the window by its row number, which
  // drops by 8 at each period start. A row that has left the window can
  // no longer commit, so its entry is marked stale. An entry is free again
  // in the cycle in which its age reaches the limit.
  logic [ENTRIES-1:0]                 valid;
  logic [ENTRIES-1:0]                 alive;
  logic [ENTRIES-1:0]                 flag;
  logic [ENTRIES-1:0]                 gone;
  logic [ENTRIES-1:0][TRACK_BITS-1:0] index;
  logic [ENTRIES-1:0][5:0]            age;
  logic [ENTRIES-1:0][4:0]            chunk;
  logic [ENTRIES-1:0][2:0]            row;

  // ==========================================================================
  // Allocation and lookup
  // ==========================================================================

  logic [ENTRIES-1:0]                 allocate;
  logic [ENTRIES-1:0]                 match;
  logic [ENTRIES-1:0]                 current_gone;
  logic [ENTRIES-1:0][TRACK_BITS-1:0] current_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alive[e]         = valid[e] && age[e] != 6'(CHASE_LIMIT);
      current_gone[e]  = gone[e] || (period_start && index[e] < TRACK_BITS'(8));
      current_index[e] = period_start ? index[e] - TRACK_BITS'(8) : index[e];
    end
  end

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

  always_comb begin
    found       = 1'b0;
    stale       = 1'b0;
    found_index = '0;
    found_age   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = lookup && alive[e] && chunk[e] == lookup_chunk && row[e] == lookup_row;
      if (match[e]) begin
        found       = 1'b1;
        stale       = flag[e] || current_gone[e] || row_commit[current_index[e]];
        found_index = current_index[e];
        found_age   = age[e];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_valid;
    logic                  entry_flag;
    logic                  entry_gone;
    logic [TRACK_BITS-1:0] entry_index;
    logic [5:0]            entry_age;
    logic [4:0]            entry_chunk;
    logic [2:0]            entry_row;
    logic                  gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid <= 1'b1;
        entry_flag  <= 1'b0;
        entry_gone  <= 1'b0;
        entry_index <= offer_index;
        entry_age   <= 6'd1;
      end else if (entry_valid) begin
        if (match[e] || !alive[e])
          entry_valid <= 1'b0;
        entry_flag  <= entry_flag || (!current_gone[e] && (row_update[current_index[e]]
                                                           || row_commit[current_index[e]]));
        entry_gone  <= current_gone[e];
        entry_index <= current_index[e];
        entry_age   <= entry_age + 6'd1;
      end
    end

    // Row and chunk change only at an offer.
    ebro_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[e]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_chunk <= offer_chunk;
      entry_row   <= offer_row;
    end

    assign valid[e] = entry_valid;
    assign flag[e]  = entry_flag;
    assign gone[e]  = entry_gone;
    assign index[e] = entry_index;
    assign age[e]   = entry_age;
    assign chunk[e] = entry_chunk;
    assign row[e]   = entry_row;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    found |-> found_age < 6'(CHASE_LIMIT));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    offer |-> free);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(match));

endmodule

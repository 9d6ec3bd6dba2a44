// ============================================================================
// ebro_chase_select.sv : least reliable real positions, one a cycle
// ============================================================================

module ebro_chase_select (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         pass,
  input  logic [383:0] row_magnitude,
  output logic [383:0] magnitude,
  output logic [6:0]   pick_column,
  output logic [2:0]   pick_magnitude,
  output logic [15:0]  pick_syndrome
);

  // ==========================================================================
  // Tables
  // ==========================================================================

  // {S3, S1} of real position 128 + c at bits 16c+15:16c
  function automatic logic [2047:0] make_real_syndrome_table();
    logic [2047:0] table_bits;
    table_bits = '0;
    for (int c = 0; c < 128; c++)
      table_bits[16*c +: 16] = 16'(ebro_pkg::position_syndrome(128 + c));
    return table_bits;
  endfunction

  localparam logic [2047:0] REAL_SYNDROME = make_real_syndrome_table();

  // ==========================================================================
  // Row and removed positions
  // ==========================================================================

  logic row_clk;
  logic removed_clk;
  logic [127:0] removed_q;
  logic [127:0] chosen;

  ebro_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  ebro_clock_gate u_removed_gate (
    .clk       (clk),
    .enable    (load || pass),
    .scan_en   (scan_en),
    .gated_clk (removed_clk)
  );

  always_ff @(posedge row_clk) begin
    magnitude <= row_magnitude;
  end

  always_ff @(posedge removed_clk) begin
    removed_q <= load ? '0 : (removed_q | chosen);
  end

  // ==========================================================================
  // Lowest level that still has a position
  // ==========================================================================

  // The level of each pass is registered ahead of it, so a pass starts from
  // the level and not from the eight level masks. The first level comes
  // from the fetched row, and a pass keeps its level for the next one if a
  // second position is left there. Picks are removed in level order, so the
  // levels above the current one are those of the whole row.
  function automatic logic [7:0] levels_present(input logic [383:0] row);
    logic [7:0] present;
    present = '0;
    for (int c = 0; c < 128; c++)
      present[row[3*c +: 3]] = 1'b1;
    return present;
  endfunction

  function automatic logic [7:0] lowest_of(input logic [7:0] present);
    logic [7:0] level;
    logic       lower;
    lower = 1'b0;
    for (int i = 0; i < 8; i++) begin
      level[i] = present[i] && !lower;
      lower = lower || present[i];
    end
    return level;
  endfunction

  logic [7:0] row_levels;
  logic [7:1] present_q;
  logic [7:0] level_q;
  logic [7:0] above_level;
  logic       level_kept;
  logic [7:0] next_level;

  assign row_levels = levels_present(row_magnitude);

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < 8; i++) begin
      above_level[i] = lower;
      lower = lower || level_q[i];
    end
  end

  // Level 0 is never above the current level.
  assign next_level = level_kept ? level_q : lowest_of({present_q, 1'b0} & above_level);

  always_ff @(posedge row_clk) begin
    present_q <= row_levels[7:1];
  end

  // one-hot level of the pass
  always_ff @(posedge removed_clk) begin
    level_q <= load ? lowest_of(row_levels) : next_level;
  end

  // ==========================================================================
  // Lowest column at that level
  // ==========================================================================

  // Two-level search over 16 groups of 8 columns keeps the path short.
  logic [127:0] candidate;
  logic [15:0]  group_used;
  logic [15:0]  first_group;
  logic [127:0] first_in_group;

  always_comb begin
    for (int c = 0; c < 128; c++)
      candidate[c] = level_q[magnitude[3*c +: 3]] && !removed_q[c];
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic lower;
      group_used[g] = |candidate[8*g +: 8];
      lower = 1'b0;
      for (int i = 0; i < 8; i++) begin
        first_in_group[8*g + i] = candidate[8*g + i] && !lower;
        lower = lower || candidate[8*g + i];
      end
    end
  end

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int g = 0; g < 16; g++) begin
      first_group[g] = group_used[g] && !lower;
      lower = lower || group_used[g];
    end
  end

  always_comb begin
    for (int c = 0; c < 128; c++)
      chosen[c] = first_group[c / 8] && first_in_group[c];
  end

  assign level_kept = |(candidate & ~chosen);

  // ==========================================================================
  // Pick outputs from the one-hot choice
  // ==========================================================================

  // Each group forms its own column and syndrome ahead of the group choice.
  logic [2:0]  group_column   [16];
  logic [15:0] group_syndrome [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_column[g] = '0;
      group_syndrome[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (first_in_group[8*g + i]) begin
          group_column[g] = group_column[g] | 3'(i);
          group_syndrome[g] = group_syndrome[g] | REAL_SYNDROME[16*(8*g + i) +: 16];
        end
      end
    end
  end

  always_comb begin
    pick_column = '0;
    pick_syndrome = '0;
    for (int g = 0; g < 16; g++) begin
      if (first_group[g]) begin
        pick_column = pick_column | {4'(g), group_column[g]};
        pick_syndrome = pick_syndrome | group_syndrome[g];
      end
    end
  end

  always_comb begin
    pick_magnitude = '0;
    for (int i = 0; i < 8; i++) begin
      if (level_q[i])
        pick_magnitude = pick_magnitude | 3'(i);
    end
  end

endmodule

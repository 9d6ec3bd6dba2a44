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

  logic [127:0] level_mask [8];
  logic [7:0]   level_used;
  logic [2:0]   lowest_level;

  always_comb begin
    for (int level = 0; level < 8; level++) begin
      for (int c = 0; c < 128; c++)
        level_mask[level][c] = (magnitude[3*c +: 3] == 3'(level)) && !removed_q[c];
      level_used[level] = |level_mask[level];
    end
  end

  always_comb begin
    lowest_level = 3'd7;
    for (int level = 6; level >= 0; level--) begin
      if (level_used[level])
        lowest_level = 3'(level);
    end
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
      candidate[c] = (magnitude[3*c +: 3] == lowest_level) && !removed_q[c];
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

  // ==========================================================================
  // Pick outputs from the one-hot choice
  // ==========================================================================

  always_comb begin
    pick_column = '0;
    pick_syndrome = '0;
    for (int c = 0; c < 128; c++) begin
      if (chosen[c]) begin
        pick_column = pick_column | 7'(c);
        pick_syndrome = pick_syndrome | REAL_SYNDROME[16*c +: 16];
      end
    end
  end

  assign pick_magnitude = lowest_level;

endmodule

// ============================================================================
// ebro_chase_engine.sv : test patterns, candidate cost and choice
// ============================================================================

module ebro_chase_engine (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [14:5]  phase,
  input  logic [16:0]  syndrome,
  input  logic [383:0] magnitude,
  input  logic [6:0]   pick_column,
  input  logic [2:0]   pick_magnitude,
  input  logic [15:0]  pick_syndrome,
  output logic         found,
  output logic [5:0]   flip_valid,
  output logic [47:0]  flip_pos
);

  // Phase k is high k cycles after the engine started a request. Picks 0
  // to 3 come in phases 5 to 8, pattern groups 0 to 3 are loaded in phases
  // 6 to 9 and decoded in 7 to 10, costs are taken in 9 to 12, the choice
  // in 10 to 13 and the flips are ordered in 14 and 15. A stage's registers
  // hold their request for exactly four cycles.

  // ==========================================================================
  // Picks and their syndromes
  // ==========================================================================

  logic [6:0]  early_column_q    [3];
  logic [2:0]  early_magnitude_q [3];
  logic [15:0] early_syndrome_q  [3];

  for (genvar i = 0; i < 3; i++) begin : g_early
    logic        early_clk;
    logic [6:0]  column_q;
    logic [2:0]  magnitude_q;
    logic [15:0] syndrome_q;

    ebro_clock_gate u_gate (
      .clk       (clk),
      .enable    (phase[5 + i]),
      .scan_en   (scan_en),
      .gated_clk (early_clk)
    );

    always_ff @(posedge early_clk) begin
      column_q    <= pick_column;
      magnitude_q <= pick_magnitude;
      syndrome_q  <= pick_syndrome;
    end

    assign early_column_q[i]    = column_q;
    assign early_magnitude_q[i] = magnitude_q;
    assign early_syndrome_q[i]  = syndrome_q;
  end

  // ==========================================================================
  // Pattern syndromes
  // ==========================================================================

  // Pattern 4k + d flips picks 0 and 1 by the bits of d and picks 2 and 3
  // by the bits of k, so decoder d always takes the same pair of low picks.
  // The pick of the current pass goes in by the last XOR, which keeps the
  // selection path short.
  logic [16:0] early_base;
  logic [16:0] early_pattern [4];
  logic [16:0] late_pick;
  logic [3:0]  late_used;
  logic [16:0] pattern [4];
  logic [16:0] pattern_q [4];
  logic [16:0] last_group_base_q;
  logic        pattern_load;
  logic        pattern_clk;
  logic        base_clk;

  assign early_base = phase[9] ? last_group_base_q : syndrome;
  assign late_pick  = {1'b1, pick_syndrome};
  assign late_used  = phase[6] ? 4'b1100 : ((phase[7] || phase[8]) ? 4'b1111 : 4'b0000);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      early_pattern[d] = early_base;
      if (d[0])
        early_pattern[d] = early_pattern[d] ^ {1'b1, early_syndrome_q[0]};
      if (d[1] && !phase[6])
        early_pattern[d] = early_pattern[d] ^ {1'b1, early_syndrome_q[1]};
      pattern[d] = early_pattern[d] ^ (late_used[d] ? late_pick : 17'd0);
    end
  end

  assign pattern_load = phase[6] || phase[7] || phase[8] || phase[9];

  ebro_clock_gate u_pattern_gate (
    .clk       (clk),
    .enable    (pattern_load),
    .scan_en   (scan_en),
    .gated_clk (pattern_clk)
  );

  ebro_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (phase[8]),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge pattern_clk) begin
    pattern_q <= pattern;
  end

  // picks 2 and 3 flip the parity twice
  always_ff @(posedge base_clk) begin
    last_group_base_q <= syndrome ^ {1'b0, early_syndrome_q[2] ^ pick_syndrome};
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  logic       decode_fail  [4];
  logic [1:0] decode_count [4];
  logic [7:0] decode_low   [4];
  logic [7:0] decode_high  [4];

  for (genvar d = 0; d < 4; d++) begin : g_decoder
    ebro_bch_decode u_decode (
      .clk      (clk),
      .syndrome (pattern_q[d]),
      .fail     (decode_fail[d]),
      .count    (decode_count[d]),
      .pos_low  (decode_low[d]),
      .pos_high (decode_high[d])
    );
  end

  // ==========================================================================
  // Cost stage copies
  // ==========================================================================

  logic [383:0] lookup_q;
  logic [6:0]   cost_column_q    [4];
  logic [2:0]   cost_magnitude_q [4];
  logic         cost_copy_clk;

  ebro_clock_gate u_cost_copy_gate (
    .clk       (clk),
    .enable    (phase[8]),
    .scan_en   (scan_en),
    .gated_clk (cost_copy_clk)
  );

  always_ff @(posedge cost_copy_clk) begin
    lookup_q <= magnitude;
    for (int i = 0; i < 3; i++) begin
      cost_column_q[i]    <= early_column_q[i];
      cost_magnitude_q[i] <= early_magnitude_q[i];
    end
    cost_column_q[3]    <= pick_column;
    cost_magnitude_q[3] <= pick_magnitude;
  end

  // ==========================================================================
  // Candidate cost
  // ==========================================================================

  // A decoder position that repeats a flipped pick is costed as a second
  // flip and not as a cancel. Such a candidate costs at least as much as the
  // lower pattern without that pick, which decodes to the rest of the same
  // flips, so it can never win and the result is unchanged. Virtual
  // positions cost 8.
  logic [1:0] cost_group;
  logic       cost_stage;

  assign cost_group = {phase[11] || phase[12], phase[10] || phase[12]};
  assign cost_stage = phase[9] || phase[10] || phase[11] || phase[12];

  // Every cost lies in 0 to 44.
  function automatic logic [5:0] position_cost(
    input logic       present,
    input logic       real_half,
    input logic [2:0] position_magnitude
  );
    if (!present)
      return 6'd0;
    if (!real_half)
      return 6'd8;
    return 6'(position_magnitude);
  endfunction

  logic [3:0] candidate_valid;
  logic [5:0] candidate_cost  [4];

  for (genvar d = 0; d < 4; d++) begin : g_cost
    logic [3:0] flipped;
    logic [5:0] pattern_cost;
    logic [2:0] low_magnitude;
    logic [2:0] high_magnitude;

    assign flipped = {cost_group, 2'(d)};

    always_comb begin
      pattern_cost = '0;
      for (int i = 0; i < 4; i++) begin
        if (flipped[i])
          pattern_cost = pattern_cost + 6'(cost_magnitude_q[i]);
      end
    end

    assign low_magnitude  = lookup_q[3*decode_low[d][6:0] +: 3];
    assign high_magnitude = lookup_q[3*decode_high[d][6:0] +: 3];

    assign candidate_valid[d] = !decode_fail[d];
    assign candidate_cost[d]  = pattern_cost
                              + position_cost(decode_count[d] != 2'd0, decode_low[d][7], low_magnitude)
                              + position_cost(decode_count[d] == 2'd2, decode_high[d][7], high_magnitude);
  end

  // Packed, so that bit d is decoder d in every reader. Yosys flattens an
  // unpacked [4] of single bits with element 0 at bit 3, which crosses the
  // names of these registers with those of the netlist.
  logic [3:0] candidate_valid_q;
  logic [5:0] candidate_cost_q  [4];
  logic [1:0] candidate_count_q [4];
  logic [7:0] candidate_low_q   [4];
  logic [7:0] candidate_high_q  [4];
  logic [1:0] candidate_group_q;
  logic       candidate_clk;

  ebro_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (cost_stage),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_valid_q <= candidate_valid;
    candidate_cost_q  <= candidate_cost;
    candidate_count_q <= decode_count;
    candidate_low_q   <= decode_low;
    candidate_high_q  <= decode_high;
    candidate_group_q <= cost_group;
  end

  // ==========================================================================
  // Choice
  // ==========================================================================

  // Groups arrive in pattern order, so a later group must be strictly
  // cheaper to replace the best so far.
  logic       choice_stage;
  logic       choice_first;
  logic [3:0] group_wins;
  logic [3:0] beats_best;

  logic       best_valid_q;
  logic [5:0] best_cost_q;
  logic [3:0] best_pattern_q;
  logic [1:0] best_count_q;
  logic [7:0] best_low_q;
  logic [7:0] best_high_q;

  assign choice_stage = phase[10] || phase[11] || phase[12] || phase[13];
  assign choice_first = phase[10];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      group_wins[d] = candidate_valid_q[d];
      for (int other = 0; other < 4; other++) begin
        if (other < d && candidate_valid_q[other] && candidate_cost_q[other] <= candidate_cost_q[d])
          group_wins[d] = 1'b0;
        if (other > d && candidate_valid_q[other] && candidate_cost_q[other] < candidate_cost_q[d])
          group_wins[d] = 1'b0;
      end
      beats_best[d] = choice_first || !best_valid_q || (candidate_cost_q[d] < best_cost_q);
    end
  end

  logic       best_update;
  logic [5:0] winner_cost;
  logic [1:0] winner_index;
  logic [1:0] winner_count;
  logic [7:0] winner_low;
  logic [7:0] winner_high;

  always_comb begin
    best_update = 1'b0;
    winner_cost = '0;
    winner_index = '0;
    winner_count = '0;
    winner_low = '0;
    winner_high = '0;
    for (int d = 0; d < 4; d++) begin
      if (group_wins[d]) begin
        best_update = beats_best[d];
        winner_cost = candidate_cost_q[d];
        winner_index = 2'(d);
        winner_count = candidate_count_q[d];
        winner_low = candidate_low_q[d];
        winner_high = candidate_high_q[d];
      end
    end
  end

  logic best_clk;

  ebro_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (choice_stage && (best_update || choice_first)),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_valid_q   <= best_update || (!choice_first && best_valid_q);
    best_cost_q    <= winner_cost;
    best_pattern_q <= {candidate_group_q, winner_index};
    best_count_q   <= winner_count;
    best_low_q     <= winner_low;
    best_high_q    <= winner_high;
  end

  // ==========================================================================
  // Flip order
  // ==========================================================================

  logic [6:0] out_column_q [4];
  logic       out_copy_clk;

  ebro_clock_gate u_out_copy_gate (
    .clk       (clk),
    .enable    (phase[12]),
    .scan_en   (scan_en),
    .gated_clk (out_copy_clk)
  );

  always_ff @(posedge out_copy_clk) begin
    out_column_q <= cost_column_q;
  end

  // Elements 0 to 3 are the picks, 4 and 5 the decoder positions, and each
  // one's rank is the count of smaller included ones. The winner never has
  // a decoder position on a flipped pick (see the cost), so its included
  // elements are distinct.
  logic [7:0] element   [6];
  logic [5:0] included;
  logic [2:0] rank      [6];

  always_comb begin
    for (int i = 0; i < 4; i++)
      element[i] = {1'b1, out_column_q[i]};
    element[4] = best_low_q;
    element[5] = best_high_q;

    for (int i = 0; i < 4; i++)
      included[i] = best_pattern_q[i];
    included[4] = (best_count_q != 2'd0);
    included[5] = (best_count_q == 2'd2);

    for (int e = 0; e < 6; e++) begin
      rank[e] = '0;
      for (int other = 0; other < 6; other++) begin
        if (other != e && included[other] && element[other] < element[e])
          rank[e] = rank[e] + 3'd1;
      end
    end
  end

  // one-hot output slot of each element, so the output is a plain AND-OR
  logic [5:0] slot [6];

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      for (int r = 0; r < 6; r++)
        slot[e][r] = included[e] && (rank[e] == 3'(r));
    end
  end

  logic       order_found_q;
  logic [7:0] order_element_q [6];
  logic [5:0] order_slot_q    [6];
  logic       order_clk;

  ebro_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (phase[14]),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_found_q   <= best_valid_q;
    order_element_q <= element;
    order_slot_q    <= slot;
  end

  always_comb begin
    flip_valid = '0;
    flip_pos = '0;
    for (int e = 0; e < 6; e++) begin
      for (int r = 0; r < 6; r++) begin
        if (order_slot_q[e][r]) begin
          flip_valid[r] = 1'b1;
          flip_pos[8*r +: 8] = flip_pos[8*r +: 8] | order_element_q[e];
        end
      end
    end
  end

  assign found = order_found_q;

endmodule

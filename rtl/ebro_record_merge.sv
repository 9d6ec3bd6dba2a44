// ============================================================================
// ebro_record_merge.sv : record preparation, targets and merged updates
// ============================================================================

module ebro_record_merge
  import ebro_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [7:0]                   in_valid,
  input  record_t [7:0]                in_record,
  input  logic [7:0]                   early_discard,
  input  logic [7:0]                   late_discard,
  input  logic [4:0]                   next_base,
  input  logic [2:0]                   next_phase,
  output logic [7:0][SLOTS-2:0]        hit_position,
  output logic [7:0][7:0]              hit_row,
  output logic [7:0][16:0]             value,
  output logic [7:0]                   net_flip_valid,
  output record_t [7:0]                net_flip,
  output logic [11:0]                  race_credit,
  output logic [7:0]                   race_discard,
  output logic [8*WINDOW-1:0]          row_hit
);

  // ==========================================================================
  // Syndrome of a position
  // ==========================================================================

  // A table of the low six position bits, then a constant multiply for each
  // of the two high bits, which comes to three quarters of the full table.
  function automatic logic [63:0][15:0] low_table();
    for (int p = 0; p < 64; p++)
      low_table[p] = {gf_alpha_pow(3 * p), gf_alpha_pow(p)};
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    gf_multiply = 8'h00;
    shifted     = a;
    for (int i = 0; i < 8; i++) begin
      gf_multiply = gf_multiply ^ ({8{b[i]}} & shifted);
      shifted     = gf_mul_alpha(shifted);
    end
  endfunction

  localparam logic [63:0][15:0] LOW_SYNDROME = low_table();

  function automatic logic [16:0] syndrome_of(input logic [7:0] pos);
    logic [7:0] s1;
    logic [7:0] s3;
    {s3, s1} = LOW_SYNDROME[pos[5:0]];
    for (int b = 6; b < 8; b++) begin
      if (pos[b]) begin
        s1 = gf_multiply(s1, gf_alpha_pow(1 << b));
        s3 = gf_multiply(s3, gf_alpha_pow(3 << b));
      end
    end
    syndrome_of = (pos == 8'd255) ? {1'b1, 16'h0000} : {1'b1, s3, s1};
  endfunction

  // ==========================================================================
  // Targets in the frame of the absorption cycle
  // ==========================================================================

  // Commits reach at most chunk t + 6, so the row of chunk t + 7 takes no
  // record and has no select.
  logic [7:0][4:0]  position;
  logic [7:0]       in_array;
  logic [7:0][2:0]  row;
  logic [7:0][16:0] syndrome;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      position[k] = in_record[k].chunk - next_base;
      in_array[k] = position[k] < 5'(SLOTS - 1);
      row[k]      = (position[k] >= 5'(WINDOW)) ? in_record[k].row - next_phase : in_record[k].row;
      syndrome[k] = syndrome_of(in_record[k].pos);
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Records for one row are added into the first kept one of them, so that
  // every row selects at most one update. The rows, the syndromes and the
  // pairs of records for one row are registered from the history discards,
  // and the discards for commits of this cycle, which come last, are
  // applied to them in the absorption cycle.
  logic [7:0]            target;
  logic [7:0][7:0]       same;
  logic [7:0]            target_q;
  logic [7:0]            late_q;
  logic [27:0]           pair_q;
  logic [7:0][16:0]      syndrome_q;
  logic [7:0][SLOTS-2:0] position_q;

  always_comb begin
    for (int k = 0; k < 8; k++)
      target[k] = in_valid[k] && !early_discard[k] && in_array[k];
  end

  // Pairs of records, first before later, are numbered in order.
  function automatic int pair_index(input int first, input int later);
    pair_index = first * 7 - first * (first - 1) / 2 + later - first - 1;
  endfunction

  // Rows of the array span 13 chunks, so four chunk bits tell two records
  // inside it apart.
  always_comb begin
    same = '0;
    for (int first = 0; first < 8; first++) begin
      for (int later = first + 1; later < 8; later++)
        same[first][later] = in_record[first].chunk[3:0] == in_record[later].chunk[3:0]
                             && in_record[first].row == in_record[later].row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      target_q <= '0;
    else
      target_q <= target;
    late_q <= late_discard;
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < SLOTS - 1; q++)
        position_q[k][q] <= position[k] == 5'(q);
      for (int p = 0; p < 8; p++)
        hit_row[k][p] <= row[k] == 3'(p);
      syndrome_q[k] <= syndrome[k];
      for (int later = k + 1; later < 8; later++)
        pair_q[pair_index(k, later)] <= same[k][later] && target[later];
    end
  end

  // ---- absorption cycle ----------------------------------------------------
  logic [7:0] kept;
  logic [7:0] first_kept;

  always_comb begin
    kept = target_q & ~late_q;
    for (int k = 0; k < 8; k++) begin
      first_kept[k] = kept[k];
      value[k]      = syndrome_q[k];
      for (int other = 0; other < 8; other++) begin
        if (other < k && pair_q[pair_index(other, k)] && kept[other])
          first_kept[k] = 1'b0;
        if (other > k && pair_q[pair_index(k, other)] && kept[other])
          value[k] = value[k] ^ syndrome_q[other];
      end
      hit_position[k] = first_kept[k] ? position_q[k] : '0;
    end
  end

  // ==========================================================================
  // Window rows that take a record
  // ==========================================================================

  // Decodes and stall entries watch these rows. A record discarded for a
  // commit of this cycle still counts here. The row it aims at commits now,
  // which already flags the row's stall entry and cancels its decodes in
  // flight, so the extra update changes no outcome.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_hit <= '0;
    end else begin
      for (int r = 0; r < 8 * WINDOW; r++) begin
        row_hit[r] <= 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (in_valid[k] && !early_discard[k] && position[k] == 5'(r / 8) && row[k] == 3'(r % 8))
            row_hit[r] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Flips, race credits and race count
  // ==========================================================================

  logic [7:0] discard;

  assign discard = in_valid & (early_discard | late_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      net_flip_valid <= '0;
      race_credit    <= '0;
      race_discard   <= '0;
    end else begin
      for (int k = 0; k < 8; k++)
        net_flip_valid[k] <= in_valid[k] && !discard[k] && in_record[k].pos[7];
      for (int source = 0; source < 4; source++)
        race_credit[3*source +: 3] <= 3'(discard[2*source] && in_record[2*source].pos[7])
                                    + 3'(discard[2*source+1] && in_record[2*source+1].pos[7]);
      race_discard <= discard;
    end
  end

  flip_t [7:0] flip_stored;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      flip_stored[k] <= {in_record[k].chunk, in_record[k].row, in_record[k].pos[6:0]};
  end

  always_comb begin
    for (int k = 0; k < 8; k++)
      net_flip[k] = {flip_stored[k].chunk, flip_stored[k].row, 1'b1, flip_stored[k].column};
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

  // Every kept record inside the array reaches its row, alone or merged
  // into an earlier record for the same row, and never the row of t + 7.
  for (genvar k = 0; k < 8; k++) begin : g_record
    logic merged_in;

    always_comb begin
      merged_in = first_kept[k];
      for (int first = 0; first < k; first++)
        merged_in = merged_in || (first_kept[first] && pair_q[pair_index(first, k)]);
    end

    a_absorbed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      kept[k] |-> merged_in);

    a_reach : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      in_valid[k] |-> position[k] != 5'(SLOTS - 1));
  end

  // Two records that update never share a row.
  for (genvar k = 0; k < 8; k++) begin : g_one_update
    for (genvar other = k + 1; other < 8; other++) begin : g_other
      a_single_select : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        first_kept[k] && first_kept[other]
        |-> (position_q[k] & position_q[other]) == '0 || (hit_row[k] & hit_row[other]) == '0);
    end
  end

endmodule

// ============================================================================
// ebro_lane_commit.sv : decode schedule, commit rules and records
// ============================================================================

module ebro_lane_commit
  import ebro_pkg::*;
#(
  localparam int WINDOW_ROWS = 8 * WINDOW,
  localparam int WROW_BITS   = $clog2(WINDOW_ROWS),
  localparam int TRACK_ROWS  = 8 * (STALL_POS + 1),
  localparam int TRACK_BITS  = $clog2(TRACK_ROWS),
  localparam int CLAIMANTS   = DECODERS + 1,
  localparam int POSITIONS   = 6
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          lane,
  input  logic                                decode_enable,
  input  logic                                chase_enable,

  input  logic                                read_valid,
  input  logic [3:0]                          read_beat,
  input  logic [$clog2(DECODERS)-1:0]         read_rotation,
  input  logic [4:0]                          read_base,
  input  logic [WINDOW-1:0]                   window_complete,
  input  logic [DECODERS-1:0][16:0]           read_syndrome,
  input  logic                                period_start,

  input  logic [7:0]                          record_live,
  input  record_t [7:0]                       records,
  input  logic [WINDOW_ROWS-1:0]              record_hit,

  input  logic                                chase_valid,
  input  logic [4:0]                          chase_chunk,
  input  logic [2:0]                          chase_row,
  input  logic [5:0]                          chase_flip_valid,
  input  logic [47:0]                         chase_flip_pos,

  input  logic [11:0]                         credit_return,

  output logic [DECODERS:0]                   clear_valid,
  output logic [DECODERS:0][WROW_BITS-1:0]    clear_index,
  output logic [DECODERS:0][7:0]              clear_address,

  output logic [7:0]                          flip_out_valid,
  output record_t [7:0]                       flip_out_record,
  output record_t [7:0]                       flip_out_partner,
  output logic [3:0]                          local_flip_valid,
  output record_t [3:0]                       local_flip,

  output logic                                stall_valid,
  output logic [4:0]                          stall_chunk,
  output logic [2:0]                          stall_row,
  output logic [16:0]                         stall_syndrome,

  output logic [3:0]                          corrected_count,
  output logic [2:0]                          uncorrectable_count,
  output logic [2:0]                          held_count,
  output logic                                chase_commit,
  output logic                                chase_drop,
  output logic [5:0]                          chase_cycles
);

  // ==========================================================================
  // Row updates seen by decodes in flight
  // ==========================================================================

  // A clear lands one cycle after its commit. The row cannot change in
  // between, so a read in the landing cycle takes zero, as it would have
  // read after a clear in the commit cycle.
  logic [WINDOW_ROWS-1:0] chase_clear_row;
  logic [WINDOW_ROWS-1:0] landing_clear_row;
  logic [WINDOW_ROWS-1:0] row_changed;
  logic [TRACK_BITS-1:0]  chase_index;

  always_comb begin
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      chase_clear_row[r]   = chase_commit && chase_index == TRACK_BITS'(r) && r < TRACK_ROWS;
      landing_clear_row[r] = 1'b0;
      for (int j = 0; j < CLAIMANTS; j++)
        landing_clear_row[r] = landing_clear_row[r]
                            || (clear_valid[j] && clear_index[j] == WROW_BITS'(r));
    end
  end

  assign row_changed = record_hit | chase_clear_row;

  // ==========================================================================
  // Decode pipeline
  // ==========================================================================

  // Row numbers are kept in the frame of the current update and drop by 8
  // at each period start.
  logic [DECODERS-1:0]                  start;
  logic [DECODERS-1:0][WROW_BITS-1:0]   start_index;
  logic [DECODERS-1:0][4:0]             start_chunk;
  logic [DECODERS-1:0]                  start_offer;
  logic [DECODERS-1:0]                  start_dirty;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      automatic logic [6:0] slot = 7'(DECODERS) * 7'(read_beat) + 7'(d);
      start[d]       = read_valid && window_complete[$clog2(WINDOW)'(slot[6:3])];
      start_index[d] = period_start ? WROW_BITS'(slot - 7'd8) : WROW_BITS'(slot);
      start_chunk[d] = read_base + 5'(slot[6:3]);
      start_offer[d] = (slot[6:3] == 4'(STALL_POS));
      start_dirty[d] = row_changed[start_index[d]];
    end
  end

  logic [3:1][DECODERS-1:0]                  stage_valid;
  logic [3:1][DECODERS-1:0][WROW_BITS-1:0]   stage_index;
  logic [3:1][DECODERS-1:0][4:0]             stage_chunk;
  logic [3:1][DECODERS-1:0][2:0]             stage_row;
  logic [3:1][DECODERS-1:0]                  stage_offer;
  logic [3:1][DECODERS-1:0]                  stage_dirty;
  logic [3:1][DECODERS-1:0][16:0]            stage_syndrome;
  logic [3:1][DECODERS-1:0][WROW_BITS-1:0]   current_index;
  logic [3:1][$clog2(DECODERS)-1:0]          stage_first;

  always_comb begin
    for (int s = 1; s <= 3; s++) begin
      for (int d = 0; d < DECODERS; d++)
        current_index[s][d] = period_start ? stage_index[s][d] - WROW_BITS'(8)
                                           : stage_index[s][d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[2:1], start};
  end

  // The decoders of one beat commit together, in an order that starts at
  // the period of their read.
  always_ff @(posedge clk) begin
    stage_first[1] <= read_rotation;
    stage_first[2] <= stage_first[1];
    stage_first[3] <= stage_first[2];
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DECODERS; d++) begin
      stage_index[1][d]    <= start_index[d];
      stage_chunk[1][d]    <= start_chunk[d];
      stage_row[1][d]      <= 3'(DECODERS * read_beat + d);
      stage_offer[1][d]    <= start_offer[d];
      stage_dirty[1][d]    <= start_dirty[d];
      stage_syndrome[1][d] <= landing_clear_row[start_index[d]] ? '0 : read_syndrome[d];
      for (int s = 2; s <= 3; s++) begin
        stage_index[s][d]    <= current_index[s-1][d];
        stage_chunk[s][d]    <= stage_chunk[s-1][d];
        stage_row[s][d]      <= stage_row[s-1][d];
        stage_offer[s][d]    <= stage_offer[s-1][d];
        stage_dirty[s][d]    <= stage_dirty[s-1][d] || row_changed[current_index[s-1][d]];
        stage_syndrome[s][d] <= stage_syndrome[s-1][d];
      end
    end
  end

  // ---- decoders -----------------------------------------------------------
  logic [DECODERS-1:0]       decode_fail;
  logic [DECODERS-1:0][1:0]  decode_count;
  logic [DECODERS-1:0][7:0]  decode_low;
  logic [DECODERS-1:0][7:0]  decode_high;

  for (genvar d = 0; d < DECODERS; d++) begin : g_decoder
    ebro_bch_decode u_decode (
      .clk      (clk),
      .syndrome (stage_syndrome[1][d]),
      .fail     (decode_fail[d]),
      .count    (decode_count[d]),
      .pos_low  (decode_low[d]),
      .pos_high (decode_high[d])
    );
  end

  // ---- decodes at the commit cycle ----------------------------------------
  logic [DECODERS-1:0]                 clean;
  logic [DECODERS-1:0][WROW_BITS-1:0]  commit_index;
  logic                                chase_found;
  logic                                chase_stale;
  logic [5:0]                          chase_age;
  logic                                chase_hit;

  // Records of the commit cycle are compared by address, which is quicker
  // than the row selects of the array.
  always_comb begin
    chase_hit = 1'b0;
    for (int k = 0; k < 8; k++)
      chase_hit = chase_hit || (record_live[k] && records[k].chunk == chase_chunk
                                && records[k].row == chase_row);
    for (int d = 0; d < DECODERS; d++) begin
      commit_index[d] = current_index[3][d];
      clean[d]        = !stage_dirty[3][d];
      for (int k = 0; k < 8; k++) begin
        if (record_live[k] && records[k].chunk == stage_chunk[3][d]
            && records[k].row == stage_row[3][d])
          clean[d] = 1'b0;
      end
    end
  end

  // A Chase commit on the same row in the same cycle takes precedence.
  logic [DECODERS-1:0] chase_same_row;

  always_comb begin
    for (int d = 0; d < DECODERS; d++)
      chase_same_row[d] = chase_chunk == stage_chunk[3][d] && chase_row == stage_row[3][d];
  end

  // ==========================================================================
  // Claimants
  // ==========================================================================

  // Claimant 0 is the Chase result and claimant 1 + d is decoder d. Every
  // claimant is given six positions, of which a decoder uses two.
  logic                                         chase_eligible;
  logic [DECODERS-1:0]                          decoder_eligible;
  logic [CLAIMANTS-1:0][4:0]                    claim_chunk;
  logic [CLAIMANTS-1:0][2:0]                    claim_row;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]          position_valid;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][7:0]     position;

  always_comb begin
    chase_eligible    = chase_valid && chase_found && !chase_stale && !chase_hit
                        && decode_enable;
    claim_chunk[0]    = chase_chunk;
    claim_row[0]      = chase_row;
    position_valid[0] = chase_flip_valid;
    for (int i = 0; i < POSITIONS; i++)
      position[0][i] = chase_flip_pos[8*i +: 8];
    for (int d = 0; d < DECODERS; d++) begin
      decoder_eligible[d]    = stage_valid[3][d] && clean[d] && !decode_fail[d]
                               && decode_count[d] != 2'd0;
      claim_chunk[1+d]       = stage_chunk[3][d];
      claim_row[1+d]         = stage_row[3][d];
      position_valid[1+d]    = '0;
      position_valid[1+d][0] = decode_count[d] != 2'd0;
      position_valid[1+d][1] = decode_count[d] == 2'd2;
      position[1+d]          = '0;
      position[1+d][0]       = decode_low[d];
      position[1+d][1]       = decode_high[d];
    end
  end

  // ---- records of each position -------------------------------------------
  function automatic logic [2:0] delay(input logic [2:0] group);
    delay = (group < 3'd2) ? 3'd1 : group;
  endfunction

  record_t [CLAIMANTS-1:0][POSITIONS-1:0]     outgoing;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0]   dest_lane;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0]   credit_lane;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]        is_local;

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        automatic logic [6:0] column     = position[j][i][6:0];
        automatic logic [4:0] own_global = {claim_row[j], lane};
        automatic logic [4:0] dest_global;
        if (position[j][i][7]) begin
          dest_global            = own_global - column[4:0];
          outgoing[j][i].chunk   = claim_chunk[j] + 5'(delay(column[6:4]));
          outgoing[j][i].pos     = {1'b0, column};
          credit_lane[j][i]      = lane;
        end else begin
          dest_global            = own_global + column[4:0];
          outgoing[j][i].chunk   = claim_chunk[j] - 5'(delay(column[6:4]));
          outgoing[j][i].pos     = {1'b1, column};
          credit_lane[j][i]      = dest_global[1:0];
        end
        outgoing[j][i].row = dest_global[4:2];
        dest_lane[j][i]    = dest_global[1:0];
        is_local[j][i]     = position[j][i][7];
      end
    end
  end

  // ---- needs of each claimant ---------------------------------------------
  logic [CLAIMANTS-1:0][3:0][2:0] record_need;
  logic [CLAIMANTS-1:0][3:0][2:0] credit_need;
  logic [CLAIMANTS-1:0][2:0]      local_need;
  logic [CLAIMANTS-1:0][3:0]      position_count;

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      record_need[j]    = '0;
      credit_need[j]    = '0;
      local_need[j]     = '0;
      position_count[j] = '0;
      for (int i = 0; i < POSITIONS; i++) begin
        if (position_valid[j][i]) begin
          record_need[j][dest_lane[j][i]]   = record_need[j][dest_lane[j][i]] + 3'd1;
          credit_need[j][credit_lane[j][i]] = credit_need[j][credit_lane[j][i]] + 3'd1;
          local_need[j]                     = local_need[j] + 3'(is_local[j][i]);
          position_count[j]                 = position_count[j] + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Commit rules
  // ==========================================================================

  logic [3:0][2:0]                credit;
  logic [3:0][2:0]                credit_left;
  logic [CLAIMANTS-1:0]           commit;
  logic [CLAIMANTS-1:0]           held;
  logic [CLAIMANTS-1:0][3:0][1:0] slot_base;
  logic [CLAIMANTS-1:0][2:0]      local_base;
  logic [$clog2(DECODERS)-1:0]    first_decoder;

  assign first_decoder = stage_first[3];

  // The Chase result claims first, from the full set of slots and credits.
  logic chase_fits;
  logic [DECODERS-1:0] decoder_commit;

  always_comb begin
    chase_fits = (local_need[0] <= 3'(LOCAL_FLIPS));
    for (int dest = 0; dest < 4; dest++) begin
      if (record_need[0][dest] > 3'd2 || credit_need[0][dest] > credit[dest])
        chase_fits = 1'b0;
    end
  end

  assign chase_commit = chase_eligible && chase_fits;

  // The decoders are ordered for both outcomes of the Chase claim at once,
  // so that the Chase decision only selects between the two. Resources and
  // a decoder's needs of at most two are held as thermometer codes (bit k
  // set for k + 1 or more), which keeps each step of the order to a few
  // gates.
  typedef struct packed {
    logic [3:0][1:0] slots;
    logic [3:0][3:0] credits;
    logic [3:0]      locals;
  } resource_t;

  logic [DECODERS-1:0][3:0] slot_one;
  logic [DECODERS-1:0][3:0] slot_two;
  logic [DECODERS-1:0][3:0] credit_one;
  logic [DECODERS-1:0][3:0] credit_two;
  logic [DECODERS-1:0]      local_one;
  logic [DECODERS-1:0]      local_two;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      automatic logic low_local  = position_valid[1+d][0] && is_local[1+d][0];
      automatic logic high_local = position_valid[1+d][1] && is_local[1+d][1];
      for (int dest = 0; dest < 4; dest++) begin
        automatic logic low_slot    = position_valid[1+d][0] && dest_lane[1+d][0] == 2'(dest);
        automatic logic high_slot   = position_valid[1+d][1] && dest_lane[1+d][1] == 2'(dest);
        automatic logic low_credit  = position_valid[1+d][0] && credit_lane[1+d][0] == 2'(dest);
        automatic logic high_credit = position_valid[1+d][1] && credit_lane[1+d][1] == 2'(dest);
        slot_one[d][dest]   = low_slot || high_slot;
        slot_two[d][dest]   = low_slot && high_slot;
        credit_one[d][dest] = low_credit || high_credit;
        credit_two[d][dest] = low_credit && high_credit;
      end
      local_one[d] = low_local || high_local;
      local_two[d] = low_local && high_local;
    end
  end

  function automatic logic [3:0] thermometer(input logic [2:0] count);
    for (int k = 0; k < 4; k++)
      thermometer[k] = count > 3'(k);
  endfunction

  resource_t [1:0]                     outcome_start;
  logic [1:0][3:0][2:0]                credit_after;
  logic [1:0][DECODERS-1:0]            outcome_commit;
  logic [1:0][DECODERS-1:0]            outcome_held;
  logic [1:0][DECODERS-1:0][3:0][1:0]  outcome_slot_base;
  logic [1:0][DECODERS-1:0][2:0]       outcome_local_base;

  always_comb begin
    for (int dest = 0; dest < 4; dest++) begin
      outcome_start[0].slots[dest]   = 2'b11;
      outcome_start[0].credits[dest] = thermometer(credit[dest]);
      outcome_start[1].slots[dest]   = {record_need[0][dest] == 3'd0, record_need[0][dest] <= 3'd1};
      outcome_start[1].credits[dest] = thermometer(credit[dest] - credit_need[0][dest]);
    end
    outcome_start[0].locals = 4'b1111;
    outcome_start[1].locals = thermometer(3'(LOCAL_FLIPS) - local_need[0]);
  end

  always_comb begin
    for (int chase_took = 0; chase_took < 2; chase_took++) begin
      automatic resource_t left = outcome_start[chase_took];
      outcome_commit[chase_took]     = '0;
      outcome_held[chase_took]       = '0;
      outcome_slot_base[chase_took]  = '0;
      outcome_local_base[chase_took] = '0;
      for (int order = 0; order < DECODERS; order++) begin
        automatic int d     = (int'(first_decoder) + order) % DECODERS;
        automatic bit ready = decoder_eligible[d] && !(chase_took == 1 && chase_same_row[d]);
        automatic bit fits  = (!local_one[d] || left.locals[0]) && (!local_two[d] || left.locals[1]);
        for (int dest = 0; dest < 4; dest++) begin
          if ((slot_one[d][dest] && !left.slots[dest][0]) || (slot_two[d][dest] && !left.slots[dest][1])
              || (credit_one[d][dest] && !left.credits[dest][0])
              || (credit_two[d][dest] && !left.credits[dest][1]))
            fits = 1'b0;
        end
        outcome_commit[chase_took][d] = ready && fits && decode_enable;
        outcome_held[chase_took][d]   = ready && !fits;
        for (int dest = 0; dest < 4; dest++)
          outcome_slot_base[chase_took][d][dest] = {1'b0, !left.slots[dest][1]};
        outcome_local_base[chase_took][d] = !left.locals[0] ? 3'd4 : !left.locals[1] ? 3'd3
                                          : !left.locals[2] ? 3'd2 : !left.locals[3] ? 3'd1 : 3'd0;
        if (ready && fits && decode_enable) begin
          for (int dest = 0; dest < 4; dest++) begin
            if (slot_two[d][dest])
              left.slots[dest] = 2'b00;
            else if (slot_one[d][dest])
              left.slots[dest] = {1'b0, left.slots[dest][1]};
            if (credit_two[d][dest])
              left.credits[dest] = {2'b00, left.credits[dest][3:2]};
            else if (credit_one[d][dest])
              left.credits[dest] = {1'b0, left.credits[dest][3:1]};
          end
          if (local_two[d])
            left.locals = {2'b00, left.locals[3:2]};
          else if (local_one[d])
            left.locals = {1'b0, left.locals[3:1]};
        end
      end
      for (int dest = 0; dest < 4; dest++)
        credit_after[chase_took][dest] = 3'(left.credits[dest][0]) + 3'(left.credits[dest][1])
                                       + 3'(left.credits[dest][2]) + 3'(left.credits[dest][3]);
    end
  end

  always_comb begin
    decoder_commit = outcome_commit[chase_commit];
    credit_left    = credit_after[chase_commit];
    held           = '0;
    slot_base      = '0;
    local_base     = '0;
    for (int d = 0; d < DECODERS; d++) begin
      held[1+d]       = outcome_held[chase_commit][d];
      slot_base[1+d]  = outcome_slot_base[chase_commit][d];
      local_base[1+d] = outcome_local_base[chase_commit][d];
    end
  end

  assign commit = {decoder_commit, chase_commit};

  assign chase_drop   = chase_valid && !chase_commit;
  assign chase_cycles = chase_commit ? chase_age : 6'd0;

  // ---- credits ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int dest = 0; dest < 4; dest++)
        credit[dest] <= 3'(QUEUE_SHARE);
    end else begin
      for (int dest = 0; dest < 4; dest++)
        credit[dest] <= credit_left[dest] + credit_return[3*dest +: 3];
    end
  end

  // ==========================================================================
  // Records and local flips
  // ==========================================================================

  logic [CLAIMANTS-1:0][POSITIONS-1:0][2:0] out_slot;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0] local_slot;
  logic [7:0]                               out_valid_next;
  record_t [7:0]                            out_record_next;
  record_t [7:0]                            out_partner_next;

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      automatic logic [3:0][1:0] taken = slot_base[j];
      automatic logic [2:0]      flips = local_base[j];
      for (int i = 0; i < POSITIONS; i++) begin
        out_slot[j][i]   = {dest_lane[j][i], taken[dest_lane[j][i]][0]};
        local_slot[j][i] = flips[1:0];
        if (position_valid[j][i]) begin
          taken[dest_lane[j][i]] = taken[dest_lane[j][i]] + 2'd1;
          flips                  = flips + 3'(is_local[j][i]);
        end
      end
    end
  end

  always_comb begin
    out_valid_next   = '0;
    out_record_next  = '0;
    out_partner_next = '0;
    local_flip_valid = '0;
    local_flip       = '0;
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (commit[j] && position_valid[j][i] && out_slot[j][i] == 3'(slot)) begin
            out_valid_next[slot]  = 1'b1;
            out_record_next[slot]  = out_record_next[slot] | outgoing[j][i];
            out_partner_next[slot] = out_partner_next[slot]
                                   | {claim_chunk[j], claim_row[j], position[j][i]};
          end
        end
        for (int slot = 0; slot < LOCAL_FLIPS; slot++) begin
          if (commit[j] && position_valid[j][i] && is_local[j][i]
              && local_slot[j][i] == 2'(slot)) begin
            local_flip_valid[slot] = 1'b1;
            local_flip[slot]       = local_flip[slot]
                                   | {claim_chunk[j], claim_row[j], position[j][i]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flip_out_valid <= '0;
    else
      flip_out_valid <= out_valid_next;
    flip_out_record  <= out_record_next;
    flip_out_partner <= out_partner_next;
  end

  // ==========================================================================
  // Clears
  // ==========================================================================

  logic [CLAIMANTS-1:0]                 pending_valid;
  logic [CLAIMANTS-1:0][WROW_BITS-1:0]  pending_index;
  logic [CLAIMANTS-1:0][7:0]            pending_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= '0;
    else
      pending_valid <= commit;
    pending_index[0]   <= WROW_BITS'(chase_index);
    pending_address[0] <= {chase_chunk, chase_row};
    for (int d = 0; d < DECODERS; d++) begin
      pending_index[1+d]   <= commit_index[d];
      pending_address[1+d] <= {stage_chunk[3][d], stage_row[3][d]};
    end
  end

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      clear_valid[j]   = pending_valid[j] && !(period_start && pending_index[j] < WROW_BITS'(8));
      clear_index[j]   = period_start ? pending_index[j] - WROW_BITS'(8) : pending_index[j];
      clear_address[j] = pending_address[j];
    end
  end

  // ==========================================================================
  // Stall offers
  // ==========================================================================

  logic                    table_free;
  logic                    offer;
  logic [DECODERS-1:0]     offer_candidate;
  logic [4:0]              offer_chunk;
  logic [2:0]              offer_row;
  logic [TRACK_BITS-1:0]   offer_index;
  logic [16:0]             offer_syndrome;
  logic [TRACK_ROWS-1:0]   row_update;

  always_comb begin
    offer          = 1'b0;
    offer_chunk    = '0;
    offer_row      = '0;
    offer_index    = '0;
    offer_syndrome = '0;
    for (int d = DECODERS - 1; d >= 0; d--) begin
      offer_candidate[d] = stage_valid[3][d] && clean[d] && !(chase_commit && chase_same_row[d])
                           && decode_fail[d] && stage_offer[3][d]
                           && chase_enable && table_free;
      if (offer_candidate[d]) begin
        offer          = 1'b1;
        offer_chunk    = stage_chunk[3][d];
        offer_row      = stage_row[3][d];
        offer_index    = TRACK_BITS'(commit_index[d]);
        offer_syndrome = stage_syndrome[3][d];
      end
    end
  end

  // Decoder commits reach the stall table one cycle late, through a
  // register, and count there from that cycle as if already in the flags.
  logic [DECODERS-1:0]                 event_valid;
  logic [DECODERS-1:0][WROW_BITS-1:0]  event_index;
  logic [TRACK_ROWS-1:0]               row_commit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= '0;
    else
      event_valid <= decoder_commit;
    event_index <= commit_index;
  end

  always_comb begin
    row_update = record_hit[TRACK_ROWS-1:0];
    row_commit = '0;
    for (int d = 0; d < DECODERS; d++) begin
      for (int r = 0; r < TRACK_ROWS; r++) begin
        if (event_valid[d] && event_index[d] == (period_start ? WROW_BITS'(r + 8) : WROW_BITS'(r)))
          row_commit[r] = 1'b1;
      end
    end
  end

  ebro_stall_table u_stall_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .period_start (period_start),
    .free         (table_free),
    .offer        (offer),
    .offer_chunk  (offer_chunk),
    .offer_row    (offer_row),
    .offer_index  (offer_index),
    .row_update   (row_update),
    .row_commit   (row_commit),
    .lookup       (chase_valid),
    .lookup_chunk (chase_chunk),
    .lookup_row   (chase_row),
    .found        (chase_found),
    .stale        (chase_stale),
    .found_index  (chase_index),
    .found_age    (chase_age)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_valid <= 1'b0;
    else
      stall_valid <= offer;
    stall_chunk    <= offer_chunk;
    stall_row      <= offer_row;
    stall_syndrome <= offer_syndrome;
  end

  // ==========================================================================
  // Counters of the cycle
  // ==========================================================================

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    held_count          = '0;
    for (int j = 0; j < CLAIMANTS; j++) begin
      if (commit[j])
        corrected_count = corrected_count + position_count[j];
      held_count = held_count + 3'(held[j]);
    end
    for (int d = 0; d < DECODERS; d++)
      uncorrectable_count = uncorrectable_count + 3'(stage_valid[3][d] && decode_fail[d]);
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    chase_commit |-> chase_age <= 6'(CHASE_LIMIT));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid && period_start |-> read_beat == 4'd15);

  for (genvar dest = 0; dest < 4; dest++) begin : g_credit
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      credit[dest] <= 3'(QUEUE_SHARE));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    offer |-> offer_index >= TRACK_BITS'(8));

endmodule

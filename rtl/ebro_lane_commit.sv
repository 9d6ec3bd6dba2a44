// ============================================================================
// ebro_lane_commit.sv : decode schedule, claims, commit rules and records
// ============================================================================

module ebro_lane_commit
  import ebro_pkg::*;
#(
  localparam int WINDOW_ROWS = 8 * WINDOW,
  localparam int WROW_BITS   = $clog2(WINDOW_ROWS),
  localparam int TRACK_ROWS  = 8 * (STALL_POS + 1),
  localparam int TRACK_BITS  = $clog2(TRACK_ROWS),
  localparam int ORDER_BITS  = $clog2(DECODERS),
  localparam int CLAIMANTS   = DECODERS + 1,
  localparam int POSITIONS   = 6,
  localparam int COMBOS      = (1 << CLAIMANTS) - 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          lane,
  input  logic                                decode_enable,
  input  logic                                chase_enable,

  input  logic                                period_start,
  input  logic [4:0]                          update_base,

  input  logic                                read_valid,
  input  logic [3:0]                          read_beat,
  input  logic [ORDER_BITS-1:0]               read_rotation,
  input  logic [WINDOW-1:0]                   window_complete,
  input  logic [DECODERS-1:0][16:0]           read_syndrome,

  input  logic [WINDOW_ROWS-1:0]              record_hit,
  input  logic [7:0]                          in_valid,
  input  logic [7:0]                          in_live,
  input  record_t [7:0]                       in_record,
  output logic [7:0]                          late_discard,

  input  logic                                chase_valid,
  input  logic [4:0]                          chase_chunk,
  input  logic [2:0]                          chase_row,
  input  logic [POSITIONS-1:0]                chase_flip_valid,
  input  logic [8*POSITIONS-1:0]              chase_flip_pos,

  input  logic [11:0]                         credit_return,

  output logic [CLAIMANTS-1:0][WINDOW-1:0]   clear_position,
  output logic [CLAIMANTS-1:0][7:0]          clear_row,

  output logic [7:0]                          flip_out_valid,
  output record_t [7:0]                       flip_out_record,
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

  // Claimant 0 is the Chase result and claimant 1 + o the decoder in place
  // o of the commit order. A decode takes its place in the order at its
  // read, so the decoders behind the read multiplexers are interchangeable.

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic pick_row(input logic [WINDOW_ROWS-1:0] rows,
                                    input logic [WROW_BITS-1:0] index);
    pick_row = 1'b0;
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      if (index == WROW_BITS'(r))
        pick_row = rows[r];
    end
  endfunction

  function automatic logic [2:0] delay(input logic [2:0] group);
    delay = (group < 3'd2) ? 3'd1 : group;
  endfunction

  // Lane that receives the record of a position, and lane whose queue
  // takes its flip
  function automatic logic [1:0] dest_of(input logic [7:0] position, input logic [1:0] own_lane);
    dest_of = position[7] ? own_lane - position[1:0] : own_lane + position[1:0];
  endfunction

  function automatic logic [1:0] credit_of(input logic [7:0] position, input logic [1:0] own_lane);
    credit_of = position[7] ? own_lane : own_lane + position[1:0];
  endfunction

  // ==========================================================================
  // Rows changed since their read
  // ==========================================================================

  // One bit a window row, cleared at the read of the row and set by every
  // record or Chase clear that lands on it. A decode is cancelled when its
  // row's bit is set at the claim or the row takes a record at the commit.
  logic [WINDOW_ROWS-1:0] changed;
  logic [WINDOW_ROWS-1:0] dirty;
  logic [WINDOW_ROWS-1:0] dirty_next;
  logic [15:0]            beat_hot;
  logic                   chase_clear;
  logic [TRACK_BITS-1:0]  chase_index;

  always_comb begin
    for (int k = 0; k < 16; k++)
      beat_hot[k] = read_valid && read_beat == 4'(k);
    for (int r = 0; r < WINDOW_ROWS; r++) begin
      automatic int   older = r + 8;
      automatic logic held  = dirty[r];
      automatic logic read  = beat_hot[r / DECODERS];
      if (period_start) begin
        held = (older < WINDOW_ROWS) ? dirty[older % WINDOW_ROWS] : 1'b0;
        read = (older < WINDOW_ROWS) ? beat_hot[(older % WINDOW_ROWS) / DECODERS] : 1'b0;
      end
      changed[r]    = record_hit[r] || (r < TRACK_ROWS && chase_clear
                                        && chase_index == TRACK_BITS'(r % TRACK_ROWS));
      dirty_next[r] = (held && !read) || changed[r];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dirty <= '0;
    else
      dirty <= dirty_next;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  // Row numbers are kept in the frame of the current update and drop by 8
  // at each period start.
  logic [DECODERS-1:0]                read_start;
  logic [DECODERS-1:0][WROW_BITS-1:0] read_index;
  logic [DECODERS-1:0]                read_offer;

  always_comb begin
    for (int d = 0; d < DECODERS; d++) begin
      automatic logic [6:0] slot = 7'(DECODERS) * 7'(read_beat) + 7'(d);
      read_start[d] = 1'b0;
      for (int q = 0; q < WINDOW; q++) begin
        if (slot[6:3] == 4'(q))
          read_start[d] = read_valid && window_complete[q];
      end
      read_index[d] = period_start ? WROW_BITS'(slot - 7'd8) : WROW_BITS'(slot);
      read_offer[d] = slot[6:3] == 4'(STALL_POS);
    end
  end

  // ==========================================================================
  // Decode pipeline
  // ==========================================================================

  logic [3:1][DECODERS-1:0]                 stage_valid;
  logic [3:1][DECODERS-1:0][WROW_BITS-1:0]  stage_index;
  logic [3:1][DECODERS-1:0]                 stage_offer;
  logic [3:1][DECODERS-1:0][16:0]           stage_syndrome;
  logic [3:1][ORDER_BITS-1:0]               stage_first;
  logic [3:1][DECODERS-1:0][WROW_BITS-1:0]  current_index;

  always_comb begin
    for (int s = 1; s <= 3; s++) begin
      for (int o = 0; o < DECODERS; o++)
        current_index[s][o] = period_start ? stage_index[s][o] - WROW_BITS'(8) : stage_index[s][o];
    end
  end

  // ---- commit order of the read --------------------------------------------
  logic [DECODERS-1:0]                order_start;
  logic [DECODERS-1:0][WROW_BITS-1:0] order_index;
  logic [DECODERS-1:0]                order_offer;
  logic [DECODERS-1:0][16:0]          order_value;

  always_comb begin
    order_start = '0;
    order_index = '0;
    order_offer = '0;
    order_value = '0;
    for (int first = 0; first < DECODERS; first++) begin
      if (read_rotation == ORDER_BITS'(first)) begin
        for (int o = 0; o < DECODERS; o++) begin
          order_start[o] = read_start[(first + o) % DECODERS];
          order_index[o] = read_index[(first + o) % DECODERS];
          order_offer[o] = read_offer[(first + o) % DECODERS];
          order_value[o] = read_syndrome[(first + o) % DECODERS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < DECODERS; o++) begin
      if (!rst_n)
        stage_valid[1][o] <= 1'b0;
      else
        stage_valid[1][o] <= order_start[o];
      stage_index[1][o]    <= order_index[o];
      stage_offer[1][o]    <= order_offer[o];
      stage_syndrome[1][o] <= order_value[o];
      for (int s = 2; s <= 3; s++) begin
        if (!rst_n)
          stage_valid[s][o] <= 1'b0;
        else
          stage_valid[s][o] <= stage_valid[s-1][o];
        stage_index[s][o]    <= current_index[s-1][o];
        stage_offer[s][o]    <= stage_offer[s-1][o];
        stage_syndrome[s][o] <= stage_syndrome[s-1][o];
      end
    end
    stage_first[1] <= read_rotation;
    stage_first[2] <= stage_first[1];
    stage_first[3] <= stage_first[2];
  end

  // ---- decoders ------------------------------------------------------------
  logic [DECODERS-1:0]       decode_fail;
  logic [DECODERS-1:0][1:0]  decode_count;
  logic [DECODERS-1:0][7:0]  decode_low;
  logic [DECODERS-1:0][7:0]  decode_high;

  for (genvar o = 0; o < DECODERS; o++) begin : g_decoder
    ebro_bch_decode u_decode (
      .clk      (clk),
      .syndrome (stage_syndrome[1][o]),
      .fail     (decode_fail[o]),
      .count    (decode_count[o]),
      .pos_low  (decode_low[o]),
      .pos_high (decode_high[o])
    );
  end

  // ==========================================================================
  // Claim preparation
  // ==========================================================================

  // Decoder results are in their registers three cycles after the read.
  // Their claims, and that of a Chase result in its register, are prepared
  // here for the commit in the next cycle. Records that are prepared now
  // land in the commit cycle and cancel the claims of their rows. Rows of
  // the window and the chunks that records reach lie less than 16 apart,
  // so addresses are compared on four chunk bits here and at the commit.
  //
  // A record that the history discards aims at a row that committed the
  // same bit a few cycles before, which is never a row in its third pass
  // and, for a row with a stall entry, has already flagged it. Offers and
  // the Chase check therefore take every record, and only decoder claims
  // wait for the discards, which are applied at the commit.
  logic [DECODERS-1:0][WROW_BITS-1:0] index_now;
  logic [DECODERS-1:0][4:0]           chunk_now;
  logic [DECODERS-1:0]                dirty_now;
  logic [DECODERS-1:0][7:0]           match_now;
  logic [DECODERS-1:0]                same_now;
  logic                               chase_hit_now;

  always_comb begin
    chase_hit_now = 1'b0;
    for (int k = 0; k < 8; k++)
      chase_hit_now = chase_hit_now || (in_valid[k] && in_record[k].chunk[3:0] == chase_chunk[3:0]
                                        && in_record[k].row == chase_row);
    for (int o = 0; o < DECODERS; o++) begin
      index_now[o] = current_index[3][o];
      chunk_now[o] = update_base + 5'(index_now[o][WROW_BITS-1:3]);
      dirty_now[o] = pick_row(dirty_next, index_now[o]);
      for (int k = 0; k < 8; k++)
        match_now[o][k] = in_valid[k] && in_record[k].chunk[3:0] == chunk_now[o][3:0]
                          && in_record[k].row == index_now[o][2:0];
      same_now[o] = chase_chunk[3:0] == chunk_now[o][3:0] && chase_row == index_now[o][2:0];
    end
  end

  // ---- positions of each claimant at the claim -----------------------------
  logic [CLAIMANTS-1:0][POSITIONS-1:0]      need_valid;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][7:0] need_position;

  always_comb begin
    need_valid    = '0;
    need_position = '0;
    need_valid[0] = chase_flip_valid;
    for (int i = 0; i < POSITIONS; i++)
      need_position[0][i] = chase_flip_pos[8*i +: 8];
    for (int o = 0; o < DECODERS; o++) begin
      need_valid[1+o][0]    = decode_count[o] != 2'd0;
      need_valid[1+o][1]    = decode_count[o] == 2'd2;
      need_position[1+o][0] = decode_low[o];
      need_position[1+o][1] = decode_high[o];
    end
  end

  // ---- destinations, ranks and counts -----------------------------------------
  // A position's rank is the number of earlier positions of its claimant
  // with the same destination, or that are local flips, and sets its slot
  // among the slots of that claimant.
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0] need_dest;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][3:0] dest_hit;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][3:0] credit_hit;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]      local_hit;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]      need_rank;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0] need_local_rank;
  logic [CLAIMANTS-1:0][3:0][2:0]           record_need;
  logic [CLAIMANTS-1:0][3:0][2:0]           credit_need;
  logic [CLAIMANTS-1:0][2:0]                local_need;

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        need_dest[j][i] = dest_of(need_position[j][i], lane);
        local_hit[j][i] = need_valid[j][i] && need_position[j][i][7];
        for (int dest = 0; dest < 4; dest++) begin
          dest_hit[j][i][dest]   = need_valid[j][i] && need_dest[j][i] == 2'(dest);
          credit_hit[j][i][dest] = need_valid[j][i]
                                   && credit_of(need_position[j][i], lane) == 2'(dest);
        end
      end
      for (int i = 0; i < POSITIONS; i++) begin
        need_rank[j][i]       = 1'b0;
        need_local_rank[j][i] = '0;
        for (int earlier = 0; earlier < i; earlier++) begin
          if ((dest_hit[j][earlier] & dest_hit[j][i]) != 4'b0000)
            need_rank[j][i] = 1'b1;
          need_local_rank[j][i] = need_local_rank[j][i] + 2'(local_hit[j][earlier]);
        end
      end
      for (int dest = 0; dest < 4; dest++) begin
        record_need[j][dest] = 3'(dest_hit[j][0][dest]) + 3'(dest_hit[j][1][dest])
                             + 3'(dest_hit[j][2][dest]) + 3'(dest_hit[j][3][dest])
                             + 3'(dest_hit[j][4][dest]) + 3'(dest_hit[j][5][dest]);
        credit_need[j][dest] = 3'(credit_hit[j][0][dest]) + 3'(credit_hit[j][1][dest])
                             + 3'(credit_hit[j][2][dest]) + 3'(credit_hit[j][3][dest])
                             + 3'(credit_hit[j][4][dest]) + 3'(credit_hit[j][5][dest]);
      end
      local_need[j] = 3'(local_hit[j][0]) + 3'(local_hit[j][1]) + 3'(local_hit[j][2])
                    + 3'(local_hit[j][3]) + 3'(local_hit[j][4]) + 3'(local_hit[j][5]);
    end
  end

  // Combination c = 2^j - 1 + m stands for claimant j committing after the
  // earlier claimants in mask m, so c + 1 is the set of claimants that have
  // committed once j has. Its slots and local flips are known here, and
  // only its credits wait for the commit.
  logic [COMBOS-1:0] shape_now;

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int m = 0; m < (1 << j); m++) begin
        automatic logic [3:0] locals = 4'(local_need[j]);
        automatic logic       fits   = 1'b1;
        for (int i = 0; i < j; i++) begin
          if (m[i])
            locals = locals + 4'(local_need[i]);
        end
        for (int dest = 0; dest < 4; dest++) begin
          automatic logic [3:0] records = 4'(record_need[j][dest]);
          for (int i = 0; i < j; i++) begin
            if (m[i])
              records = records + 4'(record_need[i][dest]);
          end
          if (records > 4'd2)
            fits = 1'b0;
        end
        shape_now[(1 << j) - 1 + m] = fits && locals <= 4'(LOCAL_FLIPS);
      end
    end
  end

  // ---- stall offer ---------------------------------------------------------
  // Of the failing decodes in the third pass, the lowest decoder offers.
  logic                  offer_now;
  logic [WROW_BITS-1:0]  offer_index_now;
  logic [4:0]            offer_chunk_now;
  logic [16:0]           offer_syndrome_now;

  always_comb begin
    offer_now          = 1'b0;
    offer_index_now    = '0;
    offer_chunk_now    = '0;
    offer_syndrome_now = '0;
    for (int first = 0; first < DECODERS; first++) begin
      for (int d = DECODERS - 1; d >= 0; d--) begin
        automatic int o = (d + DECODERS - first) % DECODERS;
        if (stage_first[3] == ORDER_BITS'(first) && stage_valid[3][o] && decode_fail[o]
            && stage_offer[3][o] && !dirty_now[o] && match_now[o] == 8'h00) begin
          offer_now          = 1'b1;
          offer_index_now    = index_now[o];
          offer_chunk_now    = chunk_now[o];
          offer_syndrome_now = stage_syndrome[3][o];
        end
      end
    end
  end

  // ---- claim registers -----------------------------------------------------
  logic                                      claim_chase;
  logic                                      claim_chase_hit;
  logic [DECODERS-1:0]                       claim_ready;
  logic [DECODERS-1:0]                       claim_failed;
  logic [DECODERS-1:0]                       claim_same;
  logic [DECODERS-1:0][7:0]                  claim_match;
  logic [7:0]                                claim_live;
  logic [DECODERS-1:0][WROW_BITS-1:0]        claim_index;
  logic [DECODERS-1:0][4:0]                  claim_chunk;
  logic [DECODERS-1:0][1:0]                  claim_valid;
  logic [DECODERS-1:0][1:0][7:0]             claim_position;
  logic [COMBOS-1:0]                         claim_shape;
  logic [3:0][2:0]                           chase_credit_need;
  logic [DECODERS-1:0][3:0][1:0]             decoder_credit_need;
  logic [POSITIONS-1:0][1:0]                 chase_dest;
  logic [POSITIONS-1:0]                      chase_rank;
  logic [POSITIONS-1:0][1:0]                 chase_local_rank;
  logic [3:0]                                chase_has_record;
  logic [1:0]                                chase_local_total;
  logic [DECODERS-1:0][1:0][1:0]             decoder_dest;
  logic [DECODERS-1:0]                       decoder_rank;
  logic [DECODERS-1:0]                       decoder_local_rank;
  logic [DECODERS-2:0][3:0]                  decoder_has_record;
  logic [DECODERS-2:0][1:0]                  decoder_local_total;
  logic                                      offer_pending;
  logic [TRACK_BITS-1:0]                     offer_index;
  logic [4:0]                                offer_chunk;
  logic [16:0]                               offer_syndrome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_chase   <= 1'b0;
      claim_ready   <= '0;
      claim_failed  <= '0;
      offer_pending <= 1'b0;
    end else begin
      claim_chase <= chase_valid;
      for (int o = 0; o < DECODERS; o++) begin
        claim_ready[o]  <= stage_valid[3][o] && !decode_fail[o] && decode_count[o] != 2'd0
                           && !dirty_now[o];
        claim_failed[o] <= stage_valid[3][o] && decode_fail[o];
      end
      offer_pending <= offer_now;
    end
  end

  always_ff @(posedge clk) begin
    claim_chase_hit   <= chase_hit_now;
    claim_live        <= in_live;
    claim_shape       <= shape_now;
    chase_dest        <= need_dest[0];
    chase_rank        <= need_rank[0];
    chase_local_rank  <= need_local_rank[0];
    chase_local_total <= local_need[0][1:0];
    for (int dest = 0; dest < 4; dest++) begin
      chase_credit_need[dest] <= credit_need[0][dest];
      chase_has_record[dest]  <= record_need[0][dest] != 3'd0;
    end
    for (int o = 0; o < DECODERS; o++) begin
      claim_same[o]          <= same_now[o];
      claim_match[o]         <= match_now[o];
      claim_index[o]         <= index_now[o];
      claim_chunk[o]         <= chunk_now[o];
      claim_valid[o]         <= need_valid[1+o][1:0];
      claim_position[o]      <= {decode_high[o], decode_low[o]};
      decoder_dest[o]        <= need_dest[1+o][1:0];
      decoder_rank[o]        <= need_rank[1+o][1];
      decoder_local_rank[o]  <= need_local_rank[1+o][1][0];
      for (int dest = 0; dest < 4; dest++)
        decoder_credit_need[o][dest] <= 2'(credit_need[1+o][dest]);
    end
    // Slots and local flips taken count only for the claimants behind.
    for (int o = 0; o < DECODERS - 1; o++) begin
      decoder_local_total[o] <= local_need[1+o][1:0];
      for (int dest = 0; dest < 4; dest++)
        decoder_has_record[o][dest] <= record_need[1+o][dest] != 3'd0;
    end
    offer_index    <= TRACK_BITS'(offer_index_now);
    offer_chunk    <= offer_chunk_now;
    offer_syndrome <= offer_syndrome_now;
  end

  // ==========================================================================
  // Commit
  // ==========================================================================

  logic                  chase_found;
  logic                  chase_flagged;
  logic [5:0]            chase_age;
  logic                  table_free;
  logic [3:0][CREDIT_BITS-1:0] credit;

  // ---- claimants -----------------------------------------------------------
  logic [CLAIMANTS-1:0][4:0]                 claimant_chunk;
  logic [CLAIMANTS-1:0][2:0]                 claimant_row;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]       position_valid;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][7:0]  position;
  logic [CLAIMANTS-1:0][3:0][2:0]            claim_credit;

  always_comb begin
    position_valid    = '0;
    position          = '0;
    claim_credit      = '0;
    claimant_chunk[0] = chase_chunk;
    claimant_row[0]   = chase_row;
    position_valid[0] = chase_flip_valid;
    for (int i = 0; i < POSITIONS; i++)
      position[0][i] = chase_flip_pos[8*i +: 8];
    for (int dest = 0; dest < 4; dest++)
      claim_credit[0][dest] = chase_credit_need[dest];
    for (int o = 0; o < DECODERS; o++) begin
      claimant_chunk[1+o]      = claim_chunk[o];
      claimant_row[1+o]        = claim_index[o][2:0];
      position_valid[1+o][1:0] = claim_valid[o];
      position[1+o][0]         = claim_position[o][0];
      position[1+o][1]         = claim_position[o][1];
      for (int dest = 0; dest < 4; dest++)
        claim_credit[1+o][dest] = 3'(decoder_credit_need[o][dest]);
    end
  end

  // ---- fit of every combination -------------------------------------------
  // Credits of every set of claimants, shared by the fit checks and the
  // credit update
  logic [(1 << CLAIMANTS)-1:0][3:0][3:0] set_credit;
  logic [COMBOS-1:0]                     credit_fits;

  always_comb begin
    set_credit[0] = '0;
    for (int j = 0; j < CLAIMANTS; j++)
      for (int m = 0; m < (1 << j); m++)
        for (int dest = 0; dest < 4; dest++)
          set_credit[(1 << j) + m][dest] = set_credit[m][dest] + 4'(claim_credit[j][dest]);

    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int m = 0; m < (1 << j); m++) begin
        automatic logic fits = claim_shape[(1 << j) - 1 + m];
        for (int dest = 0; dest < 4; dest++) begin
          if (set_credit[(1 << j) + m][dest] > 4'(credit[dest]))
            fits = 1'b0;
        end
        credit_fits[(1 << j) - 1 + m] = fits;
      end
    end
  end

  // ---- commit order --------------------------------------------------------
  // Each claimant selects the combination of the claimants committed ahead
  // of it, so the order is a chain of multiplexers.
  logic [CLAIMANTS-1:0] commit;
  logic [CLAIMANTS-1:0] held;

  always_comb begin
    commit = '0;
    held   = '0;
    for (int j = 0; j < CLAIMANTS; j++) begin
      automatic logic ready;
      automatic logic fits = 1'b0;
      if (j == 0)
        ready = claim_chase && chase_found && !chase_flagged && !claim_chase_hit;
      else
        ready = claim_ready[j-1] && (claim_match[j-1] & claim_live) == 8'h00
                && !(commit[0] && claim_same[j-1]);
      for (int m = 0; m < (1 << j); m++) begin
        if ((commit & CLAIMANTS'((1 << j) - 1)) == CLAIMANTS'(m))
          fits = credit_fits[(1 << j) - 1 + m];
      end
      commit[j] = ready && fits && decode_enable;
      if (j > 0)
        held[j] = ready && !fits;
    end
  end

  assign chase_commit = commit[0];
  assign chase_drop   = claim_chase && !commit[0];
  assign chase_cycles = commit[0] ? chase_age : 6'd0;

  // ---- credits -------------------------------------------------------------
  // The credits used are those of the set that commits, selected rather than
  // added up, because the last commit is late.
  always_ff @(posedge clk) begin
    for (int dest = 0; dest < 4; dest++) begin
      if (!rst_n)
        credit[dest] <= CREDIT_BITS'(QUEUE_SHARE);
      else
        credit[dest] <= credit[dest] + CREDIT_BITS'(credit_return[3*dest +: 3])
                      - CREDIT_BITS'(set_credit[commit][dest]);
    end
  end

  // ==========================================================================
  // Records and local flips
  // ==========================================================================

  // Each claimant's records take the slots of their destinations after
  // those of the claimants committed ahead of it, and its local flips the
  // local slots after theirs. The fit checks keep both inside their range.
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0] dest_lane;
  logic [CLAIMANTS-1:0][POSITIONS-1:0]      dest_rank;
  logic [CLAIMANTS-1:0][POSITIONS-1:0][1:0] local_rank;
  logic [CLAIMANTS-2:0][3:0]                has_record;
  logic [CLAIMANTS-2:0][1:0]                local_total;
  record_t [CLAIMANTS-1:0][POSITIONS-1:0]   outgoing;

  always_comb begin
    dest_lane      = '0;
    dest_rank      = '0;
    local_rank     = '0;
    dest_lane[0]   = chase_dest;
    dest_rank[0]   = chase_rank;
    local_rank[0]  = chase_local_rank;
    has_record[0]  = chase_has_record;
    local_total[0] = chase_local_total;
    for (int o = 0; o < DECODERS; o++) begin
      dest_lane[1+o][1:0] = decoder_dest[o];
      dest_rank[1+o][1]   = decoder_rank[o];
      local_rank[1+o][1]  = 2'(decoder_local_rank[o]);
    end
    for (int o = 0; o < DECODERS - 1; o++) begin
      has_record[1+o]  = decoder_has_record[o];
      local_total[1+o] = decoder_local_total[o];
    end
  end

  always_comb begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        automatic logic [6:0] column     = position[j][i][6:0];
        automatic logic [4:0] own_global = {claimant_row[j], lane};
        automatic logic [4:0] dest_global;
        if (position[j][i][7]) begin
          dest_global             = own_global - column[4:0];
          outgoing[j][i].chunk    = claimant_chunk[j] + 5'(delay(column[6:4]));
          outgoing[j][i].pos      = {1'b0, column};
        end else begin
          dest_global             = own_global + column[4:0];
          outgoing[j][i].chunk    = claimant_chunk[j] - 5'(delay(column[6:4]));
          outgoing[j][i].pos      = {1'b1, column};
        end
        outgoing[j][i].row = dest_global[4:2];
      end
    end
  end

  logic [CLAIMANTS-1:0][3:0] slot_base;
  logic [CLAIMANTS-1:0][1:0] local_base;

  always_comb begin
    automatic logic [3:0] slots_taken  = '0;
    automatic logic [1:0] locals_taken = '0;
    for (int j = 0; j < CLAIMANTS; j++) begin
      slot_base[j]  = slots_taken;
      local_base[j] = locals_taken;
      if (j < CLAIMANTS - 1 && commit[j]) begin
        slots_taken  = slots_taken | has_record[j % (CLAIMANTS - 1)];
        locals_taken = locals_taken + local_total[j % (CLAIMANTS - 1)];
      end
    end
  end

  logic [7:0]    out_valid_next;
  record_t [7:0] out_record_next;
  logic [3:0]    local_valid_next;
  flip_t [3:0]   local_next;
  flip_t [3:0]   local_stored;

  always_comb begin
    out_valid_next   = '0;
    out_record_next  = '0;
    local_valid_next = '0;
    local_next       = '0;
    for (int j = 0; j < CLAIMANTS; j++) begin
      for (int i = 0; i < POSITIONS; i++) begin
        automatic logic       taken      = commit[j] && position_valid[j][i];
        automatic logic       second     = slot_base[j][dest_lane[j][i]] | dest_rank[j][i];
        automatic logic [2:0] slot       = {dest_lane[j][i], second};
        automatic logic [1:0] local_slot = local_base[j] + local_rank[j][i];
        for (int s = 0; s < 8; s++) begin
          if (taken && slot == 3'(s)) begin
            out_valid_next[s]  = 1'b1;
            out_record_next[s] = out_record_next[s] | outgoing[j][i];
          end
        end
        for (int s = 0; s < LOCAL_FLIPS; s++) begin
          if (taken && position[j][i][7] && local_slot == 2'(s)) begin
            local_valid_next[s] = 1'b1;
            local_next[s]       = local_next[s]
                                | {claimant_chunk[j], claimant_row[j], position[j][i][6:0]};
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flip_out_valid   <= '0;
      local_flip_valid <= '0;
    end else begin
      flip_out_valid   <= out_valid_next;
      local_flip_valid <= local_valid_next;
    end
    flip_out_record <= out_record_next;
    local_stored    <= local_next;
  end

  always_comb begin
    for (int s = 0; s < LOCAL_FLIPS; s++)
      local_flip[s] = {local_stored[s].chunk, local_stored[s].row, 1'b1, local_stored[s].column};
  end

  // ---- records that cross a commit of this cycle ---------------------------
  // An incoming record that carries the row and position of a correction
  // committed now is the partner's copy of it, and is discarded.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      late_discard[k] = 1'b0;
      for (int j = 0; j < CLAIMANTS; j++) begin
        for (int i = 0; i < POSITIONS; i++) begin
          if (commit[j] && position_valid[j][i]
              && in_record[k].chunk[3:0] == claimant_chunk[j][3:0]
              && in_record[k].row == claimant_row[j] && in_record[k].pos == position[j][i])
            late_discard[k] = in_valid[k];
        end
      end
    end
  end

  // ==========================================================================
  // Clears
  // ==========================================================================

  // A clear lands one cycle after its commit, as a window position and a
  // row, one-hot, in the frame of the commit.
  logic [CLAIMANTS-1:0][WINDOW-1:0] pending_position;
  logic [CLAIMANTS-1:0][7:0]        pending_row;
  logic [CLAIMANTS-1:0][WROW_BITS-1:0] commit_index;

  always_comb begin
    commit_index[0] = WROW_BITS'(chase_index);
    for (int o = 0; o < DECODERS; o++)
      commit_index[1+o] = period_start ? claim_index[o] - WROW_BITS'(8) : claim_index[o];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CLAIMANTS; j++) begin
      if (!rst_n)
        pending_position[j] <= '0;
      else
        for (int q = 0; q < WINDOW; q++)
          pending_position[j][q] <= commit[j] && commit_index[j][WROW_BITS-1:3] == 3'(q);
      for (int p = 0; p < 8; p++)
        pending_row[j][p] <= commit_index[j][2:0] == 3'(p);
    end
  end

  assign clear_position = pending_position;
  assign clear_row      = pending_row;

  // ==========================================================================
  // Stall table and offers
  // ==========================================================================

  logic                  offer;
  logic [TRACK_BITS-1:0] offer_index_current;

  assign offer               = offer_pending && chase_enable && table_free;
  assign offer_index_current = period_start ? offer_index - TRACK_BITS'(8) : offer_index;
  assign chase_clear         = commit[0];

  ebro_stall_table u_stall_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .period_start    (period_start),
    .free            (table_free),
    .offer           (offer),
    .offer_index     (offer_index_current),
    .row_update      (record_hit[TRACK_ROWS-1:0]),
    .commit_valid    (commit[CLAIMANTS-1:1]),
    .commit_index    (claim_index),
    .lookup          (chase_valid),
    .lookup_position (chase_chunk - update_base),
    .lookup_row      (chase_row),
    .found           (chase_found),
    .flagged         (chase_flagged),
    .found_index     (chase_index),
    .found_age       (chase_age)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_valid <= 1'b0;
    else
      stall_valid <= offer;
    stall_chunk    <= offer_chunk;
    stall_row      <= offer_index[2:0];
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
      for (int i = 0; i < POSITIONS; i++)
        corrected_count = corrected_count + 4'(commit[j] && position_valid[j][i]);
      held_count = held_count + 3'(held[j]);
    end
    for (int o = 0; o < DECODERS; o++)
      uncorrectable_count = uncorrectable_count + 3'(claim_failed[o]);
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

  a_chase_age : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    chase_commit |-> chase_age <= 6'(CHASE_LIMIT));

  a_read_frame : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_valid && period_start |-> read_beat == 4'd15);

  a_chase_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    chase_valid |=> !chase_valid);

  a_offer_rows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    offer_now |-> offer_index_now >= WROW_BITS'(8) && offer_index_now < WROW_BITS'(TRACK_ROWS));

  for (genvar dest = 0; dest < 4; dest++) begin : g_credit
    a_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      credit[dest] <= CREDIT_BITS'(QUEUE_SHARE));
  end

  for (genvar j = 0; j < CLAIMANTS; j++) begin : g_clear
    a_clear_in_window : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      period_start |-> !pending_position[j][0]);
  end

  for (genvar o = 0; o < DECODERS; o++) begin : g_claim
    a_claim_in_window : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      claim_ready[o] && period_start |-> claim_index[o] >= WROW_BITS'(8));

    // A row offers in its third pass, before any Chase result for it.
    a_offer_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      offer_now && chase_valid |-> !same_now[o] || !stage_offer[3][o]);
  end

endmodule

// ============================================================================
// ebro_lane_pick.sv : flip queue pick and take in two levels
// ============================================================================

module ebro_lane_pick
  import ebro_pkg::*;
#(
  localparam int ENTRIES  = QUEUE_DEPTH,
  localparam int SHARE    = QUEUE_SHARE,
  localparam int SOURCES  = 4,
  localparam int AGES     = 16
) (
  input  logic [ENTRIES-1:0]              candidate,
  input  logic [ENTRIES-1:0]              entry_half,
  input  logic [ENTRIES-1:0][3:0]         entry_age,
  input  logic [ENTRIES-1:0][6:0]         entry_word,
  output logic [ENTRIES-1:0]              winner,
  output logic [1:0]                      found,
  output logic [1:0][6:0]                 pick_word,
  output logic [1:0][3:0]                 pick_age,
  output logic [ENTRIES-1:0]              take
);

  // Within each source's share an entry wins its half when no other
  // candidate of that half in the share has an older chunk, or the same
  // chunk and a lower index. Of the share winners of a half the oldest wins,
  // ties to the lower share. Shares hold consecutive entries, so this is the
  // oldest candidate of the half with ties to the lower entry, as one pick
  // over the whole queue would give.
  logic [ENTRIES-1:0]                   share_winner;
  logic [ENTRIES-1:0]                   share_tie;
  logic [SOURCES-1:0][1:0]              share_found;
  logic [SOURCES-1:0][1:0][6:0]         share_word;
  logic [ENTRIES-1:0][AGES-2:0]         age_within;
  logic [SOURCES-1:0][1:0][AGES-2:0]    share_within;
  logic [1:0][AGES-2:0]                 half_within;
  logic [1:0][SOURCES-1:0][SOURCES-1:0] share_older;
  logic [SOURCES-1:0][1:0]              share_pick;
  logic [SOURCES-1:0][1:0]              share_oldest;
  logic [ENTRIES-1:0][SOURCES-1:0]      row_match;

  // ---- winner of each share ------------------------------------------------
  // An entry ties when no candidate of its half in the share is older.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int n = 0; n < SHARE; n++) begin
        share_winner[SHARE * s + n] = candidate[SHARE * s + n];
        share_tie[SHARE * s + n]    = candidate[SHARE * s + n];
        for (int m = 0; m < SHARE; m++) begin
          if (m != n && candidate[SHARE * s + m] && entry_half[SHARE * s + m] == entry_half[SHARE * s + n]) begin
            if (m < n ? entry_age[SHARE * s + m] <= entry_age[SHARE * s + n]
                      : entry_age[SHARE * s + m] < entry_age[SHARE * s + n])
              share_winner[SHARE * s + n] = 1'b0;
            if (entry_age[SHARE * s + m] < entry_age[SHARE * s + n])
              share_tie[SHARE * s + n] = 1'b0;
          end
        end
      end
    end
  end

  // ---- word of each share winner -------------------------------------------
  always_comb begin
    share_found = '0;
    share_word  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      share_found[e / SHARE][entry_half[e]] = share_found[e / SHARE][entry_half[e]] | candidate[e];
      share_word[e / SHARE][entry_half[e]]  = share_word[e / SHARE][entry_half[e]]
                                            | ({7{share_winner[e]}} & entry_word[e]);
    end
  end

  // ---- oldest share of each half -------------------------------------------
  // The ages of a share's candidates are kept as a thermometer, bit a set
  // when one of them has age a or less, so that the shares are compared
  // straight from the entries rather than behind the winner multiplexer. A
  // share is oldest when no share of the half is older, and picked when it
  // is also the lowest such share.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      for (int a = 0; a < AGES - 1; a++)
        age_within[e][a] = entry_age[e] <= 4'(a);

    share_within = '0;
    for (int e = 0; e < ENTRIES; e++)
      share_within[e / SHARE][entry_half[e]] = share_within[e / SHARE][entry_half[e]]
                                             | ({(AGES - 1){candidate[e]}} & age_within[e]);

    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < SOURCES; r++)
        for (int s = 0; s < SOURCES; s++)
          share_older[h][r][s] = |(share_within[r][h] & ~share_within[s][h]);

      for (int s = 0; s < SOURCES; s++) begin
        share_pick[s][h]   = share_found[s][h];
        share_oldest[s][h] = share_found[s][h];
        for (int r = 0; r < SOURCES; r++) begin
          if (r != s && (r < s ? share_found[r][h] && !share_older[h][s][r] : share_older[h][r][s]))
            share_pick[s][h] = 1'b0;
          if (r != s && share_older[h][r][s])
            share_oldest[s][h] = 1'b0;
        end
      end
    end
  end

  // ---- winners, picked words and ages --------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      winner[e] = share_winner[e] && share_pick[e / SHARE][entry_half[e]];

    for (int h = 0; h < 2; h++) begin
      found[h]       = 1'b0;
      half_within[h] = '0;
      pick_word[h]   = '0;
      for (int s = 0; s < SOURCES; s++) begin
        found[h]       = found[h] | share_found[s][h];
        half_within[h] = half_within[h] | share_within[s][h];
        pick_word[h]   = pick_word[h] | ({7{share_pick[s][h]}} & share_word[s][h]);
      end

      pick_age[h] = '0;
      if (found[h]) begin
        pick_age[h] = 4'(AGES - 1);
        for (int a = AGES - 2; a >= 0; a--)
          if (half_within[h][a])
            pick_age[h] = 4'(a);
      end
    end
  end

  // An entry is taken with a winner of its word, that is of its half, age
  // and row. A tying entry of an oldest share has the age of the picked
  // word, so only its row is matched, with the row of each share winner of
  // its half beside the second level, which then only selects the match.
  // Ties go to the lower share, so only the entry's own share and the shares
  // below it are matched.
  always_comb begin
    row_match = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      take[e] = 1'b0;
      for (int s = 0; s <= e / SHARE; s++) begin
        row_match[e][s] = share_word[s][entry_half[e]][2:0] == entry_word[e][2:0];
        take[e]         = take[e] | (share_pick[s][entry_half[e]] && row_match[e][s]);
      end
      take[e] = take[e] && share_tie[e] && share_oldest[e / SHARE][entry_half[e]];
    end
  end

endmodule

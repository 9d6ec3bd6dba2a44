// ============================================================================
// ebro_lane_buffer.sv : lane hard-bit buffer with flip queue
// ============================================================================

module ebro_lane_buffer (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    lane_id,
  input  logic                          own_valid,
  input  logic [4:0]                    own_chunk,
  input  logic [3:0]                    own_slot,
  input  logic [2:0]                    own_row,
  input  logic [127:0]                  own_bits,
  output logic                          dec_valid,
  output logic [127:0]                  dec_data,
  input  logic [7:0]                    net_flip_valid,
  input  ebro_pkg::record_t [7:0]       net_flip,
  input  logic [3:0]                    local_flip_valid,
  input  ebro_pkg::record_t [3:0]       local_flip,
  input  logic [11:0]                   race_credit,
  output logic [11:0]                   credit_free,
  output logic [3:0]                    late_count
);

  import ebro_pkg::*;

  localparam int ENTRIES  = QUEUE_DEPTH;
  localparam int SHARE    = QUEUE_SHARE;
  localparam int SOURCES  = 4;
  localparam int INPUTS   = 8 + LOCAL_FLIPS;
  localparam int REQUESTS = 2 + LOCAL_FLIPS;

  typedef struct packed {
    logic [3:0] slot;
    logic [2:0] row;
    logic [6:0] column;
  } entry_t;

  // ==========================================================================
  // Outgoing frame
  // ==========================================================================

  // Chunk, row and slot of the next outgoing read. The first read after a
  // reset is row 0 of chunk -SLOTS, which shares slot 0 with chunk 0.
  logic [4:0] out_chunk;
  logic [2:0] out_row;
  logic [3:0] out_slot;
  logic       advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_chunk <= 5'(32 - SLOTS);
      out_row   <= '0;
      out_slot  <= '0;
    end else if (own_valid) begin
      out_chunk <= own_chunk - 5'(SLOTS) + 5'(own_row == 3'd7);
      out_row   <= own_row + 3'd1;
      if (own_row != 3'd7)
        out_slot <= own_slot;
      else if (own_slot == 4'(SLOTS - 1))
        out_slot <= '0;
      else
        out_slot <= own_slot + 4'd1;
    end
  end

  // Ages count chunks from the next outgoing one, so every age drops by one
  // when the outgoing read leaves row 7.
  assign advance = own_valid && own_row == 3'd7;

  // ==========================================================================
  // Arrivals and late discard
  // ==========================================================================

  // A flip is late when its age from the next outgoing chunk is SLOTS or
  // more, or when its row of the outgoing chunk is read now or was read
  // before. Ages wrap modulo 32, so an age of SLOTS or more is an output
  // chunk. The chunk that is arriving also has age SLOTS once its row 0 is
  // in, and is taken as late because no flip can reach it that early.
  record_t [INPUTS-1:0]        arrival;
  logic [INPUTS-1:0]           arrival_valid;
  logic [INPUTS-1:0][4:0]      arrival_age;
  logic [INPUTS-1:0]           arrival_late;
  logic [INPUTS-1:0]           arrival_accept;
  logic [INPUTS-1:0]           arrival_discard;
  logic [INPUTS-1:0][4:0]      arrival_slot_sum;
  entry_t [INPUTS-1:0]         arrival_entry;
  logic [INPUTS-1:0][3:0]      arrival_next_age;

  assign arrival       = {local_flip, net_flip};
  assign arrival_valid = {local_flip_valid, net_flip_valid};

  always_comb begin
    for (int k = 0; k < INPUTS; k++) begin
      arrival_age[k]     = arrival[k].chunk - out_chunk;
      arrival_late[k]    = (arrival_age[k] >= 5'(SLOTS))
                        || (arrival_age[k] == 5'd0
                            && (arrival[k].row < out_row
                                || (arrival[k].row == out_row && own_valid)));
      arrival_accept[k]  = arrival_valid[k] && !arrival_late[k];
      arrival_discard[k] = arrival_valid[k] && arrival_late[k];

      arrival_slot_sum[k]     = 5'(out_slot) + arrival_age[k];
      arrival_entry[k].row    = arrival[k].row;
      arrival_entry[k].column = arrival[k].pos[6:0];
      if (arrival_slot_sum[k] >= 5'(SLOTS))
        arrival_entry[k].slot = 4'(arrival_slot_sum[k] - 5'(SLOTS));
      else
        arrival_entry[k].slot = 4'(arrival_slot_sum[k]);
      arrival_next_age[k] = 4'(arrival_age[k]) - 4'(advance);
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // Share s takes network slots 2s and 2s+1, then the local flips when s is
  // this lane.
  logic [SOURCES-1:0][REQUESTS-1:0]      request_valid;
  logic [SOURCES-1:0][REQUESTS-1:0][3:0] request_input;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int i = 0; i < 2; i++) begin
        request_valid[s][i] = arrival_valid[2 * s + i];
        request_input[s][i] = 4'(2 * s + i);
      end
      for (int j = 0; j < LOCAL_FLIPS; j++) begin
        request_valid[s][2 + j] = arrival_valid[8 + j] && (lane_id == 2'(s));
        request_input[s][2 + j] = 4'(8 + j);
      end
    end
  end

  // Request i of a share loads the n-th open entry, n being the number of
  // requests ahead of it. Late flips are given an entry too and leave it
  // open, so the grants do not wait for the late check. Credits cover every
  // flip until its arrival cycle, so the open entries always suffice.
  // An entry loads when fewer open entries lie below it than the share has
  // requests, which keeps the grants out of the entry clock gate enables.
  logic [ENTRIES-1:0]                       entry_valid;
  logic [SOURCES-1:0][SHARE-1:0][2:0]       open_below;
  logic [SOURCES-1:0][CREDIT_BITS-1:0]      open_count;
  logic [SOURCES-1:0][2:0]                  request_count;
  logic [ENTRIES-1:0]                       load;
  logic [ENTRIES-1:0]                       insert;
  entry_t [ENTRIES-1:0]                     load_entry;
  logic [ENTRIES-1:0][3:0]                  load_age;
  logic [ENTRIES-1:0][INPUTS-1:0]           load_select;
  logic [SOURCES-1:0]                       share_overflow;

  always_comb begin : allocate
    logic [SHARE-1:0] grant;
    logic [2:0]       ahead;
    for (int s = 0; s < SOURCES; s++) begin
      open_count[s] = '0;
      for (int n = 0; n < SHARE; n++) begin
        open_below[s][n] = '0;
        for (int m = 0; m < n; m++)
          open_below[s][n] = open_below[s][n] + 3'(!entry_valid[SHARE * s + m]);
        open_count[s] = open_count[s] + CREDIT_BITS'(!entry_valid[SHARE * s + n]);
      end

      request_count[s] = '0;
      for (int i = 0; i < REQUESTS; i++)
        request_count[s] = request_count[s] + 3'(request_valid[s][i]);
      for (int n = 0; n < SHARE; n++)
        load[SHARE * s + n] = !entry_valid[SHARE * s + n] && open_below[s][n] < request_count[s];
    end

    insert         = '0;
    load_entry     = '0;
    load_age       = '0;
    load_select    = '0;
    share_overflow = '0;
    for (int s = 0; s < SOURCES; s++) begin
      for (int i = 0; i < REQUESTS; i++) begin
        ahead = '0;
        for (int j = 0; j < i; j++)
          ahead = ahead + 3'(request_valid[s][j]);
        for (int e = 0; e < SHARE; e++)
          grant[e] = request_valid[s][i] && !entry_valid[SHARE * s + e] && open_below[s][e] == ahead;
        if (request_valid[s][i] && CREDIT_BITS'(ahead) >= open_count[s])
          share_overflow[s] = 1'b1;
        for (int e = 0; e < SHARE; e++) begin
          insert[SHARE * s + e]     = insert[SHARE * s + e] | (grant[e] & arrival_accept[request_input[s][i]]);
          load_entry[SHARE * s + e] = load_entry[SHARE * s + e]
                                    | ({$bits(entry_t){grant[e]}} & arrival_entry[request_input[s][i]]);
          load_age[SHARE * s + e]   = load_age[SHARE * s + e]
                                    | ({4{grant[e]}} & arrival_next_age[request_input[s][i]]);
          load_select[SHARE * s + e][request_input[s][i]] = grant[e];
        end
      end
    end
  end

  // ==========================================================================
  // Queue state
  // ==========================================================================

  entry_t [ENTRIES-1:0]        entry;
  logic [ENTRIES-1:0][3:0]     entry_age;
  logic [ENTRIES-1:0]          entry_half;
  logic [ENTRIES-1:0][6:0]     entry_word;
  logic [ENTRIES-1:0][1:0]     entry_block;
  logic [ENTRIES-1:0]          entry_next;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_half[e] = entry[e].column[6];
      entry_word[e] = {entry[e].slot, entry[e].row};
    end
  end

  // ==========================================================================
  // Read-modify-write pick
  // ==========================================================================

  // Words of read-modify-writes started one and two cycles ago
  logic [1:0]                  rmw_q1;
  logic [1:0]                  rmw_q2;
  logic [1:0][6:0]             addr_q1;
  logic [1:0][6:0]             addr_q2;
  logic [1:0][3:0]             age_q1;

  logic [ENTRIES-1:0]          blocked;
  logic [ENTRIES-1:0]          candidate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      blocked[e]   = entry_block[e] != 2'b00;
      candidate[e] = entry_valid[e] && !entry_next[e] && !blocked[e];
    end
  end

  // The pick grows with the square of the entries of a share rather than of
  // the queue.
  logic [ENTRIES-1:0]          winner;
  logic [1:0]                  found;
  logic [1:0][6:0]             pick_word;
  logic [1:0][3:0]             pick_age;
  logic [ENTRIES-1:0]          take;
  logic [1:0]                  rmw_start;

  ebro_lane_pick u_pick (
    .candidate  (candidate),
    .entry_half (entry_half),
    .entry_age  (entry_age),
    .entry_word (entry_word),
    .winner     (winner),
    .found      (found),
    .pick_word  (pick_word),
    .pick_age   (pick_age),
    .take       (take)
  );

  assign rmw_start = own_valid ? 2'b00 : found;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // An outgoing read and a read-modify-write start never share a cycle
  logic [ENTRIES-1:0]          leave;

  assign leave = own_valid ? (entry_valid & entry_next) : take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~leave) | insert;
  end

  // A word is blocked for the two cycles after its read-modify-write starts.
  // Every entry of the word leaves at the start, so only a flip loaded in the
  // start cycle or in the cycle after can meet the block. Its flags are set
  // at the load, which keeps the address compare out of the pick. The flag
  // of an entry in the next outgoing word is registered for the same reason.
  // Both are found for each arrival and then follow its grant. An arrival
  // is matched to a word by age and row, which it has much earlier than
  // its slot.
  logic [2:0]                  out_row_next;
  logic [INPUTS-1:0][1:0]      arrival_block;
  logic [INPUTS-1:0]           arrival_next;
  logic [ENTRIES-1:0][1:0]     load_block;
  logic [ENTRIES-1:0]          load_next;

  always_comb begin
    out_row_next = own_valid ? own_row + 3'd1 : out_row;
    for (int k = 0; k < INPUTS; k++) begin
      arrival_block[k][0] = rmw_start[arrival[k].pos[6]]
                         && pick_age[arrival[k].pos[6]] == 4'(arrival_age[k])
                         && pick_word[arrival[k].pos[6]][2:0] == arrival[k].row;
      arrival_block[k][1] = rmw_q1[arrival[k].pos[6]]
                         && age_q1[arrival[k].pos[6]] == 4'(arrival_age[k])
                         && addr_q1[arrival[k].pos[6]][2:0] == arrival[k].row;
      arrival_next[k]     = arrival_next_age[k] == 4'd0 && arrival[k].row == out_row_next;
    end

    load_block = '0;
    load_next  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < INPUTS; k++) begin
        load_block[e] = load_block[e] | ({2{load_select[e][k]}} & arrival_block[k]);
        load_next[e]  = load_next[e] | (load_select[e][k] & arrival_next[k]);
      end
    end
  end

  // Ages run every cycle, the other fields change only on a load. A flip
  // that arrives with the advance is never of age 0, because that one is late.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (load[e]) begin
        entry_age[e]   <= load_age[e];
        entry_next[e]  <= load_next[e];
        entry_block[e] <= load_block[e];
      end else begin
        entry_age[e]   <= entry_age[e] - 4'(advance);
        entry_next[e]  <= entry_age[e] - 4'(advance) == 4'd0 && entry[e].row == out_row_next;
        entry_block[e] <= {entry_block[e][0], 1'b0};
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    ebro_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= load_entry[e];

    assign entry[e] = stored;
  end

  // ==========================================================================
  // Credits and late count
  // ==========================================================================

  // The credits freed in a cycle, with the lane's race discards of that cycle,
  // are registered here, and the lane sends them on without another stage.
  logic [SOURCES-1:0][3:0]     free_count;
  logic [SOURCES-1:0][3:0]     credit_total;
  logic [SOURCES-1:0][2:0]     credit_send;
  logic [SOURCES-1:0]          pending_next;
  logic [SOURCES-1:0]          pending;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      free_count[s] = 4'(race_credit[3 * s +: 3]);
      for (int e = 0; e < SHARE; e++)
        free_count[s] = free_count[s] + 4'(leave[SHARE * s + e]);
      for (int i = 0; i < 2; i++)
        free_count[s] = free_count[s] + 4'(arrival_discard[2 * s + i]);
      for (int j = 0; j < LOCAL_FLIPS; j++)
        free_count[s] = free_count[s] + 4'(arrival_discard[8 + j] && (lane_id == 2'(s)));
    end

    late_count = '0;
    for (int k = 0; k < INPUTS; k++)
      late_count = late_count + 4'(arrival_discard[k]);
  end

  // A field carries at most seven credits, and the rest wait for the next
  // cycle. A source holds at most a share of credits toward this lane, so
  // no more than one is ever left over and one bit keeps it.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      credit_total[s] = 4'(race_credit[3 * s +: 3]) + 4'(pending[s]);
      for (int i = 0; i < 2; i++)
        credit_total[s] = credit_total[s] + 4'(arrival_discard[2 * s + i]);
      for (int j = 0; j < LOCAL_FLIPS; j++)
        credit_total[s] = credit_total[s] + 4'(arrival_discard[8 + j] && (lane_id == 2'(s)));
      for (int e = 0; e < SHARE; e++)
        credit_total[s] = credit_total[s] + 4'(leave[SHARE * s + e]);
      credit_send[s]  = credit_total[s][3] ? 3'(CREDIT_MAX) : credit_total[s][2:0];
      pending_next[s] = credit_total[s][3] && !credit_total[s][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_free <= '0;
      pending     <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++)
        credit_free[3 * s +: 3] <= credit_send[s];
      pending <= pending_next;
    end
  end

  // ==========================================================================
  // Register file access
  // ==========================================================================

  logic [1:0]                  read_enable;
  logic [1:0][6:0]             read_addr;
  logic [1:0][63:0]            read_data;
  logic [1:0]                  write_enable;
  logic [1:0][63:0]            write_data;
  logic                        own_q1;
  logic                        own_q2;
  logic [127:0]                own_hold;
  logic [127:0]                merged_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      read_enable[h]  = own_valid || rmw_start[h];
      read_addr[h]    = own_valid ? {own_slot, own_row} : pick_word[h];
      write_enable[h] = own_q2 || rmw_q2[h];
      write_data[h]   = own_q2 ? own_hold[64 * h +: 64] : merged_q[64 * h +: 64];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    ebro_hard_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable[h]),
      .read_addr    (read_addr[h]),
      .read_data    (read_data[h]),
      .write_enable (write_enable[h]),
      .write_addr   (addr_q2[h]),
      .write_data   (write_data[h])
    );
  end

  // ---- operation pipeline --------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_q1 <= 1'b0;
      own_q2 <= 1'b0;
      rmw_q1 <= '0;
      rmw_q2 <= '0;
    end else begin
      own_q1 <= own_valid;
      own_q2 <= own_q1;
      rmw_q1 <= rmw_start;
      rmw_q2 <= rmw_q1;
    end
  end

  // The age of a started word holds into the next cycle, because a start
  // never shares a cycle with an advance.
  always_ff @(posedge clk) begin
    addr_q1 <= read_addr;
    addr_q2 <= addr_q1;
    age_q1  <= pick_age;
  end

  // ==========================================================================
  // Flip merge
  // ==========================================================================

  // Entries that left in the read cycle keep their fields one cycle longer,
  // because a freed entry is refilled at the end of a cycle at the earliest.
  // The merge therefore runs beside the register file access.
  logic [ENTRIES-1:0]          keep;
  logic [127:0]                flip_mask;
  logic                        merge_enable;
  logic                        merge_clk;

  // Two entries of one bit cancel, so a bit of the mask is the XOR of the
  // leaving entries that hold its column. Every entry of a word leaves in
  // the same cycle, so no entry of another word can cancel one that leaves.
  // The leaving entries are registered, and the mask is formed beside the
  // register file read, in groups of MASK_GROUP entries: within a group only
  // the highest leaving entry of a column is kept, and only when the group
  // has an odd number of them, so the group's mask is an OR of one-hot
  // columns, and the groups' masks are XORed.
  localparam int MASK_GROUP  = 4;
  localparam int MASK_GROUPS = ENTRIES / MASK_GROUP;

  always_ff @(posedge clk)
    keep <= leave;

  logic [ENTRIES-1:0]          keep_odd;

  always_comb begin : dedupe
    logic same;
    logic later;
    logic parity;
    for (int e = 0; e < ENTRIES; e++) begin
      later  = 1'b0;
      parity = 1'b0;
      for (int f = (e / MASK_GROUP) * MASK_GROUP; f < (e / MASK_GROUP + 1) * MASK_GROUP; f++) begin
        same = keep[f] && entry[f].column == entry[e].column;
        if (f > e)
          later = later | same;
        if (f < e)
          parity = parity ^ same;
      end
      keep_odd[e] = keep[e] && !later && !parity;
    end
  end

  // Each column is decoded in two parts, so that a bit of a group's mask is
  // an OR of products of two one-hot parts.
  logic [ENTRIES-1:0][7:0]            column_high;
  logic [ENTRIES-1:0][15:0]           column_low;
  logic [MASK_GROUPS-1:0][127:0]      group_mask;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      column_high[e] = {7'd0, keep_odd[e]} << entry[e].column[6:4];
      column_low[e]  = 16'd1 << entry[e].column[3:0];
    end

    group_mask = '0;
    for (int g = 0; g < MASK_GROUPS; g++) begin
      for (int b = 0; b < 128; b++) begin
        for (int e = g * MASK_GROUP; e < (g + 1) * MASK_GROUP; e++)
          group_mask[g][b] = group_mask[g][b] | (column_high[e][b / 16] & column_low[e][b % 16]);
      end
    end

    flip_mask = '0;
    for (int g = 0; g < MASK_GROUPS; g++)
      flip_mask = flip_mask ^ group_mask[g];
  end

  assign merge_enable = own_q1 || (|rmw_q1);

  ebro_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (merge_enable),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk)
    merged_q <= {read_data[1], read_data[0]} ^ flip_mask;

  // ==========================================================================
  // Arrival row and output
  // ==========================================================================

  // One hold register is enough because own-row beats of a lane are at least
  // two cycles apart, so it still holds the row when the write is due.
  logic own_clk;

  ebro_clock_gate u_own_gate (
    .clk       (clk),
    .enable    (own_valid),
    .scan_en   (scan_en),
    .gated_clk (own_clk)
  );

  always_ff @(posedge own_clk)
    own_hold <= own_bits;

  // The merge register also carries read-modify-write data, so dec_data is
  // only meaningful while dec_valid is high.
  assign dec_valid = own_q2;
  assign dec_data  = merged_q;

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

  // Checks wait for a known reset, because four-state runs start with every
  // input unknown.

  // ---- inputs --------------------------------------------------------------
  a_beat_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    own_valid |=> !own_valid);

  a_frame : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    own_valid |-> own_chunk == out_chunk + 5'(SLOTS) && own_row == out_row && own_slot == out_slot);

  a_network_flip : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (net_flip_valid & ~{net_flip[7].pos[7], net_flip[6].pos[7], net_flip[5].pos[7], net_flip[4].pos[7],
                        net_flip[3].pos[7], net_flip[2].pos[7], net_flip[1].pos[7], net_flip[0].pos[7]}) == '0);

  // ---- queue ---------------------------------------------------------------
  for (genvar s = 0; s < SOURCES; s++) begin : g_source_check
    a_credit_sum : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      5'(free_count[s]) + 5'(pending[s]) <= 5'(SHARE));

    // ---- credits held or owed for the source -------------------------------
    a_credit_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $countones(entry_valid[SHARE * s +: SHARE] & ~leave[SHARE * s +: SHARE]) + int'(free_count[s])
      + int'(pending[s]) <= SHARE);

    // ---- every credit owed is sent or kept ---------------------------------
    a_credit_spread : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      4'(credit_send[s]) + 4'(pending_next[s]) == credit_total[s]);
  end

  a_share_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    share_overflow == '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    a_entry_age : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      entry_valid[e] |-> 5'(entry_age[e]) < 5'(SLOTS) && !(entry_age[e] == 4'd0 && entry[e].row < out_row));

    a_entry_slot : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      entry_valid[e] |-> 5'(entry[e].slot) == (5'(out_slot) + 5'(entry_age[e])) % 5'(SLOTS));

    a_entry_next : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      entry_valid[e] |-> entry_next[e] == (entry_age[e] == 4'd0 && entry[e].row == out_row));

    a_entry_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      take[e] == (candidate[e] && found[entry_half[e]] && entry_word[e] == pick_word[entry_half[e]]));

    a_entry_block : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      entry_valid[e] |-> blocked[e] == ((rmw_q1[entry_half[e]] && addr_q1[entry_half[e]] == entry_word[e])
                                     || (rmw_q2[entry_half[e]] && addr_q2[entry_half[e]] == entry_word[e])));
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_check
    // ---- one word a pick ---------------------------------------------------
    a_single_winner : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0(winner & (h == 1 ? entry_half : ~entry_half)));

    a_rmw_takes : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rmw_start[h] |-> (take & (h == 1 ? entry_half : ~entry_half)) != '0);

    // ---- one word, one read-modify-write at a time -------------------------
    a_rmw_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rmw_start[h] |-> !(rmw_q1[h] && addr_q1[h] == read_addr[h]) && !(rmw_q2[h] && addr_q2[h] == read_addr[h]));

    // ---- read-modify-write stays in its chunk ------------------------------
    a_rmw_chunk : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      rmw_q2[h] |-> !(own_q1 && addr_q1[h] == addr_q2[h])
                 && !(own_valid && {own_slot, own_row} == addr_q2[h])
                 && !($past(own_q2) && $past(addr_q2[h]) == addr_q2[h])
                 && !($past(own_q2, 2) && $past(addr_q2[h], 2) == addr_q2[h]));
  end

endmodule

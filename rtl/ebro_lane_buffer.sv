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
    logic [4:0] chunk;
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

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [ENTRIES-1:0]          entry_valid;
  entry_t [ENTRIES-1:0]        entry;
  logic [ENTRIES-1:0]          entry_half;
  logic [ENTRIES-1:0][4:0]     entry_age;
  logic [SLOTS-1:0][ENTRIES-1:0] age_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_half[e] = entry[e].column[6];
      entry_age[e]  = entry[e].chunk - out_chunk;
    end
    for (int a = 0; a < SLOTS; a++) begin
      for (int e = 0; e < ENTRIES; e++)
        age_match[a][e] = (entry_age[e] == 5'(a));
    end
  end

  // ==========================================================================
  // Arrivals and late discard
  // ==========================================================================

  // A flip for a chunk at SLOTS or more past the next outgoing one, or for a
  // row of the outgoing chunk at or before the outgoing read, is late.
  record_t [INPUTS-1:0]        arrival;
  logic [INPUTS-1:0]           arrival_valid;
  logic [INPUTS-1:0][4:0]      arrival_age;
  logic [INPUTS-1:0]           arrival_late;
  logic [INPUTS-1:0]           arrival_accept;
  logic [INPUTS-1:0]           arrival_discard;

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
    end
  end

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // Share s takes network slots 2s and 2s+1, then the local flips when s is
  // this lane.
  logic [SOURCES-1:0][REQUESTS-1:0] request_valid;
  entry_t [SOURCES-1:0][REQUESTS-1:0] request_entry;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int i = 0; i < 2; i++) begin
        request_valid[s][i] = arrival_accept[2 * s + i];
        request_entry[s][i] = {arrival[2 * s + i].chunk, arrival[2 * s + i].row, arrival[2 * s + i].pos[6:0]};
      end
      for (int j = 0; j < LOCAL_FLIPS; j++) begin
        request_valid[s][2 + j] = arrival_accept[8 + j] && (lane_id == 2'(s));
        request_entry[s][2 + j] = {local_flip[j].chunk, local_flip[j].row, local_flip[j].pos[6:0]};
      end
    end
  end

  // Each request takes the lowest entry of its share still open
  logic [ENTRIES-1:0]          insert;
  entry_t [ENTRIES-1:0]        insert_entry;
  logic [SOURCES-1:0]          share_overflow;

  always_comb begin : allocate
    logic [SHARE-1:0] open;
    logic [SHARE-1:0] grant;
    insert         = '0;
    insert_entry   = '0;
    share_overflow = '0;
    for (int s = 0; s < SOURCES; s++) begin
      open = ~entry_valid[SHARE * s +: SHARE];
      for (int i = 0; i < REQUESTS; i++) begin
        grant = open & (~open + SHARE'(1));
        if (!request_valid[s][i])
          grant = '0;
        if (request_valid[s][i] && open == '0)
          share_overflow[s] = 1'b1;
        for (int e = 0; e < SHARE; e++) begin
          insert[SHARE * s + e]       = insert[SHARE * s + e] | grant[e];
          insert_entry[SHARE * s + e] = insert_entry[SHARE * s + e] | ({$bits(entry_t){grant[e]}} & request_entry[s][i]);
        end
        open = open & ~grant;
      end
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
  logic [1:0][4:0]             rmw_chunk_q1;
  logic [1:0][4:0]             rmw_chunk_q2;

  logic [ENTRIES-1:0]          next_word;
  logic [ENTRIES-1:0]          blocked;
  logic [ENTRIES-1:0]          eligible;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      next_word[e] = age_match[0][e] && (entry[e].row == out_row);
      blocked[e]   = (rmw_q1[entry_half[e]]
                      && rmw_chunk_q1[entry_half[e]] == entry[e].chunk
                      && addr_q1[entry_half[e]][2:0] == entry[e].row)
                  || (rmw_q2[entry_half[e]]
                      && rmw_chunk_q2[entry_half[e]] == entry[e].chunk
                      && addr_q2[entry_half[e]][2:0] == entry[e].row);
      eligible[e]  = entry_valid[e] && !next_word[e] && !blocked[e];
    end
  end

  // Oldest chunk first, then the lowest entry of that chunk names the word
  logic [1:0][ENTRIES-1:0]     candidate;
  logic [1:0][SLOTS-1:0]       present;
  logic [1:0][SLOTS-1:0]       oldest;
  logic [1:0][ENTRIES-1:0]     contender;
  logic [1:0][ENTRIES-1:0]     winner;
  logic [1:0][ENTRIES-1:0]     take;
  logic [1:0][4:0]             pick_age;
  logic [1:0][2:0]             pick_row;
  logic [1:0][4:0]             pick_chunk;
  logic [1:0][4:0]             slot_sum;
  logic [1:0][3:0]             pick_slot;
  logic [1:0]                  rmw_start;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      candidate[h] = eligible & (h == 1 ? entry_half : ~entry_half);
      for (int a = 0; a < SLOTS; a++)
        present[h][a] = |(candidate[h] & age_match[a]);
      oldest[h] = present[h] & (~present[h] + SLOTS'(1));

      contender[h] = '0;
      pick_age[h]  = '0;
      for (int a = 0; a < SLOTS; a++) begin
        contender[h] = contender[h] | (candidate[h] & age_match[a] & {ENTRIES{oldest[h][a]}});
        pick_age[h]  = pick_age[h] | (5'(a) & {5{oldest[h][a]}});
      end
      winner[h] = contender[h] & (~contender[h] + ENTRIES'(1));

      pick_row[h] = '0;
      for (int e = 0; e < ENTRIES; e++)
        pick_row[h] = pick_row[h] | (entry[e].row & {3{winner[h][e]}});
      for (int e = 0; e < ENTRIES; e++)
        take[h][e] = contender[h][e] && (entry[e].row == pick_row[h]);

      pick_chunk[h] = out_chunk + pick_age[h];
      slot_sum[h]   = 5'(out_slot) + pick_age[h];
      if (slot_sum[h] >= 5'(SLOTS))
        pick_slot[h] = 4'(slot_sum[h] - 5'(SLOTS));
      else
        pick_slot[h] = 4'(slot_sum[h]);
      rmw_start[h] = |present[h] && !own_valid;
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // An outgoing read and a read-modify-write start never share a cycle
  logic [ENTRIES-1:0]          leave;

  assign leave = own_valid ? (entry_valid & next_word) : (take[0] | take[1]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~leave) | insert;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    ebro_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (insert[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= insert_entry[e];

    assign entry[e] = stored;
  end

  // ==========================================================================
  // Credits and late count
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      credit_free[3 * s +: 3] = '0;
      for (int e = 0; e < SHARE; e++)
        credit_free[3 * s +: 3] = credit_free[3 * s +: 3] + 3'(leave[SHARE * s + e]);
      for (int i = 0; i < 2; i++)
        credit_free[3 * s +: 3] = credit_free[3 * s +: 3] + 3'(arrival_discard[2 * s + i]);
      for (int j = 0; j < LOCAL_FLIPS; j++)
        credit_free[3 * s +: 3] = credit_free[3 * s +: 3] + 3'(arrival_discard[8 + j] && (lane_id == 2'(s)));
    end

    late_count = '0;
    for (int k = 0; k < INPUTS; k++)
      late_count = late_count + 4'(arrival_discard[k]);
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
      read_addr[h]    = own_valid ? {own_slot, own_row} : {pick_slot[h], pick_row[h]};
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

  always_ff @(posedge clk) begin
    addr_q1      <= read_addr;
    addr_q2      <= addr_q1;
    rmw_chunk_q1 <= pick_chunk;
    rmw_chunk_q2 <= rmw_chunk_q1;
  end

  // ==========================================================================
  // Flip merge
  // ==========================================================================

  // Entries that left in the read cycle keep their fields one cycle longer,
  // because a freed entry is refilled at the end of a cycle at the earliest.
  // The merge therefore runs beside the register file access.
  logic [ENTRIES-1:0]          leave_q;
  logic [127:0]                flip_mask;
  logic                        merge_enable;
  logic                        merge_clk;

  always_ff @(posedge clk)
    leave_q <= leave;

  always_comb begin
    flip_mask = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int c = 0; c < 128; c++)
        flip_mask[c] = flip_mask[c] ^ (leave_q[e] && entry[e].column == 7'(c));
    end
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

  // ---- inputs --------------------------------------------------------------
  a_beat_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    own_valid |=> !own_valid);

  a_frame : assert property (@(posedge clk) disable iff (!rst_n)
    own_valid |-> own_chunk == out_chunk + 5'(SLOTS) && own_row == out_row && own_slot == out_slot);

  a_network_flip : assert property (@(posedge clk) disable iff (!rst_n)
    (net_flip_valid & ~{net_flip[7].pos[7], net_flip[6].pos[7], net_flip[5].pos[7], net_flip[4].pos[7],
                        net_flip[3].pos[7], net_flip[2].pos[7], net_flip[1].pos[7], net_flip[0].pos[7]}) == '0);

  // ---- queue (R4) ----------------------------------------------------------
  a_share_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    share_overflow == '0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_check
    a_entry_age : assert property (@(posedge clk) disable iff (!rst_n)
      entry_valid[e] |-> entry_age[e] < 5'(SLOTS) && !(entry_age[e] == 5'd0 && entry[e].row < out_row));
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_check
    // ---- one word, one read-modify-write at a time -------------------------
    a_rmw_overlap : assert property (@(posedge clk) disable iff (!rst_n)
      rmw_start[h] |-> !(rmw_q1[h] && addr_q1[h] == read_addr[h]) && !(rmw_q2[h] && addr_q2[h] == read_addr[h]));

    // ---- read-modify-write stays in its chunk (R2) -------------------------
    a_rmw_chunk : assert property (@(posedge clk) disable iff (!rst_n)
      rmw_q2[h] |-> !(own_q1 && addr_q1[h] == addr_q2[h])
                 && !(own_valid && {own_slot, own_row} == addr_q2[h])
                 && !($past(own_q2) && $past(addr_q2[h]) == addr_q2[h])
                 && !($past(own_q2, 2) && $past(addr_q2[h], 2) == addr_q2[h]));
  end

endmodule

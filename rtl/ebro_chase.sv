// ============================================================================
// ebro_chase.sv : Chase partition, stall requests to row corrections
// ============================================================================

module ebro_chase (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_valid,
  input  logic [3:0]   soft_beat,
  input  logic [4:0]   soft_chunk,
  input  logic [767:0] soft_mag,
  input  logic         stall_valid,
  input  logic [1:0]   stall_lane,
  input  logic [4:0]   stall_chunk,
  input  logic [2:0]   stall_row,
  input  logic [16:0]  stall_syndrome,
  output logic         chase_valid,
  output logic [1:0]   chase_lane,
  output logic [4:0]   chase_chunk,
  output logic [2:0]   chase_row,
  output logic [5:0]   chase_flip_valid,
  output logic [47:0]  chase_flip_pos,
  output logic         stat_stall_taken,
  output logic         stat_stall_dropped,
  output logic         stat_no_candidate,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int SLOTS = ebro_pkg::SLOTS;

  // Chains are stitched by the layout flow, which takes the tie off scan_out.
  // The reset bypass of test mode is in the top.
  assign scan_out = '0;

  logic unused_test_inputs;
  assign unused_test_inputs = ^{test_mode, scan_in};

  // ==========================================================================
  // Input register
  // ==========================================================================

  // The chunk number matters only through the slot, and at 16 slots the slot
  // is its low four bits.
  localparam int CHUNK_KEPT = (SLOTS == 16) ? 4 : 5;

  logic                  soft_valid_q;
  logic [3:0]            soft_beat_q;
  logic [CHUNK_KEPT-1:0] soft_chunk_q;
  logic [767:0] soft_mag_q;
  logic         stall_valid_q;
  logic [1:0]   stall_lane_q;
  logic [4:0]   stall_chunk_q;
  logic [2:0]   stall_row_q;
  logic [16:0]  stall_syndrome_q;
  logic         soft_clk;
  logic         stall_clk;

  ebro_clock_gate u_soft_gate (
    .clk       (clk),
    .enable    (soft_valid),
    .scan_en   (scan_en),
    .gated_clk (soft_clk)
  );

  ebro_clock_gate u_stall_gate (
    .clk       (clk),
    .enable    (stall_valid),
    .scan_en   (scan_en),
    .gated_clk (stall_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      soft_valid_q  <= 1'b0;
      stall_valid_q <= 1'b0;
    end
    else begin
      soft_valid_q  <= soft_valid;
      stall_valid_q <= stall_valid;
    end
  end

  always_ff @(posedge soft_clk) begin
    soft_beat_q  <= soft_beat;
    soft_chunk_q <= soft_chunk[CHUNK_KEPT-1:0];
    soft_mag_q   <= soft_mag;
  end

  always_ff @(posedge stall_clk) begin
    stall_lane_q     <= stall_lane;
    stall_chunk_q    <= stall_chunk;
    stall_row_q      <= stall_row;
    stall_syndrome_q <= stall_syndrome;
  end

  // ==========================================================================
  // Buffer slots
  // ==========================================================================

  logic [3:0] beat_slot;
  logic [3:0] request_slot;

  if (SLOTS == 16) begin : g_slot_bits
    logic unused_chunk_bit;
    assign beat_slot    = soft_chunk_q[3:0];
    assign request_slot = stall_chunk_q[3:0];
    assign unused_chunk_bit = soft_chunk[4];
  end
  else begin : g_slot_count
    // Chunk numbers wrap at 32, which is no multiple of SLOTS, so the beat's
    // slot is counted and a request's slot is found from its distance back
    // to the last beat's chunk.
    logic [3:0] last_slot_q;
    logic [4:0] last_chunk_q;
    logic [4:0] distance;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_slot_q  <= 4'(SLOTS - 1);
        last_chunk_q <= 5'd31;
      end
      else if (soft_valid_q) begin
        last_slot_q  <= beat_slot;
        last_chunk_q <= soft_chunk_q[4:0];
      end
    end

    always_comb begin
      beat_slot = last_slot_q;
      if (soft_beat_q == 4'd0)
        beat_slot = (last_slot_q == 4'(SLOTS - 1)) ? 4'd0 : last_slot_q + 4'd1;
    end

    assign distance = last_chunk_q - stall_chunk_q;

    always_comb begin
      if ({1'b0, last_slot_q} >= distance)
        request_slot = last_slot_q - distance[3:0];
      else
        request_slot = 4'(5'(last_slot_q) + 5'(SLOTS) - distance);
    end

    request_in_buffer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      stall_valid_q |-> distance < 5'(SLOTS));
  end

  // ==========================================================================
  // Start and holding register
  // ==========================================================================

  // The engine starts at most once in four cycles, the holding register
  // first. A request that arrives in a start cycle behind a held one moves
  // into the holding register as it empties.
  logic [1:0]  busy_q;
  logic        can_start;
  logic        start;
  logic        request_held;
  logic        request_dropped;

  logic        hold_valid_q;
  logic [1:0]  hold_lane_q;
  logic [4:0]  hold_chunk_q;
  logic [2:0]  hold_row_q;
  logic [16:0] hold_syndrome_q;
  logic [3:0]  hold_slot_q;
  logic        hold_clk;

  assign can_start       = (busy_q == 2'd0);
  assign start           = can_start && (hold_valid_q || stall_valid_q);
  assign request_held    = stall_valid_q && (can_start ? hold_valid_q : !hold_valid_q);
  assign request_dropped = stall_valid_q && !can_start && hold_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= '0;
      hold_valid_q <= 1'b0;
    end
    else begin
      if (start)
        busy_q <= 2'd3;
      else if (busy_q != 2'd0)
        busy_q <= busy_q - 2'd1;
      hold_valid_q <= can_start ? (hold_valid_q && stall_valid_q) : (hold_valid_q || stall_valid_q);
    end
  end

  ebro_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (request_held),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_lane_q     <= stall_lane_q;
    hold_chunk_q    <= stall_chunk_q;
    hold_row_q      <= stall_row_q;
    hold_syndrome_q <= stall_syndrome_q;
    hold_slot_q     <= request_slot;
  end

  logic [1:0]  start_lane;
  logic [4:0]  start_chunk;
  logic [2:0]  start_row;
  logic [16:0] start_syndrome;
  logic [3:0]  start_slot;

  assign start_lane     = hold_valid_q ? hold_lane_q     : stall_lane_q;
  assign start_chunk    = hold_valid_q ? hold_chunk_q    : stall_chunk_q;
  assign start_row      = hold_valid_q ? hold_row_q      : stall_row_q;
  assign start_syndrome = hold_valid_q ? hold_syndrome_q : stall_syndrome_q;
  assign start_slot     = hold_valid_q ? hold_slot_q     : request_slot;

  // ==========================================================================
  // Request context by stage
  // ==========================================================================

  logic [15:0] phase;
  logic [15:1] phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_q <= '0;
    else
      phase_q <= {phase_q[14:1], start};
  end

  assign phase = {phase_q, start};

  logic unused_phase;
  assign unused_phase = ^phase[3:1];

  logic [9:0]  fetch_context_q;
  logic [16:0] fetch_syndrome_q;
  logic [9:0]  select_context_q;
  logic [16:0] select_syndrome_q;
  logic [9:0]  cost_context_q;
  logic [9:0]  out_context_q;
  logic        fetch_context_clk;
  logic        select_context_clk;
  logic        cost_context_clk;
  logic        out_context_clk;

  ebro_clock_gate u_fetch_context_gate (
    .clk       (clk),
    .enable    (phase[0]),
    .scan_en   (scan_en),
    .gated_clk (fetch_context_clk)
  );

  ebro_clock_gate u_select_context_gate (
    .clk       (clk),
    .enable    (phase[4]),
    .scan_en   (scan_en),
    .gated_clk (select_context_clk)
  );

  ebro_clock_gate u_cost_context_gate (
    .clk       (clk),
    .enable    (phase[8]),
    .scan_en   (scan_en),
    .gated_clk (cost_context_clk)
  );

  ebro_clock_gate u_out_context_gate (
    .clk       (clk),
    .enable    (phase[12]),
    .scan_en   (scan_en),
    .gated_clk (out_context_clk)
  );

  always_ff @(posedge fetch_context_clk) begin
    fetch_context_q  <= {start_lane, start_chunk, start_row};
    fetch_syndrome_q <= start_syndrome;
  end

  always_ff @(posedge select_context_clk) begin
    select_context_q  <= fetch_context_q;
    select_syndrome_q <= fetch_syndrome_q;
  end

  always_ff @(posedge cost_context_clk) begin
    cost_context_q <= select_context_q;
  end

  always_ff @(posedge out_context_clk) begin
    out_context_q <= cost_context_q;
  end

  // ==========================================================================
  // Store, selection and engine
  // ==========================================================================

  logic [383:0] row_magnitude;
  logic [383:0] magnitude;
  logic [6:0]   pick_column;
  logic [2:0]   pick_magnitude;
  logic [15:0]  pick_syndrome;
  logic         found;
  logic [5:0]   flip_valid;
  logic [47:0]  flip_pos;

  ebro_mag_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (soft_valid_q),
    .beat_index     (soft_beat_q),
    .beat_slot      (beat_slot),
    .beat_magnitude (soft_mag_q),
    .fetch_start    (start),
    .fetch_slot     (start_slot),
    .fetch_row      ({start_row, start_lane}),
    .row_magnitude  (row_magnitude)
  );

  ebro_chase_select u_select (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (phase[4]),
    .pass           (phase[5] || phase[6] || phase[7]),
    .row_magnitude  (row_magnitude),
    .magnitude      (magnitude),
    .pick_column    (pick_column),
    .pick_magnitude (pick_magnitude),
    .pick_syndrome  (pick_syndrome)
  );

  ebro_chase_engine u_engine (
    .clk            (clk),
    .scan_en        (scan_en),
    .phase          (phase[14:5]),
    .syndrome       (select_syndrome_q),
    .magnitude      (magnitude),
    .pick_column    (pick_column),
    .pick_magnitude (pick_magnitude),
    .pick_syndrome  (pick_syndrome),
    .found          (found),
    .flip_valid     (flip_valid),
    .flip_pos       (flip_pos)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // A request with no valid candidate gives stat_no_candidate in the cycle
  // in which its result would have been valid, 16 cycles after its start.
  logic result_clk;

  ebro_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (phase[15]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_valid        <= 1'b0;
      stat_no_candidate  <= 1'b0;
      stat_stall_taken   <= 1'b0;
      stat_stall_dropped <= 1'b0;
    end
    else begin
      chase_valid        <= phase[15] && found;
      stat_no_candidate  <= phase[15] && !found;
      stat_stall_taken   <= stall_valid_q && !request_dropped;
      stat_stall_dropped <= request_dropped;
    end
  end

  always_ff @(posedge result_clk) begin
    {chase_lane, chase_chunk, chase_row} <= out_context_q;
    chase_flip_valid <= flip_valid;
    chase_flip_pos   <= flip_pos;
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

  // A reset clears the starts before it, so a start is only followed up
  // once CHASE_LAT cycles out of reset lie behind it.
  bit [4:0] since_reset = '0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1)
      since_reset <= '0;
    else if (since_reset != 5'(ebro_pkg::CHASE_LAT))
      since_reset <= since_reset + 5'd1;
  end

  // Every start ends 16 cycles later, as a result or as no candidate.
  result_latency : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(reset_seen, ebro_pkg::CHASE_LAT) && since_reset == 5'(ebro_pkg::CHASE_LAT) |->
    (chase_valid || stat_no_candidate) == $past($past(start, ebro_pkg::CHASE_LAT / 2), ebro_pkg::CHASE_LAT / 2));

endmodule

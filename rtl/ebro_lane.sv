// ============================================================================
// ebro_lane.sv : lane partition, eight rows of every chunk
// ============================================================================

module ebro_lane
  import ebro_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,

  input  logic         soft_valid,
  input  logic [3:0]   soft_beat,
  input  logic [4:0]   soft_chunk,
  input  logic         soft_complete,
  input  logic [255:0] soft_sign,

  output logic         dec_valid,
  output logic [127:0] dec_data,

  output logic [7:0]   flip_out_valid,
  output logic [127:0] flip_out_record,
  input  logic [7:0]   flip_in_valid,
  input  logic [127:0] flip_in_record,
  output logic [11:0]  flip_out_credit,
  input  logic [11:0]  flip_in_credit,

  output logic         stall_valid,
  output logic [4:0]   stall_chunk,
  output logic [2:0]   stall_row,
  output logic [16:0]  stall_syndrome,

  input  logic         chase_valid,
  input  logic [4:0]   chase_chunk,
  input  logic [2:0]   chase_row,
  input  logic [5:0]   chase_flip_valid,
  input  logic [47:0]  chase_flip_pos,

  input  logic         cfg_decode_enable,
  input  logic         cfg_chase_enable,

  output logic [3:0]   stat_corrected,
  output logic [2:0]   stat_uncorrectable,
  output logic [2:0]   stat_held,
  output logic [3:0]   stat_race_drop,
  output logic [3:0]   stat_late_flip,
  output logic         stat_chase_commit,
  output logic         stat_chase_drop,
  output logic [5:0]   stat_chase_cycles,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int WINDOW_ROWS = 8 * WINDOW;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int CLEARS      = DECODERS + 1;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  logic         reset_n;
  logic [1:0]   lane;
  logic         decode_enable;
  logic         chase_enable;

  logic         a_valid;
  logic [3:0]   a_beat;
  logic [4:0]   a_chunk;
  logic         a_complete;
  logic [255:0] a_sign;

  logic [7:0]   in_valid;
  record_t [7:0] in_record;
  logic [11:0]  in_credit;

  logic         chase_result_valid;
  logic [4:0]   chase_result_chunk;
  logic [2:0]   chase_result_row;
  logic [5:0]   chase_result_flip_valid;
  logic [47:0]  chase_result_flip_pos;

  always_ff @(posedge clk) begin
    reset_n            <= rst_n;
    lane               <= lane_id;
    decode_enable      <= cfg_decode_enable;
    chase_enable       <= cfg_chase_enable;
    a_valid            <= soft_valid;
    a_beat             <= soft_beat;
    a_chunk            <= soft_chunk;
    a_complete         <= soft_complete;
    a_sign             <= soft_sign;
    in_valid           <= flip_in_valid;
    in_record          <= flip_in_record;
    in_credit          <= flip_in_credit;
    chase_result_valid <= chase_valid;
  end

  // A Chase result commits in the cycle after its register, so the register
  // holds it until the next result, at least four cycles later.
  logic chase_clk;

  ebro_clock_gate u_chase_gate (
    .clk       (clk),
    .enable    (chase_valid),
    .scan_en   (scan_en),
    .gated_clk (chase_clk)
  );

  always_ff @(posedge chase_clk) begin
    chase_result_chunk      <= chase_chunk;
    chase_result_row        <= chase_row;
    chase_result_flip_valid <= chase_flip_valid;
    chase_result_flip_pos   <= chase_flip_pos;
  end

  // Chains are stitched by the layout flow, which takes the tie off scan_out.
  assign scan_out = '0;

  // ==========================================================================
  // Chunk period frame
  // ==========================================================================

  // The period of a beat starts when its beat 0 is at stage B, so the frame
  // registers load from stage A and hold the frame of the current update.
  // The array takes its own copies of the shift and rotate controls, whose
  // load is some 2,000 multiplexers.
  logic         b_valid;
  logic         b_complete;
  logic         c_valid;
  logic [3:0]   b_beat;
  logic [3:0]   c_beat;
  logic [4:0]   period_chunk;
  logic [2:0]   phase;
  logic [4:0]   update_base;
  logic         period_start;
  logic         array_shift;
  logic         array_rotate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      period_chunk <= '0;
      phase        <= '0;
      period_start <= 1'b0;
      array_shift  <= 1'b0;
      array_rotate <= 1'b0;
    end else begin
      b_valid      <= a_valid;
      period_start <= a_valid && a_beat == 4'd0;
      array_shift  <= a_valid && a_beat == 4'd0;
      array_rotate <= a_valid && !a_beat[0];
      c_valid      <= b_valid;
      if (a_valid && a_beat == 4'd0)
        period_chunk <= a_chunk;
      if (a_valid)
        phase <= a_beat[3:1];
    end
  end

  always_ff @(posedge clk) begin
    b_beat     <= a_beat;
    b_complete <= a_complete;
    c_beat     <= b_beat;
  end

  assign update_base = period_chunk - 5'(WINDOW);

  // Records prepared now are absorbed in the frame of the next cycle.
  logic [4:0] next_base;
  logic [2:0] next_phase;

  assign next_base  = (a_valid && a_beat == 4'd0) ? a_chunk - 5'(WINDOW) : update_base;
  assign next_phase = a_valid ? a_beat[3:1] : phase;

  // ---- complete flags of the window ----------------------------------------
  logic [WINDOW-1:0] window_complete;
  logic              arriving_complete;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_complete   <= '0;
      arriving_complete <= 1'b0;
    end else begin
      if (period_start)
        window_complete <= {arriving_complete, window_complete[WINDOW-1:1]};
      if (b_valid)
        arriving_complete <= b_complete;
    end
  end

  // ---- buffer slot of the chunk at stage A ---------------------------------
  // Chunk 0 after a reset is the one beat 0 without a whole virtual half at
  // chunk number 0, so the counter restarts there and needs no reset.
  logic [SLOT_BITS-1:0] chunk_slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOT_BITS-1:0] own_slot;

  assign next_slot = (chunk_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : chunk_slot + 1'b1;

  always_comb begin
    own_slot = chunk_slot;
    if (a_beat == 4'd0)
      own_slot = (a_chunk == 5'd0 && !a_complete) ? '0 : next_slot;
  end

  always_ff @(posedge clk) begin
    if (a_valid)
      chunk_slot <= own_slot;
  end

  // ---- decoder rotation of the chunk at stage A ----------------------------
  // The first claimant among the decoders is the chunk number modulo
  // DECODERS, counted from reset because 32 is no multiple of three.
  localparam int ROTATION_BITS = $clog2(DECODERS);

  logic [ROTATION_BITS-1:0] chunk_rotation;
  logic [ROTATION_BITS-1:0] own_rotation;
  logic [ROTATION_BITS-1:0] b_rotation;
  logic [ROTATION_BITS-1:0] c_rotation;

  always_comb begin
    own_rotation = chunk_rotation;
    if (a_beat == 4'd0) begin
      if (a_chunk == 5'd0 && !a_complete)
        own_rotation = '0;
      else if (chunk_rotation == ROTATION_BITS'(DECODERS - 1))
        own_rotation = '0;
      else
        own_rotation = chunk_rotation + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid)
      chunk_rotation <= own_rotation;
    b_rotation <= own_rotation;
    c_rotation <= b_rotation;
  end

  // ---- own row of the beat -------------------------------------------------
  logic         own_valid;
  logic [2:0]   own_row;
  logic [127:0] own_bits;

  assign own_valid = a_valid && (a_beat[0] == lane[1]);
  assign own_row   = a_beat[3:1];
  assign own_bits  = lane[0] ? a_sign[255:128] : a_sign[127:0];

  // ==========================================================================
  // Arrival
  // ==========================================================================

  logic [7:0][7:0][16:0] arrival_update;

  ebro_lane_arrival u_arrival (
    .clk       (clk),
    .lane      (lane),
    .valid     (a_valid),
    .parity    (a_beat[0]),
    .own_valid (own_valid),
    .own_bits  (own_bits),
    .sign      (a_sign),
    .update    (arrival_update)
  );

  // ==========================================================================
  // Records from the flip network
  // ==========================================================================

  logic [7:0]            early_discard;
  logic [7:0]            late_discard;
  logic [7:0]            in_live;
  logic [7:0][SLOTS-2:0] hit_position;
  logic [7:0][7:0]       hit_row;
  logic [7:0][16:0]      hit_value;
  logic [7:0]            net_flip_valid;
  record_t [7:0]         net_flip;
  logic [11:0]           race_credit;
  logic [7:0]            race_discard;
  logic [WINDOW_ROWS-1:0] record_hit;

  ebro_race_filter u_race_filter (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .lane       (lane),
    .in_valid   (in_valid),
    .in_record  (in_record),
    .out_valid  (flip_out_valid),
    .out_record (flip_out_record),
    .discard    (early_discard)
  );

  assign in_live = in_valid & ~early_discard;

  ebro_record_merge u_record_merge (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_valid       (in_valid),
    .in_record      (in_record),
    .early_discard  (early_discard),
    .late_discard   (late_discard),
    .next_base      (next_base),
    .next_phase     (next_phase),
    .hit_position   (hit_position),
    .hit_row        (hit_row),
    .value          (hit_value),
    .net_flip_valid (net_flip_valid),
    .net_flip       (net_flip),
    .race_credit    (race_credit),
    .race_discard   (race_discard),
    .row_hit        (record_hit)
  );

  // ==========================================================================
  // Syndrome array
  // ==========================================================================

  logic [CLEARS-1:0][WINDOW-1:0]     clear_position;
  logic [CLEARS-1:0][7:0]            clear_row;
  logic [DECODERS-1:0][16:0]         read_syndrome;

  ebro_syndrome_array u_array (
    .clk            (clk),
    .period_start   (array_shift),
    .rotate         (array_rotate),
    .arrival_update (arrival_update),
    .hit_position   (hit_position),
    .hit_row        (hit_row),
    .value          (hit_value),
    .clear_position (clear_position),
    .clear_row      (clear_row),
    .read_beat      (c_beat),
    .read_syndrome  (read_syndrome)
  );

  // ==========================================================================
  // Decoders and commits
  // ==========================================================================

  logic [3:0]        local_flip_valid;
  record_t [3:0]     local_flip;
  logic [3:0]        corrected_count;
  logic [2:0]        uncorrectable_count;
  logic [2:0]        held_count;
  logic              chase_commit;
  logic              chase_drop;
  logic [5:0]        chase_cycles;

  ebro_lane_commit u_commit (
    .clk                 (clk),
    .rst_n               (reset_n),
    .lane                (lane),
    .decode_enable       (decode_enable),
    .chase_enable        (chase_enable),
    .period_start        (period_start),
    .update_base         (update_base),
    .read_valid          (c_valid),
    .read_beat           (c_beat),
    .read_rotation       (c_rotation),
    .window_complete     (window_complete),
    .read_syndrome       (read_syndrome),
    .record_hit          (record_hit),
    .in_valid            (in_valid),
    .in_live             (in_live),
    .in_record           (in_record),
    .late_discard        (late_discard),
    .chase_valid         (chase_result_valid),
    .chase_chunk         (chase_result_chunk),
    .chase_row           (chase_result_row),
    .chase_flip_valid    (chase_result_flip_valid),
    .chase_flip_pos      (chase_result_flip_pos),
    .credit_return       (in_credit),
    .clear_position      (clear_position),
    .clear_row           (clear_row),
    .flip_out_valid      (flip_out_valid),
    .flip_out_record     (flip_out_record),
    .local_flip_valid    (local_flip_valid),
    .local_flip          (local_flip),
    .stall_valid         (stall_valid),
    .stall_chunk         (stall_chunk),
    .stall_row           (stall_row),
    .stall_syndrome      (stall_syndrome),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .held_count          (held_count),
    .chase_commit        (chase_commit),
    .chase_drop          (chase_drop),
    .chase_cycles        (chase_cycles)
  );

  // ==========================================================================
  // Hard-bit buffer
  // ==========================================================================

  logic [3:0] late_count;

  ebro_lane_buffer u_buffer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .lane_id          (lane),
    .own_valid        (own_valid),
    .own_chunk        (a_chunk),
    .own_slot         (4'(own_slot)),
    .own_row          (own_row),
    .own_bits         (own_bits),
    .dec_valid        (),
    .dec_data         (dec_data),
    .net_flip_valid   (net_flip_valid),
    .net_flip         (net_flip),
    .local_flip_valid (local_flip_valid),
    .local_flip       (local_flip),
    .race_credit      (race_credit),
    .credit_free      (flip_out_credit),
    .late_count       (late_count)
  );

  // The buffer's own copy of the output valid drives its write port, so the
  // port takes a register of its own.
  logic own_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_b     <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      own_b     <= own_valid;
      dec_valid <= own_b;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [3:0] race_count;

  always_comb begin
    race_count = '0;
    for (int k = 0; k < 8; k++)
      race_count = race_count + 4'(race_discard[k]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_corrected     <= '0;
      stat_uncorrectable <= '0;
      stat_held          <= '0;
      stat_race_drop     <= '0;
      stat_late_flip     <= '0;
      stat_chase_commit  <= 1'b0;
      stat_chase_drop    <= 1'b0;
      stat_chase_cycles  <= '0;
    end else begin
      stat_corrected     <= corrected_count;
      stat_uncorrectable <= uncorrectable_count;
      stat_held          <= held_count;
      stat_race_drop     <= race_count;
      stat_late_flip     <= late_count;
      stat_chase_commit  <= chase_commit;
      stat_chase_drop    <= chase_drop;
      stat_chase_cycles  <= chase_cycles;
    end
  end

endmodule

// ============================================================================
// idle_ports.svh : functional ports of each level held idle
// ============================================================================

`ifndef IDLE_PORTS_SVH
`define IDLE_PORTS_SVH

// Clocks, resets, lane_id and the bus ready are left to each bench, and
// the test ports too where a bench shifts.
`define EBRO_LANE_IDLE_PORTS \
    .soft_valid         (1'b0), \
    .soft_beat          (4'd0), \
    .soft_chunk         (5'd0), \
    .soft_complete      (1'b0), \
    .soft_sign          (256'd0), \
    .dec_valid          (), \
    .dec_data           (), \
    .flip_out_valid     (), \
    .flip_out_record    (), \
    .flip_in_valid      (8'd0), \
    .flip_in_record     (128'd0), \
    .flip_out_credit    (), \
    .flip_in_credit     (12'd0), \
    .stall_valid        (), \
    .stall_chunk        (), \
    .stall_row          (), \
    .stall_syndrome     (), \
    .chase_valid        (1'b0), \
    .chase_chunk        (5'd0), \
    .chase_row          (3'd0), \
    .chase_flip_valid   (6'd0), \
    .chase_flip_pos     (48'd0), \
    .cfg_decode_enable  (1'b1), \
    .cfg_chase_enable   (1'b1), \
    .stat_corrected     (), \
    .stat_uncorrectable (), \
    .stat_held          (), \
    .stat_race_drop     (), \
    .stat_late_flip     (), \
    .stat_chase_commit  (), \
    .stat_chase_drop    (), \
    .stat_chase_cycles  ()

`define EBRO_CHASE_IDLE_PORTS \
    .soft_valid         (1'b0), \
    .soft_beat          (4'd0), \
    .soft_chunk         (5'd0), \
    .soft_mag           (768'd0), \
    .stall_valid        (1'b0), \
    .stall_lane         (2'd0), \
    .stall_chunk        (5'd0), \
    .stall_row          (3'd0), \
    .stall_syndrome     (17'd0), \
    .chase_valid        (), \
    .chase_lane         (), \
    .chase_chunk        (), \
    .chase_row          (), \
    .chase_flip_valid   (), \
    .chase_flip_pos     (), \
    .stat_stall_taken   (), \
    .stat_stall_dropped (), \
    .stat_no_candidate  ()

`define EBRO_FEC_IDLE_PORTS \
    .soft_valid    (1'b0), \
    .soft_data     (1024'd0), \
    .dec_valid     (), \
    .dec_data      (), \
    .ahb_hsel      (1'b0), \
    .ahb_haddr     (12'd0), \
    .ahb_htrans    (2'd0), \
    .ahb_hwrite    (1'b0), \
    .ahb_hsize     (3'd2), \
    .ahb_hwdata    (32'd0), \
    .ahb_hrdata    ()

// Test ports off
`define EBRO_TEST_PORTS_OFF \
    .test_mode (1'b0), \
    .scan_en   (1'b0), \
    .scan_in   ('0), \
    .scan_out  ()

`endif

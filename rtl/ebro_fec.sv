// ============================================================================
// ebro_fec.sv : Ebro-FEC decoder top level
// ============================================================================

module ebro_fec
  import ebro_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          soft_valid,
  input  logic [1023:0] soft_data,
  output logic          dec_valid,
  output logic [255:0]  dec_data,
  input  logic          ahb_hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  // Only the CTRL and CLEAR bits are written.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          test_mode,
  input  logic          scan_en,
  // Chains 40 to 43 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0]   scan_out
);

  // ---- resets --------------------------------------------------------------
  logic core_rst_n;
  logic partition_rst_n;
  logic core_ready;
  logic fabric_rst_n;

  // ---- beat at I2 ----------------------------------------------------------
  logic         beat_valid;
  logic [3:0]   soft_beat;
  logic [4:0]   soft_chunk;
  logic         soft_complete;
  logic         soft_delivered;
  logic [255:0] soft_sign;
  logic [767:0] soft_mag;

  // ---- lane ports ----------------------------------------------------------
  logic [3:0]                       lane_dec_valid;
  logic [3:0][127:0]                lane_dec_data;
  logic [3:0][7:0]                  flip_out_valid;
  logic [3:0][7:0][RECORD_BITS-1:0] flip_out_record;
  logic [3:0][7:0]                  flip_in_valid;
  logic [3:0][7:0][RECORD_BITS-1:0] flip_in_record;
  logic [3:0][3:0][2:0]             flip_out_credit;
  logic [3:0][3:0][2:0]             flip_in_credit;
  logic [3:0]                       offer_valid;
  logic [3:0][4:0]                  offer_chunk;
  logic [3:0][2:0]                  offer_row;
  logic [3:0][16:0]                 offer_syndrome;
  logic [3:0]                       chase_valid;
  logic [4:0]                       chase_chunk;
  logic [2:0]                       chase_row;
  logic [5:0]                       chase_flip_valid;
  logic [47:0]                      chase_flip_pos;
  logic [3:0][3:0]                  stat_corrected;
  logic [3:0][2:0]                  stat_uncorrectable;
  logic [3:0][2:0]                  stat_held;
  logic [3:0][3:0]                  stat_race_drop;
  logic [3:0][3:0]                  stat_late_flip;
  logic [3:0]                       stat_chase_commit;
  logic [3:0]                       stat_chase_drop;
  logic [3:0][5:0]                  stat_chase_cycles;

  // ---- Chase ports ---------------------------------------------------------
  logic        stall_valid;
  logic [1:0]  stall_lane;
  logic [4:0]  stall_chunk;
  logic [2:0]  stall_row;
  logic [16:0] stall_syndrome;
  logic        result_valid;
  logic [1:0]  result_lane;
  logic [4:0]  result_chunk;
  logic [2:0]  result_row;
  logic [5:0]  result_flip_valid;
  logic [47:0] result_flip_pos;
  logic        stat_stall_taken;

  // The register map counts neither of these.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        stat_stall_dropped;
  logic        stat_no_candidate;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        result_dropped;

  // ---- register block ------------------------------------------------------
  logic [1:0]  ctrl;
  logic        cfg_decode_enable;
  logic        cfg_chase_enable;
  logic        request;
  logic [3:0]  request_index;
  logic        request_clear;
  logic        acknowledge;
  logic [31:0] holding;

  // ==========================================================================
  // Reset and test control
  // ==========================================================================
  ebro_reset_control u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .core_ready      (core_ready),
    .fabric_rst_n    (fabric_rst_n)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[43:40] = '0;

  // ==========================================================================
  // Input distribution
  // ==========================================================================
  ebro_input_stage u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pin_valid      (soft_valid),
    .pin_data       (soft_data),
    .soft_valid     (beat_valid),
    .soft_beat      (soft_beat),
    .soft_chunk     (soft_chunk),
    .soft_complete  (soft_complete),
    .soft_delivered (soft_delivered),
    .soft_sign      (soft_sign),
    .soft_mag       (soft_mag)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  ebro_lane u_lane0 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .lane_id            (2'd0),
    .soft_valid         (beat_valid),
    .soft_beat          (soft_beat),
    .soft_chunk         (soft_chunk),
    .soft_complete      (soft_complete),
    .soft_sign          (soft_sign),
    .dec_valid          (lane_dec_valid[0]),
    .dec_data           (lane_dec_data[0]),
    .flip_out_valid     (flip_out_valid[0]),
    .flip_out_record    (flip_out_record[0]),
    .flip_in_valid      (flip_in_valid[0]),
    .flip_in_record     (flip_in_record[0]),
    .flip_out_credit    (flip_out_credit[0]),
    .flip_in_credit     (flip_in_credit[0]),
    .stall_valid        (offer_valid[0]),
    .stall_chunk        (offer_chunk[0]),
    .stall_row          (offer_row[0]),
    .stall_syndrome     (offer_syndrome[0]),
    .chase_valid        (chase_valid[0]),
    .chase_chunk        (chase_chunk),
    .chase_row          (chase_row),
    .chase_flip_valid   (chase_flip_valid),
    .chase_flip_pos     (chase_flip_pos),
    .cfg_decode_enable  (cfg_decode_enable),
    .cfg_chase_enable   (cfg_chase_enable),
    .stat_corrected     (stat_corrected[0]),
    .stat_uncorrectable (stat_uncorrectable[0]),
    .stat_held          (stat_held[0]),
    .stat_race_drop     (stat_race_drop[0]),
    .stat_late_flip     (stat_late_flip[0]),
    .stat_chase_commit  (stat_chase_commit[0]),
    .stat_chase_drop    (stat_chase_drop[0]),
    .stat_chase_cycles  (stat_chase_cycles[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  ebro_lane u_lane1 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .lane_id            (2'd1),
    .soft_valid         (beat_valid),
    .soft_beat          (soft_beat),
    .soft_chunk         (soft_chunk),
    .soft_complete      (soft_complete),
    .soft_sign          (soft_sign),
    .dec_valid          (lane_dec_valid[1]),
    .dec_data           (lane_dec_data[1]),
    .flip_out_valid     (flip_out_valid[1]),
    .flip_out_record    (flip_out_record[1]),
    .flip_in_valid      (flip_in_valid[1]),
    .flip_in_record     (flip_in_record[1]),
    .flip_out_credit    (flip_out_credit[1]),
    .flip_in_credit     (flip_in_credit[1]),
    .stall_valid        (offer_valid[1]),
    .stall_chunk        (offer_chunk[1]),
    .stall_row          (offer_row[1]),
    .stall_syndrome     (offer_syndrome[1]),
    .chase_valid        (chase_valid[1]),
    .chase_chunk        (chase_chunk),
    .chase_row          (chase_row),
    .chase_flip_valid   (chase_flip_valid),
    .chase_flip_pos     (chase_flip_pos),
    .cfg_decode_enable  (cfg_decode_enable),
    .cfg_chase_enable   (cfg_chase_enable),
    .stat_corrected     (stat_corrected[1]),
    .stat_uncorrectable (stat_uncorrectable[1]),
    .stat_held          (stat_held[1]),
    .stat_race_drop     (stat_race_drop[1]),
    .stat_late_flip     (stat_late_flip[1]),
    .stat_chase_commit  (stat_chase_commit[1]),
    .stat_chase_drop    (stat_chase_drop[1]),
    .stat_chase_cycles  (stat_chase_cycles[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  ebro_lane u_lane2 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .lane_id            (2'd2),
    .soft_valid         (beat_valid),
    .soft_beat          (soft_beat),
    .soft_chunk         (soft_chunk),
    .soft_complete      (soft_complete),
    .soft_sign          (soft_sign),
    .dec_valid          (lane_dec_valid[2]),
    .dec_data           (lane_dec_data[2]),
    .flip_out_valid     (flip_out_valid[2]),
    .flip_out_record    (flip_out_record[2]),
    .flip_in_valid      (flip_in_valid[2]),
    .flip_in_record     (flip_in_record[2]),
    .flip_out_credit    (flip_out_credit[2]),
    .flip_in_credit     (flip_in_credit[2]),
    .stall_valid        (offer_valid[2]),
    .stall_chunk        (offer_chunk[2]),
    .stall_row          (offer_row[2]),
    .stall_syndrome     (offer_syndrome[2]),
    .chase_valid        (chase_valid[2]),
    .chase_chunk        (chase_chunk),
    .chase_row          (chase_row),
    .chase_flip_valid   (chase_flip_valid),
    .chase_flip_pos     (chase_flip_pos),
    .cfg_decode_enable  (cfg_decode_enable),
    .cfg_chase_enable   (cfg_chase_enable),
    .stat_corrected     (stat_corrected[2]),
    .stat_uncorrectable (stat_uncorrectable[2]),
    .stat_held          (stat_held[2]),
    .stat_race_drop     (stat_race_drop[2]),
    .stat_late_flip     (stat_late_flip[2]),
    .stat_chase_commit  (stat_chase_commit[2]),
    .stat_chase_drop    (stat_chase_drop[2]),
    .stat_chase_cycles  (stat_chase_cycles[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  ebro_lane u_lane3 (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .lane_id            (2'd3),
    .soft_valid         (beat_valid),
    .soft_beat          (soft_beat),
    .soft_chunk         (soft_chunk),
    .soft_complete      (soft_complete),
    .soft_sign          (soft_sign),
    .dec_valid          (lane_dec_valid[3]),
    .dec_data           (lane_dec_data[3]),
    .flip_out_valid     (flip_out_valid[3]),
    .flip_out_record    (flip_out_record[3]),
    .flip_in_valid      (flip_in_valid[3]),
    .flip_in_record     (flip_in_record[3]),
    .flip_out_credit    (flip_out_credit[3]),
    .flip_in_credit     (flip_in_credit[3]),
    .stall_valid        (offer_valid[3]),
    .stall_chunk        (offer_chunk[3]),
    .stall_row          (offer_row[3]),
    .stall_syndrome     (offer_syndrome[3]),
    .chase_valid        (chase_valid[3]),
    .chase_chunk        (chase_chunk),
    .chase_row          (chase_row),
    .chase_flip_valid   (chase_flip_valid),
    .chase_flip_pos     (chase_flip_pos),
    .cfg_decode_enable  (cfg_decode_enable),
    .cfg_chase_enable   (cfg_chase_enable),
    .stat_corrected     (stat_corrected[3]),
    .stat_uncorrectable (stat_uncorrectable[3]),
    .stat_held          (stat_held[3]),
    .stat_race_drop     (stat_race_drop[3]),
    .stat_late_flip     (stat_late_flip[3]),
    .stat_chase_commit  (stat_chase_commit[3]),
    .stat_chase_drop    (stat_chase_drop[3]),
    .stat_chase_cycles  (stat_chase_cycles[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // ==========================================================================
  // Chase partition
  // ==========================================================================
  ebro_chase u_chase (
    .clk                (clk),
    .rst_n              (partition_rst_n),
    .soft_valid         (beat_valid),
    .soft_beat          (soft_beat),
    .soft_chunk         (soft_chunk),
    .soft_mag           (soft_mag),
    .stall_valid        (stall_valid),
    .stall_lane         (stall_lane),
    .stall_chunk        (stall_chunk),
    .stall_row          (stall_row),
    .stall_syndrome     (stall_syndrome),
    .chase_valid        (result_valid),
    .chase_lane         (result_lane),
    .chase_chunk        (result_chunk),
    .chase_row          (result_row),
    .chase_flip_valid   (result_flip_valid),
    .chase_flip_pos     (result_flip_pos),
    .stat_stall_taken   (stat_stall_taken),
    .stat_stall_dropped (stat_stall_dropped),
    .stat_no_candidate  (stat_no_candidate),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32])
  );

  // ==========================================================================
  // Flip network, stall arbitration and scoreboard
  // ==========================================================================
  ebro_flip_network u_flip_network (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .out_valid  (flip_out_valid),
    .out_record (flip_out_record),
    .out_credit (flip_out_credit),
    .in_valid   (flip_in_valid),
    .in_record  (flip_in_record),
    .in_credit  (flip_in_credit)
  );

  ebro_stall_arbiter u_stall_arbiter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .offer_valid    (offer_valid),
    .offer_chunk    (offer_chunk),
    .offer_row      (offer_row),
    .offer_syndrome (offer_syndrome),
    .stall_valid    (stall_valid),
    .stall_lane     (stall_lane),
    .stall_chunk    (stall_chunk),
    .stall_row      (stall_row),
    .stall_syndrome (stall_syndrome)
  );

  ebro_scoreboard u_scoreboard (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .soft_valid        (beat_valid),
    .soft_beat         (soft_beat),
    .soft_chunk        (soft_chunk),
    .result_valid      (result_valid),
    .result_lane       (result_lane),
    .result_chunk      (result_chunk),
    .result_row        (result_row),
    .result_flip_valid (result_flip_valid),
    .result_flip_pos   (result_flip_pos),
    .chase_valid       (chase_valid),
    .chase_chunk       (chase_chunk),
    .chase_row         (chase_row),
    .chase_flip_valid  (chase_flip_valid),
    .chase_flip_pos    (chase_flip_pos),
    .result_dropped    (result_dropped)
  );

  // ==========================================================================
  // Output assembly
  // ==========================================================================
  ebro_output_assembly u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .soft_valid     (beat_valid),
    .soft_delivered (soft_delivered),
    .soft_odd       (soft_beat[0]),
    .lane_valid     (lane_dec_valid),
    .lane_data      (lane_dec_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================
  ebro_ahb_regs u_ahb_regs (
    .hclk          (ahb_hclk),
    .rst_n         (fabric_rst_n),
    .scan_en       (scan_en),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata[1:0]),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .ctrl          (ctrl),
    .core_ready    (core_ready),
    .request       (request),
    .request_index (request_index),
    .request_clear (request_clear),
    .acknowledge   (acknowledge),
    .holding       (holding)
  );

  ebro_core_status u_core_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ctrl               (ctrl),
    .cfg_decode_enable  (cfg_decode_enable),
    .cfg_chase_enable   (cfg_chase_enable),
    .request            (request),
    .request_index      (request_index),
    .request_clear      (request_clear),
    .acknowledge        (acknowledge),
    .holding            (holding),
    .lane_corrected     (stat_corrected),
    .lane_uncorrectable (stat_uncorrectable),
    .lane_held          (stat_held),
    .lane_race_drop     (stat_race_drop),
    .lane_late_flip     (stat_late_flip),
    .lane_chase_commit  (stat_chase_commit),
    .lane_chase_drop    (stat_chase_drop),
    .lane_chase_cycles  (stat_chase_cycles),
    .stall_taken        (stat_stall_taken),
    .result_dropped     (result_dropped),
    .beat               (beat_valid)
  );

endmodule

// ============================================================================
// scan_shift_tb.sv : scan chain flush of one level's netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================

  localparam real PERIOD      = 8.0;
  localparam int  WALK_BITS   = 64;
  localparam int  REPORT_MAX  = 4;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int MAX_LENGTH  = longest();
  localparam int ALTERNATING = WALK_BITS + MAX_LENGTH;
  localparam int CYCLES      = 2 * MAX_LENGTH + WALK_BITS;

  // A walking one whose place differs between chains, then an alternating
  // run as long as the longest chain, then pseudo-random bits.
  function automatic logic pattern(int chain, int index);
    logic [31:0] mix;
    if (index < WALK_BITS)
      return index == 1 + (chain % (WALK_BITS - 1));
    if (index < ALTERNATING)
      return logic'((index + chain) % 2);
    mix = 32'(index) * 32'h9E37_79B1 ^ 32'(chain) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    return mix[7];
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              clk = 1'b0;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  int                port_chains;

  always #(PERIOD / 2) clk = ~clk;

`ifdef LEVEL_ebro_lane
  assign port_chains = 8;

  ebro_lane dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .lane_id            (2'd0),
    .soft_valid         (1'b0),
    .soft_beat          (4'd0),
    .soft_chunk         (5'd0),
    .soft_complete      (1'b0),
    .soft_sign          (256'd0),
    .dec_valid          (),
    .dec_data           (),
    .flip_out_valid     (),
    .flip_out_record    (),
    .flip_in_valid      (8'd0),
    .flip_in_record     (128'd0),
    .flip_out_credit    (),
    .flip_in_credit     (12'd0),
    .stall_valid        (),
    .stall_chunk        (),
    .stall_row          (),
    .stall_syndrome     (),
    .chase_valid        (1'b0),
    .chase_chunk        (5'd0),
    .chase_row          (3'd0),
    .chase_flip_valid   (6'd0),
    .chase_flip_pos     (48'd0),
    .cfg_decode_enable  (1'b1),
    .cfg_chase_enable   (1'b1),
    .stat_corrected     (),
    .stat_uncorrectable (),
    .stat_held          (),
    .stat_race_drop     (),
    .stat_late_flip     (),
    .stat_chase_commit  (),
    .stat_chase_drop    (),
    .stat_chase_cycles  (),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`elsif LEVEL_ebro_chase
  assign port_chains = 8;

  ebro_chase dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .soft_valid         (1'b0),
    .soft_beat          (4'd0),
    .soft_chunk         (5'd0),
    .soft_mag           (768'd0),
    .stall_valid        (1'b0),
    .stall_lane         (2'd0),
    .stall_chunk        (5'd0),
    .stall_row          (3'd0),
    .stall_syndrome     (17'd0),
    .chase_valid        (),
    .chase_lane         (),
    .chase_chunk        (),
    .chase_row          (),
    .chase_flip_valid   (),
    .chase_flip_pos     (),
    .stat_stall_taken   (),
    .stat_stall_dropped (),
    .stat_no_candidate  (),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`elsif LEVEL_ebro_fec
  assign port_chains = 44;

  // Both clocks run from one shift clock, so that chain 43 on the fabric
  // clock shifts with the others.
  ebro_fec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .soft_valid    (1'b0),
    .soft_data     (1024'd0),
    .dec_valid     (),
    .dec_data      (),
    .ahb_hclk      (clk),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  initial $fatal(1, "scan_shift: no level defined");
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  int  errors [CHAINS];
  int  checked [CHAINS];
  int  failed;

  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #1;
    if (port_chains != CHAINS)
      $fatal(1, "scan_shift: %0d chains traced, the level has %0d", CHAINS, port_chains);

    for (int edge_index = 0; edge_index < CYCLES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, edge_index);
      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic expected;
        index = edge_index - LENGTH[chain] + 1;
        if (index < 0)
          continue;
        expected = pattern(chain, index) ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < REPORT_MAX)
            $display("scan_shift: chain %0d edge %0d gives %b, %b expected", chain, edge_index,
                     scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain] + WALK_BITS)
        failed++;
      $display("scan_shift: chain %0d length %0d inverted %0d checked %0d wrong %0d %s", chain,
               LENGTH[chain], INVERTED[chain], checked[chain], errors[chain],
               (errors[chain] == 0 && checked[chain] >= LENGTH[chain] + WALK_BITS) ? "pass" : "FAIL");
    end
    $display("scan_shift: %0d cycles, %0d of %0d chains pass", CYCLES, CHAINS - failed, CHAINS);
    if (failed != 0) begin
      $display("scan_shift: FAIL");
      $error("scan_shift: %0d chains fail", failed);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// reset_x_tb.sv : control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CORE_PERIOD   = 0.941;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real FABRIC_PHASE  = 0.37;
  localparam int  CORE_RESET    = 16;
  localparam int  FABRIC_RESET  = 8;
  localparam int  AFTER_CYCLES  = 64;
  localparam int  ASSERT_DELAY  = 16;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk         = 1'b0;
  logic ahb_hclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic ahb_hresetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) ahb_hclk = ~ahb_hclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

`ifdef LEVEL_ebro_lane
  logic        dec_valid;
  logic [7:0]  flip_out_valid;
  logic [11:0] flip_out_credit;
  logic        stall_valid;
  logic [3:0]  stat_corrected;
  logic [2:0]  stat_uncorrectable;
  logic [2:0]  stat_held;
  logic [3:0]  stat_race_drop;
  logic [3:0]  stat_late_flip;
  logic        stat_chase_commit;
  logic        stat_chase_drop;

  ebro_lane dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_id            (2'd1),
    .soft_valid         (1'b0),
    .soft_beat          (4'd0),
    .soft_chunk         (5'd0),
    .soft_complete      (1'b0),
    .soft_sign          (256'd0),
    .dec_valid          (dec_valid),
    .dec_data           (),
    .flip_out_valid     (flip_out_valid),
    .flip_out_record    (),
    .flip_in_valid      (8'd0),
    .flip_in_record     (128'd0),
    .flip_out_credit    (flip_out_credit),
    .flip_in_credit     (12'd0),
    .stall_valid        (stall_valid),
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
    .stat_corrected     (stat_corrected),
    .stat_uncorrectable (stat_uncorrectable),
    .stat_held          (stat_held),
    .stat_race_drop     (stat_race_drop),
    .stat_late_flip     (stat_late_flip),
    .stat_chase_commit  (stat_chase_commit),
    .stat_chase_drop    (stat_chase_drop),
    .stat_chase_cycles  (),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           ()
  );

  // Record, stall and Chase-time fields are qualified by their valid.
  task automatic check_core();
    check("dec_valid",          $isunknown(dec_valid));
    check("flip_out_valid",     $isunknown(flip_out_valid));
    check("flip_out_credit",    $isunknown(flip_out_credit));
    check("stall_valid",        $isunknown(stall_valid));
    check("stat_corrected",     $isunknown(stat_corrected));
    check("stat_uncorrectable", $isunknown(stat_uncorrectable));
    check("stat_held",          $isunknown(stat_held));
    check("stat_race_drop",     $isunknown(stat_race_drop));
    check("stat_late_flip",     $isunknown(stat_late_flip));
    check("stat_chase_commit",  $isunknown(stat_chase_commit));
    check("stat_chase_drop",    $isunknown(stat_chase_drop));
  endtask

  task automatic check_fabric();
  endtask

  localparam bit HAS_FABRIC = 1'b0;

`elsif LEVEL_ebro_chase
  logic chase_valid;
  logic stat_stall_taken;
  logic stat_stall_dropped;
  logic stat_no_candidate;

  ebro_chase dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .soft_valid         (1'b0),
    .soft_beat          (4'd0),
    .soft_chunk         (5'd0),
    .soft_mag           (768'd0),
    .stall_valid        (1'b0),
    .stall_lane         (2'd0),
    .stall_chunk        (5'd0),
    .stall_row          (3'd0),
    .stall_syndrome     (17'd0),
    .chase_valid        (chase_valid),
    .chase_lane         (),
    .chase_chunk        (),
    .chase_row          (),
    .chase_flip_valid   (),
    .chase_flip_pos     (),
    .stat_stall_taken   (stat_stall_taken),
    .stat_stall_dropped (stat_stall_dropped),
    .stat_no_candidate  (stat_no_candidate),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (8'd0),
    .scan_out           ()
  );

  // The result fields are qualified by chase_valid.
  task automatic check_core();
    check("chase_valid",        $isunknown(chase_valid));
    check("stat_stall_taken",   $isunknown(stat_stall_taken));
    check("stat_stall_dropped", $isunknown(stat_stall_dropped));
    check("stat_no_candidate",  $isunknown(stat_no_candidate));
  endtask

  task automatic check_fabric();
  endtask

  localparam bit HAS_FABRIC = 1'b0;

`elsif LEVEL_ebro_fec
  logic dec_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // The bus is idle, and this block owns its ready.
  ebro_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_valid    (1'b0),
    .soft_data     (1024'd0),
    .dec_valid     (dec_valid),
    .dec_data      (),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (44'd0),
    .scan_out      ()
  );

  // The partitions' control outputs are checked at their ports as well,
  // behind the top's own reset path.
  `define CHECK_LANE(lane) \
    check(`"lane.dec_valid`",          $isunknown(dut.lane.dec_valid)); \
    check(`"lane.flip_out_valid`",     $isunknown(dut.lane.flip_out_valid)); \
    check(`"lane.flip_out_credit`",    $isunknown(dut.lane.flip_out_credit)); \
    check(`"lane.stall_valid`",        $isunknown(dut.lane.stall_valid)); \
    check(`"lane.stat_corrected`",     $isunknown(dut.lane.stat_corrected)); \
    check(`"lane.stat_uncorrectable`", $isunknown(dut.lane.stat_uncorrectable)); \
    check(`"lane.stat_held`",          $isunknown(dut.lane.stat_held)); \
    check(`"lane.stat_race_drop`",     $isunknown(dut.lane.stat_race_drop)); \
    check(`"lane.stat_late_flip`",     $isunknown(dut.lane.stat_late_flip)); \
    check(`"lane.stat_chase_commit`",  $isunknown(dut.lane.stat_chase_commit)); \
    check(`"lane.stat_chase_drop`",    $isunknown(dut.lane.stat_chase_drop));

  // dec_data and ahb_hrdata are qualified by dec_valid and the data phase.
  task automatic check_core();
    check("dec_valid", $isunknown(dec_valid));
    `CHECK_LANE(u_lane0)
    `CHECK_LANE(u_lane1)
    `CHECK_LANE(u_lane2)
    `CHECK_LANE(u_lane3)
    check("u_chase.chase_valid",        $isunknown(dut.u_chase.chase_valid));
    check("u_chase.stat_stall_taken",   $isunknown(dut.u_chase.stat_stall_taken));
    check("u_chase.stat_stall_dropped", $isunknown(dut.u_chase.stat_stall_dropped));
    check("u_chase.stat_no_candidate",  $isunknown(dut.u_chase.stat_no_candidate));
  endtask

  task automatic check_fabric();
    check("ahb_hreadyout", $isunknown(ahb_hreadyout));
    check("ahb_hresp",     $isunknown(ahb_hresp));
  endtask

  localparam bit HAS_FABRIC = 1'b1;

`else
  task automatic check_core();
  endtask

  task automatic check_fabric();
  endtask

  localparam bit HAS_FABRIC = 1'b0;

  initial $fatal(1, "reset_x: no level defined");
`endif

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    unknown_count [string];
  int    check_count   [string];
  string first_seen    [string];
  bit    core_checking;
  bit    fabric_checking;
  int    core_cycle;
  int    fabric_cycle;
  string phase;

  int    start_unknown;
  bit    at_start;

  function automatic void check(string name, bit unknown);
    if (at_start) begin
      start_unknown += unknown;
      return;
    end
    check_count[name]++;
    if (!unknown)
      return;
    if (!unknown_count.exists(name))
      first_seen[name] = phase;
    unknown_count[name]++;
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      phase = $sformatf("core cycle %0d", core_cycle);
      check_core();
      core_cycle++;
    end
  end

  always @(negedge ahb_hclk) begin
    if (fabric_checking) begin
      phase = $sformatf("fabric cycle %0d", fabric_cycle);
      check_fabric();
      fabric_cycle++;
    end
  end

  // The Chase result_latency assertion compares with start 16 cycles back,
  // which after a minimum-length reset is the cycle before the partition
  // reset took effect, where start is still X. It is held off until the
  // look-back lies inside the reset.
`ifdef RESET_X_RTL
  initial begin
    $assertoff(0, dut.u_chase.result_latency);
    wait (core_cycle == ASSERT_DELAY);
    $asserton(0, dut.u_chase.result_latency);
  end
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Each reset is held for its minimum length and released a tenth of a
  // period after an edge. Checking starts at the last edge of the reset.
  initial begin
    // The outputs must be unknown before the first edge, or the run proves
    // nothing.
    #(CORE_PERIOD / 4);
    at_start = 1'b1;
    check_core();
    check_fabric();
    at_start = 1'b0;

    fork
      begin
        repeat (CORE_RESET - 1) @(posedge clk);
        #(CORE_PERIOD / 10) rst_n = 1'b1;
        core_checking = 1'b1;
        repeat (AFTER_CYCLES) @(posedge clk);
      end
      begin
        repeat (FABRIC_RESET) @(posedge ahb_hclk);
        #(FABRIC_PERIOD / 10) ahb_hresetn = 1'b1;
        fabric_checking = HAS_FABRIC;
      end
    join
    @(negedge clk);
    core_checking   = 1'b0;
    fabric_checking = 1'b0;

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------
    if (check_count.num() == 0)
      $fatal(1, "reset_x: no output was checked");
    if (start_unknown == 0)
      $fatal(1, "reset_x: no output was unknown at the start");
    $display("reset_x: %0d outputs unknown before the first edge", start_unknown);
    foreach (check_count[name]) begin
      if (unknown_count.exists(name))
        $display("reset_x: %s unknown in %0d of %0d checks, first at %s FAIL", name,
                 unknown_count[name], check_count[name], first_seen[name]);
      else
        $display("reset_x: %s known in %0d checks pass", name, check_count[name]);
    end
    $display("reset_x: %0d core cycles, %0d fabric cycles, %0d of %0d outputs known", core_cycle,
             fabric_cycle, check_count.num() - unknown_count.num(), check_count.num());
    if (unknown_count.num() != 0) begin
      $display("reset_x: FAIL");
      $error("reset_x: %0d outputs unknown after reset", unknown_count.num());
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule

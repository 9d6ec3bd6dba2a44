// ============================================================================
// reset_x_tb.sv : control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps
`include "idle_ports.svh"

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

  // Record, stall and Chase-time fields are qualified by their valid. At the
  // top the partitions' outputs are checked at their ports as well, behind
  // the top's own reset path.
  `define CHECK_LANE(path, prefix) \
    check({prefix, "dec_valid"},          $isunknown(path.dec_valid)); \
    check({prefix, "flip_out_valid"},     $isunknown(path.flip_out_valid)); \
    check({prefix, "flip_out_credit"},    $isunknown(path.flip_out_credit)); \
    check({prefix, "stall_valid"},        $isunknown(path.stall_valid)); \
    check({prefix, "stat_corrected"},     $isunknown(path.stat_corrected)); \
    check({prefix, "stat_uncorrectable"}, $isunknown(path.stat_uncorrectable)); \
    check({prefix, "stat_held"},          $isunknown(path.stat_held)); \
    check({prefix, "stat_race_drop"},     $isunknown(path.stat_race_drop)); \
    check({prefix, "stat_late_flip"},     $isunknown(path.stat_late_flip)); \
    check({prefix, "stat_chase_commit"},  $isunknown(path.stat_chase_commit)); \
    check({prefix, "stat_chase_drop"},    $isunknown(path.stat_chase_drop));

  `define CHECK_CHASE(path, prefix) \
    check({prefix, "chase_valid"},        $isunknown(path.chase_valid)); \
    check({prefix, "stat_stall_taken"},   $isunknown(path.stat_stall_taken)); \
    check({prefix, "stat_stall_dropped"}, $isunknown(path.stat_stall_dropped)); \
    check({prefix, "stat_no_candidate"},  $isunknown(path.stat_no_candidate));

`ifdef LEVEL_ebro_lane
  ebro_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_id   (2'd1),
    `EBRO_LANE_IDLE_PORTS,
    `EBRO_TEST_PORTS_OFF
  );

  task automatic check_core();
    `CHECK_LANE(dut, "")
  endtask

  task automatic check_fabric();
  endtask

  localparam bit HAS_FABRIC = 1'b0;

`elsif LEVEL_ebro_chase
  ebro_chase dut (
    .clk       (clk),
    .rst_n     (rst_n),
    `EBRO_CHASE_IDLE_PORTS,
    `EBRO_TEST_PORTS_OFF
  );

  task automatic check_core();
    `CHECK_CHASE(dut, "")
  endtask

  task automatic check_fabric();
  endtask

  localparam bit HAS_FABRIC = 1'b0;

`elsif LEVEL_ebro_fec
  logic ahb_hreadyout;
  logic ahb_hresp;

  // The bus is idle, and this block owns its ready.
  ebro_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    `EBRO_FEC_IDLE_PORTS,
    `EBRO_TEST_PORTS_OFF
  );

  // dec_data and ahb_hrdata are qualified by dec_valid and the data phase.
  task automatic check_core();
    check("dec_valid", $isunknown(dut.dec_valid));
    `CHECK_LANE(dut.u_lane0, "u_lane0.")
    `CHECK_LANE(dut.u_lane1, "u_lane1.")
    `CHECK_LANE(dut.u_lane2, "u_lane2.")
    `CHECK_LANE(dut.u_lane3, "u_lane3.")
    `CHECK_CHASE(dut.u_chase, "u_chase.")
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

// ============================================================================
// scan_shift_tb.sv : scan chain flush of one level's netlist
// ============================================================================

`timescale 1ns/1ps
`include "idle_ports.svh"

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
    .clk       (clk),
    .rst_n     (1'b1),
    .lane_id   (2'd0),
    `EBRO_LANE_IDLE_PORTS,
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif LEVEL_ebro_chase
  assign port_chains = 8;

  ebro_chase dut (
    .clk       (clk),
    .rst_n     (1'b1),
    `EBRO_CHASE_IDLE_PORTS,
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif LEVEL_ebro_fec
  assign port_chains = 44;

  // Both clocks run from one shift clock, so that chain 43 on the fabric
  // clock shifts with the others.
  ebro_fec dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ahb_hclk      (clk),
    .ahb_hresetn   (1'b1),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    `EBRO_FEC_IDLE_PORTS,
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

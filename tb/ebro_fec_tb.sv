// ============================================================================
// ebro_fec_tb.sv : self-checking top-level testbench of ebro_fec
// ============================================================================

`timescale 1ns/1ps

module ebro_fec_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_CYCLES        = 16384;
  localparam int HISTORY           = 65536;
  localparam int REG_COUNT         = 14;
  localparam int OUTPUT_LATENCY    = 6;
  localparam int CORE_RESET_MIN    = 16;
  localparam int FABRIC_RESET_MIN  = 8;
  localparam int BEHIND_CORE_RESET = 23;
  localparam int CHASE_LIMIT       = 40;
  localparam int DRAIN_CYCLES      = 48;
  localparam int COUNTER_LAG       = 8;
  localparam int AHB_TIMEOUT       = 64;
  localparam int REPORT_LIMIT      = 12;

  localparam logic [31:0] ID_VALUE   = 32'h4542_5246;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CHASE_MAX     = 12'h00C;
  localparam logic [11:0] ADDR_CORRECTED     = 12'h010;
  localparam logic [11:0] ADDR_STALLS        = 12'h01C;
  localparam logic [11:0] ADDR_CHASE_COMMITS = 12'h020;
  localparam logic [11:0] ADDR_CHASE_DROPS   = 12'h024;
  localparam logic [11:0] ADDR_BEATS         = 12'h030;
  localparam logic [11:0] ADDR_CLEAR         = 12'h034;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic          soft_valid;
  logic [1023:0] soft_data;
  logic          dec_valid;
  logic [255:0]  dec_data;
  logic          ahb_hclk;
  logic          ahb_hresetn;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          test_mode;
  logic          scan_en;
  logic [43:0]   scan_in;
  logic [43:0]   scan_out;

  // Another subordinate owns the data phase of a transfer that does not
  // select the block, and then drives the bus ready itself.
  logic other_owner;
  logic other_ready;

  assign ahb_hready = other_owner ? other_ready : ahb_hreadyout;

  ebro_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_valid    (soft_valid),
    .soft_data     (soft_data),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  string case_name;
  string next_case;
  string case_dir;
  real   core_period;
  real   fabric_period;
  real   core_drive;
  real   fabric_drive;
  int    failures;
  int    messages;
  int    data_reports;
  int    watchdog_cycles;

  // sizes read from STATUS
  int    decoders;
  int    slots;
  int    output_threshold;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [1027:0] in_mem   [0:MAX_CYCLES];
  logic [259:0]  out_mem  [0:MAX_CYCLES];
  logic [31:0]   regs_mem [0:REG_COUNT-1];
  logic [31:0]   cfg_mem  [0:0];
  int            stream_length;
  logic [31:0]   case_cfg;

  // ==========================================================================
  // Pin history, core side
  // ==========================================================================

  int   core_edges;
  real  core_edge_ns;
  int   last_fall;
  int   last_rise;
  bit   fall_seen;
  bit   in_reset;
  int   high_edges;
  int   beats_since_reset;
  int   beats_total;
  int   core_falls;
  int   core_rises;
  bit   [OUTPUT_LATENCY:0] due;
  int   stream_pos;
  int   edge_pos;
  int   beat_count_history [0:HISTORY-1];
  int   beat_total_history [0:HISTORY-1];
  bit   expect_zero;

  // output statistics of the case stream
  int   valid_count;
  int   first_valid;
  int   last_valid;
  real  first_valid_ns;
  real  last_valid_ns;
  int   data_mismatch_cycles;
  int   valid_mismatch_cycles;
  int   rule_disagreements;

  // ==========================================================================
  // Pin history, fabric side
  // ==========================================================================

  int   fabric_low_edges;
  int   fabric_resets;
  int   fabric_releases;

  // Rising edges of ahb_hclk, numbered from 1, and the first edge that
  // samples ahb_hresetn low (fall) and high again (rise) in the last pulse.
  int   fabric_edges;
  int   fabric_fall_edge;
  int   fabric_rise_edge;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    messages++;
    if (messages <= 60)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_edges);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  endtask

  function automatic string reg_name(input int index);
    case (index)
      0:       return "ID";
      1:       return "CTRL";
      2:       return "STATUS";
      3:       return "CHASE_MAX";
      4:       return "CORRECTED";
      5:       return "UNCORRECTABLE";
      6:       return "HELD";
      7:       return "STALLS";
      8:       return "CHASE_COMMITS";
      9:       return "CHASE_DROPS";
      10:      return "RACE_DROPS";
      11:      return "LATE_FLIPS";
      12:      return "BEATS";
      13:      return "CLEAR";
      default: return "UNMAPPED";
    endcase
  endfunction

  function automatic bit core_domain(input logic [11:0] addr);
    return addr >= ADDR_CHASE_MAX && addr < ADDR_CLEAR;
  endfunction

  // ==========================================================================
  // Core side monitors
  // ==========================================================================

  // Record the pins at every rising edge. A beat at edge e is due at the
  // output after edge e + 6 once SLOTS chunks have arrived since reset.
  always @(posedge clk) begin : core_pins
    bit beat;
    beat = 1'b0;
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        last_fall = core_edges;
        fall_seen = 1'b1;
      end
      in_reset          = 1'b1;
      high_edges        = 0;
      beats_since_reset = 0;
    end else begin
      if (in_reset)
        last_rise = core_edges;
      in_reset = 1'b0;
      if (high_edges < 1000000)
        high_edges++;
      beat = (soft_valid === 1'b1);
    end
    due = {due[OUTPUT_LATENCY-1:0], beat && (beats_since_reset >= output_threshold)};
    if (beat) begin
      beats_since_reset++;
      beats_total++;
    end
    beat_count_history[core_edges % HISTORY] = beats_since_reset;
    beat_total_history[core_edges % HISTORY] = beats_total;
    edge_pos = stream_pos;
    core_edges++;
    core_edge_ns = $realtime;
  end

  function automatic bit judging();
    return fall_seen && (core_edges - 1 - last_fall >= CORE_RESET_MIN);
  endfunction

  // Outputs are compared after the reset has acted, never in the first 16
  // cycles after rst_n falls, because the specification gives no cycle at
  // which the reset reaches the output stages.
  always @(negedge clk) begin : core_outputs
    logic [259:0] expected;
    logic [255:0] difference;
    if (judging()) begin

      // latency rule at the ports
      if (dec_valid !== due[OUTPUT_LATENCY]) begin
        valid_mismatch_cycles++;
        if (valid_mismatch_cycles <= REPORT_LIMIT)
          fail($sformatf("cycle %0d: dec_valid %b, rule gives %b (beats since reset %0d)",
                         core_edges - 1, dec_valid, due[OUTPUT_LATENCY], beats_since_reset));
        else
          failures++;
      end

      // case file
      if (edge_pos >= 0) begin
        expected = out_mem[edge_pos + 1];
        if (expected[256] !== due[OUTPUT_LATENCY]) begin
          rule_disagreements++;
          if (rule_disagreements <= 4)
            fail($sformatf("stream cycle %0d: case file dec_valid %b, latency rule gives %b",
                           edge_pos, expected[256], due[OUTPUT_LATENCY]));
          else
            failures++;
        end
        if (expected[256] === 1'b1 && dec_valid === 1'b1 && dec_data !== expected[255:0]) begin
          difference = dec_data ^ expected[255:0];
          data_mismatch_cycles++;
          failures++;
          for (int bit_index = 0; bit_index < 256; bit_index++)
            if (difference[bit_index] !== 1'b0 && data_reports < REPORT_LIMIT) begin
              data_reports++;
              $display("MISMATCH stream cycle %0d word %0d bit %0d (row %0d column %0d): got %b expected %b",
                       edge_pos, bit_index / 32, bit_index % 32, bit_index / 128, bit_index % 128,
                       dec_data[bit_index], expected[bit_index]);
            end
        end
        if (dec_valid === 1'b1) begin
          if (valid_count == 0) begin
            first_valid    = edge_pos;
            first_valid_ns = $realtime;
          end
          valid_count++;
          last_valid    = edge_pos;
          last_valid_ns = $realtime;
        end
      end else if (expect_zero && dec_valid === 1'b1 && dec_data !== '0) begin
        data_mismatch_cycles++;
        if (data_mismatch_cycles <= REPORT_LIMIT)
          fail($sformatf("cycle %0d: zero stream decoded to %h", core_edges - 1, dec_data));
        else
          failures++;
      end
    end
  end

  // ==========================================================================
  // Fabric side monitor
  // ==========================================================================

  always @(posedge ahb_hclk) begin : fabric_pins
    fabric_edges++;
    if (ahb_hresetn !== 1'b1) begin
      if (fabric_low_edges == 0)
        fabric_fall_edge = fabric_edges;
      fabric_low_edges++;
    end else begin
      if (fabric_low_edges != 0)
        fabric_rise_edge = fabric_edges;
      fabric_low_edges = 0;
    end
  end

  // The register block is in reset from the fall of the pin, and only the
  // second cycle of an ERROR response may show ahb_hreadyout high then. The
  // flops behind that response have no reset, so both outputs are left
  // unjudged before the second rising edge.
  logic hresp_last;
  logic hreadyout_last;

  always @(negedge ahb_hclk) begin : fabric_reset_ready
    bit error_second;
    error_second = ahb_hresp === 1'b1 && hresp_last === 1'b1 && hreadyout_last === 1'b0;
    if (fabric_edges >= 2 && ahb_hresetn === 1'b0 &&
        (ahb_hreadyout !== 1'b0 || $isunknown(ahb_hresp)) &&
        !(ahb_hreadyout === 1'b1 && error_second))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b while ahb_hresetn is low, after ahb_hreadyout %b ahb_hresp %b",
                     ahb_hreadyout, ahb_hresp, hreadyout_last, hresp_last));
    hresp_last     = ahb_hresp;
    hreadyout_last = ahb_hreadyout;
  end

  // ==========================================================================
  // Clock and pin helpers
  // ==========================================================================

  task automatic core_sync();
    @(posedge clk);
    #(core_drive);
  endtask

  task automatic fabric_sync();
    @(posedge ahb_hclk);
    #(fabric_drive);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #(core_drive);
  endtask

  // random point of the cycle after the drive point, clear of the next edge
  function automatic real core_phase();
    return (core_period - core_drive - 0.05) * $urandom_range(0, 1000) / 1000.0;
  endfunction

  function automatic real fabric_phase();
    return (fabric_period - fabric_drive - 0.05) * $urandom_range(0, 1000) / 1000.0;
  endfunction

  // Hold ahb_hresetn low over exactly `edges` rising edges of ahb_hclk,
  // asserting and releasing it at random phases.
  task automatic fabric_reset_pulse(input int edges);
    #(fabric_phase());
    ahb_hresetn = 1'b0;
    fabric_resets++;
    repeat (edges) @(posedge ahb_hclk);
    #(fabric_drive + fabric_phase());
    ahb_hresetn = 1'b1;
    fabric_releases++;
  endtask

  // ==========================================================================
  // Core traffic
  // ==========================================================================

  // Play the case from line 1. The caller is at a drive point. rst_n
  // changes at a random phase of its cycle.
  task automatic play_case();
    logic [1027:0] line;
    for (int k = 0; k < stream_length; k++) begin
      line       = in_mem[k + 1];
      soft_valid = line[1024];
      soft_data  = line[1023:0];
      stream_pos = k;
      if (line[1025] !== rst_n) begin
        #(core_phase());
        rst_n = line[1025];
        if (rst_n)
          core_rises++;
        else
          core_falls++;
      end
      @(posedge clk);
      #(core_drive);
    end
    soft_valid = 1'b0;
    soft_data  = '0;
    stream_pos = -1;
  endtask

  // Own traffic after or instead of a case: all-zero beats (a codeword)
  // while enabled, and rst_n pulses on request. soft_valid follows the
  // demapper rule around every reset.
  bit traffic_on;
  bit traffic_stop;
  int pulse_request;
  int pulse_left;

  task automatic traffic_loop();
    while (!traffic_stop) begin
      if (pulse_request > 0 && pulse_left == 0) begin
        pulse_left    = pulse_request;
        pulse_request = 0;
        soft_valid    = 1'b0;
        #(core_phase());
        rst_n = 1'b0;
        core_falls++;
      end else if (pulse_left > 0) begin
        soft_valid = 1'b0;
        pulse_left--;
        if (pulse_left == 0) begin
          #(core_phase());
          rst_n = 1'b1;
          core_rises++;
        end
      end else begin
        soft_valid = traffic_on && rst_n === 1'b1 && high_edges >= 2;
        soft_data  = '0;
      end
      @(posedge clk);
      #(core_drive);
    end
    soft_valid = 1'b0;
  endtask

  // Own traffic in the background, stopped by traffic_stop.
  task automatic start_traffic();
    traffic_on   = 1'b1;
    traffic_stop = 1'b0;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic core_reset_pulse(input int cycles);
    pulse_request = cycles;
    wait (pulse_left > 0);
    wait (pulse_left == 0);
    core_sync();
  endtask

  // ==========================================================================
  // AHB-Lite manager
  // ==========================================================================

  typedef struct packed {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  other_waits;
  } transfer_t;

  localparam int XFER_MAX = 32;

  transfer_t   xfer       [0:XFER_MAX-1];
  logic [31:0] xfer_rdata [0:XFER_MAX-1];
  logic        xfer_error [0:XFER_MAX-1];
  // ahb_hresp high in a cycle with ahb_hready low before the response
  bit          xfer_error_first [0:XFER_MAX-1];
  bit          xfer_done  [0:XFER_MAX-1];
  int          xfer_waits [0:XFER_MAX-1];
  int          xfer_held  [0:XFER_MAX-1];
  int          xfer_start [0:XFER_MAX-1];
  int          xfer_end   [0:XFER_MAX-1];
  // the same two events as fabric edges (fabric_edges)
  int          xfer_start_fabric [0:XFER_MAX-1];
  int          xfer_end_fabric   [0:XFER_MAX-1];
  bit          ahb_aborted;

  function automatic transfer_t nonseq(input logic write, input logic [11:0] addr,
                                       input logic [31:0] wdata);
    transfer_t t;
    t.select      = 1'b1;
    t.trans       = HTRANS_NONSEQ;
    t.write       = write;
    t.size        = HSIZE_WORD;
    t.addr        = addr;
    t.wdata       = wdata;
    t.other_waits = 4'd0;
    return t;
  endfunction

  task automatic drive_address(input int index);
    if (index < 0) begin
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_haddr  = 12'h0;
      ahb_hwrite = 1'b0;
      ahb_hsize  = HSIZE_WORD;
    end else begin
      ahb_hsel   = xfer[index].select;
      ahb_htrans = xfer[index].trans;
      ahb_haddr  = xfer[index].addr;
      ahb_hwrite = xfer[index].write;
      ahb_hsize  = xfer[index].size;
    end
  endtask

  // Run xfer[0 .. count-1] back to back: the address phase of each transfer
  // overlaps the data phase of the one before. The caller is at a fabric
  // drive point. Without through_reset the run stops when the fabric reset
  // is seen, as the manager's own reset would.
  task automatic ahb_run(input int count, input bit through_reset);
    int  address;
    int  data;
    int  next;
    int  other_left;
    bit  ready;
    bit  error_first;
    bit  stop;
    for (int i = 0; i < count; i++) begin
      xfer_done[i]  = 1'b0;
      xfer_error[i] = 1'b0;
      xfer_error_first[i] = 1'b0;
      xfer_rdata[i] = '0;
      xfer_waits[i] = 0;
      xfer_held[i]  = 0;
      xfer_start[i] = -1;
      xfer_end[i]   = -1;
      xfer_start_fabric[i] = -1;
      xfer_end_fabric[i]   = -1;
    end
    ahb_aborted = 1'b0;
    error_first = 1'b0;
    stop        = 1'b0;
    other_left  = 0;
    address     = 0;
    data        = -1;
    next        = 1;
    drive_address(address);

    while (!stop && (address >= 0 || data >= 0)) begin
      @(negedge ahb_hclk);
      ready = (ahb_hready === 1'b1);

      // manager reset
      if (!through_reset && ahb_hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        drive_address(-1);
        other_owner = 1'b0;
        stop        = 1'b1;
      end

      // data phase response
      else if (data >= 0) begin
        if (!ready) begin
          xfer_waits[data]++;
          if (xfer[data].select) begin
            if (ahb_hresp === 1'b1) begin
              if (error_first)
                fail($sformatf("ERROR response to 0x%03h has more than one cycle with ahb_hreadyout low",
                               xfer[data].addr));
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("ERROR response to 0x%03h drops ahb_hresp in its second cycle",
                             xfer[data].addr));
              error_first = 1'b0;
            end
          end
          if (xfer_waits[data] > AHB_TIMEOUT) begin
            fail($sformatf("transfer to 0x%03h gets no response in %0d cycles",
                           xfer[data].addr, AHB_TIMEOUT));
            stop = 1'b1;
          end
        end else begin
          if (xfer[data].select) begin
            xfer_error[data] = (ahb_hresp === 1'b1);
            xfer_rdata[data] = ahb_hrdata;
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
              fail($sformatf("ahb_hresp unknown in the response to 0x%03h", xfer[data].addr));
            if (xfer_error[data] && !error_first)
              fail($sformatf("ERROR response to 0x%03h lacks its first cycle", xfer[data].addr));
          end
          xfer_error_first[data] = error_first;
          error_first     = 1'b0;
          xfer_done[data] = 1'b1;
          xfer_end[data]  = core_edges;
          xfer_end_fabric[data] = fabric_edges + 1;
        end
      end

      // the address phase ends at the coming edge, or is held
      if (!stop && ready && address >= 0)
        xfer_start_fabric[address] = fabric_edges + 1;
      if (!stop && !ready && address >= 0) begin
        xfer_held[address]++;
        if (xfer_held[address] > AHB_TIMEOUT) begin
          fail($sformatf("address phase to 0x%03h held for %0d cycles",
                         xfer[address].addr, AHB_TIMEOUT));
          stop = 1'b1;
        end
      end

      if (!stop) begin
        @(posedge ahb_hclk);
        if (ready) begin
          if (address >= 0)
            xfer_start[address] = core_edges;
          data       = address;
          address    = (next < count) ? next : -1;
          next++;
          other_left = (data >= 0 && !xfer[data].select) ? int'(xfer[data].other_waits) : 0;
        end else if (other_left > 0) begin
          other_left--;
        end
        #(fabric_drive);
        drive_address(address);
        if (data >= 0)
          ahb_hwdata = xfer[data].write ? xfer[data].wdata : 32'h0;
        other_owner = (data >= 0) && !xfer[data].select;
        other_ready = (other_left == 0);
      end
    end

    drive_address(-1);
    other_owner = 1'b0;
    if (!ahb_aborted)
      fabric_sync();
  endtask

  task automatic ahb_single(input transfer_t t, output logic [31:0] rdata,
                            output logic error, output int waits);
    xfer[0] = t;
    ahb_run(1, 1'b0);
    rdata = xfer_rdata[0];
    error = xfer_error[0];
    waits = xfer_waits[0];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    int   waits;
    ahb_single(nonseq(1'b0, addr, 32'h0), value, error, waits);
    if (error)
      fail($sformatf("read of 0x%03h gets ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    int          waits;
    ahb_single(nonseq(1'b1, addr, value), unused, error, waits);
    if (error)
      fail($sformatf("write of 0x%03h gets ERROR", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
  endtask

  // Read without wait states: ID, CTRL, STATUS and CLEAR.
  task automatic expect_fast_read(input logic [11:0] addr, input logic [31:0] expected,
                                  input logic [31:0] mask, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    ahb_single(nonseq(1'b0, addr, 32'h0), value, error, waits);
    if (error || (value & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %h error %b, expected %h (mask %h)",
                     what, addr, value, error, expected, mask));
    if (waits != 0 && addr != ADDR_CLEAR)
      fail($sformatf("%s: read of 0x%03h takes %0d wait states", what, addr, waits));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr,
                              input logic [2:0] size, input string what);
    transfer_t   t;
    logic [31:0] value;
    logic        error;
    int          waits;
    t      = nonseq(write, addr, 32'h0);
    t.size = size;
    ahb_single(t, value, error, waits);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h size %0d gets OKAY", what, write ? "write" : "read", addr, size));
  endtask

  // ==========================================================================
  // Counter checks
  // ==========================================================================

  // A counter read returns the value of one core cycle between the address
  // phase and the response. BEATS counts at an internal stage a few cycles
  // behind the pins, so the window reaches COUNTER_LAG edges back.
  function automatic bit beats_possible(input logic [31:0] value, input int base,
                                        input int from_edge, input int to_edge);
    int first;
    first = from_edge - COUNTER_LAG;
    if (first < 0)
      first = 0;
    for (int e = first; e <= to_edge; e++)
      if (beat_count_history[e % HISTORY] - base == int'(value) ||
          (beat_count_history[e % HISTORY] - base < 0 && value == 0))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_beats(input int index, input int base, input string what);
    if (!xfer_done[index]) begin
      fail($sformatf("%s: BEATS read did not complete", what));
    end else if (xfer_error[index]) begin
      fail($sformatf("%s: BEATS read gets ERROR", what));
    end else if (!beats_possible(xfer_rdata[index], base, xfer_start[index], xfer_end[index])) begin
      fail($sformatf("%s: BEATS reads %0d, pins give %0d to %0d over core edges %0d to %0d",
                     what, xfer_rdata[index],
                     beat_count_history[(xfer_start[index] < COUNTER_LAG ? 0 : xfer_start[index] - COUNTER_LAG) % HISTORY] - base,
                     beat_count_history[xfer_end[index] % HISTORY] - base,
                     xfer_start[index], xfer_end[index]));
    end
  endtask

  task automatic read_beats(input int base, input string what);
    logic [31:0] value;
    logic        error;
    int          waits;
    ahb_single(nonseq(1'b0, ADDR_BEATS, 32'h0), value, error, waits);
    check_beats(0, base, what);
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic load_case(input string name);
    string path;
    in_mem[0]   = '0;
    out_mem[0]  = '0;
    cfg_mem[0]  = CTRL_RESET;
    for (int i = 0; i < REG_COUNT; i++)
      regs_mem[i] = 32'hxxxx_xxxx;
    path = {case_dir, "/", name};
    $readmemh({path, ".in.hex"}, in_mem);
    $readmemh({path, ".out.hex"}, out_mem);
    $readmemh({path, ".regs.hex"}, regs_mem);
    $readmemh({path, ".cfg.hex"}, cfg_mem);
    stream_length = int'(in_mem[0][31:0]);
    case_cfg      = cfg_mem[0];
    if (stream_length <= 0 || stream_length > MAX_CYCLES) begin
      fail($sformatf("case %s: no stream or %0d cycles", path, stream_length));
      finish_run();
    end
    if (int'(out_mem[0][31:0]) != stream_length)
      fail($sformatf("case %s: in.hex has %0d cycles, out.hex %0d", path, stream_length,
                     int'(out_mem[0][31:0])));
    $display("case %s: %0d cycles, CTRL %h", path, stream_length, case_cfg);
    watchdog_cycles = core_edges + 30000 + 2 * stream_length;

    // The stream must keep the input rule, or the outputs mean nothing.
    if (in_mem[1][1025] !== 1'b0)
      fail("case stream does not begin in reset");
    for (int k = 0; k < stream_length; k++)
      if (in_mem[k + 1][1024] === 1'b1 &&
          !(k >= 2 && in_mem[k + 1][1025] === 1'b1 && in_mem[k][1025] === 1'b1 &&
            in_mem[k - 1][1025] === 1'b1)) begin
        fail($sformatf("case stream has a beat at cycle %0d inside the reset rule", k));
        break;
      end
  endtask

  // Both resets from time 0. The fabric reset is released after its minimum
  // length and the first access follows in the next cycle.
  task automatic start_up(input bit first_write, input logic [31:0] first_value);
    logic [31:0] status;
    logic [31:0] value;
    logic        error;
    int          waits;

    repeat (FABRIC_RESET_MIN) @(posedge ahb_hclk);
    #(fabric_drive + fabric_phase());
    ahb_hresetn = 1'b1;
    fabric_sync();

    // first access after the fabric reset
    if (first_write) begin
      ahb_single(nonseq(1'b1, ADDR_CTRL, first_value), value, error, waits);
      if (error)
        fail("first write after the fabric reset gets ERROR");
      if (xfer_held[0] < 1 || xfer_held[0] > 3)
        fail($sformatf("first write after the fabric reset is held %0d cycles", xfer_held[0]));
      expect_fast_read(ADDR_CTRL, first_value, 32'h3, "first write after the fabric reset");
    end else begin
      ahb_single(nonseq(1'b0, ADDR_ID, 32'h0), value, error, waits);
      if (error || value !== ID_VALUE)
        fail($sformatf("first read after the fabric reset gives %h error %b", value, error));
      if (xfer_held[0] < 1 || xfer_held[0] > 3)
        fail($sformatf("first read after the fabric reset is held %0d cycles", xfer_held[0]));
    end

    // sizes
    ahb_single(nonseq(1'b0, ADDR_STATUS, 32'h0), status, error, waits);
    decoders = int'(status[19:16]);
    if (error || (decoders != 3 && decoders != 4)) begin
      fail($sformatf("STATUS %h gives DECODERS %0d", status, decoders));
      decoders = 4;
    end
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h shows the core out of reset while rst_n is low", status));
    slots            = 2 * decoders + 8;
    output_threshold = 16 * slots;
    $display("DECODERS %0d, SLOTS %0d", decoders, slots);
  endtask

  task automatic write_config(input logic [31:0] value);
    reg_write(ADDR_CTRL, value);
    expect_fast_read(ADDR_CTRL, value, 32'hFFFF_FFFF, "CTRL after the case setting");
  endtask

  logic [31:0] held_read;

  // Read every register in order and compare with the case, then apply the
  // rules that hold for any stream.
  task automatic compare_registers(input string what);
    logic [31:0] value [0:REG_COUNT-1];
    for (int i = 0; i < REG_COUNT; i++) begin
      reg_read(12'(4 * i), value[i]);
      if (value[i] !== regs_mem[i])
        fail($sformatf("%s: %s reads %h (%0d), case gives %h (%0d)", what, reg_name(i),
                       value[i], value[i], regs_mem[i], regs_mem[i]));
    end
    held_read = value[6];
    if (value[0] !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", what, value[0]));
    if (value[1] !== case_cfg)
      fail($sformatf("%s: CTRL reads %h, written %h", what, value[1], case_cfg));
    if (value[2][0] !== 1'b1 || int'(value[2][19:16]) != decoders)
      fail($sformatf("%s: STATUS reads %h", what, value[2]));
    if (value[3] > CHASE_LIMIT)
      fail($sformatf("%s: CHASE_MAX %0d is over %0d", what, value[3], CHASE_LIMIT));
    if ((value[3] == 0) != (value[8] == 0))
      fail($sformatf("%s: CHASE_MAX %0d with CHASE_COMMITS %0d", what, value[3], value[8]));
    if (value[3] != 0 && value[3] < 16)
      fail($sformatf("%s: CHASE_MAX %0d is below the engine time", what, value[3]));
    if (value[8] + value[9] > value[7])
      fail($sformatf("%s: CHASE_COMMITS %0d and CHASE_DROPS %0d exceed STALLS %0d", what,
                     value[8], value[9], value[7]));
    if (case_cfg[0] == 1'b0 && (value[4] != 0 || value[8] != 0))
      fail($sformatf("%s: commits with decoding disabled", what));
    if (case_cfg[1] == 1'b0 && (value[7] != 0 || value[8] != 0 || value[9] != 0))
      fail($sformatf("%s: Chase activity with the Chase disabled", what));
    if (int'(value[12]) != beats_since_reset)
      fail($sformatf("%s: BEATS %0d, pins give %0d", what, value[12], beats_since_reset));
    if (value[13] !== 32'h0)
      fail($sformatf("%s: CLEAR reads %h", what, value[13]));
    $display("%s: CORRECTED %0d UNCORRECTABLE %0d HELD %0d STALLS %0d CHASE_COMMITS %0d CHASE_DROPS %0d",
             what, value[4], value[5], value[6], value[7], value[8], value[9]);
    $display("%s: RACE_DROPS %0d LATE_FLIPS %0d BEATS %0d CHASE_MAX %0d",
             what, value[10], value[11], value[12], value[3]);
  endtask

  task automatic report_stream();
    $display("stream: %0d output cycles, %0d with dec_valid wrong, %0d with dec_data wrong",
             valid_count, valid_mismatch_cycles, data_mismatch_cycles);
  endtask

  task automatic drain();
    core_wait(DRAIN_CYCLES);
    fabric_sync();
  endtask

  // Runs that need CTRL at its reset value refuse a case that sets it.
  task automatic start_case(input bit ctrl_at_reset);
    load_case(case_name);
    if (ctrl_at_reset && case_cfg !== CTRL_RESET)
      fail($sformatf("%s needs a case with CTRL at its reset value, %s has %h",
                     test_name, case_name, case_cfg));
    start_up(1'b0, 32'h0);
    write_config(case_cfg);
    core_sync();
  endtask

  task automatic end_stream(input string when, input bit core_reset_due);
    drain();
    report_stream();
    if (core_reset_due && core_falls == 0)
      fail("the case has no core reset after its start");
    compare_registers(when);
  endtask

  // ==========================================================================
  // Runs on a case stream
  // ==========================================================================

  task automatic run_case();
    start_case(1'b0);
    play_case();
    end_stream("after the stream", 1'b0);
    if (test_name == "workload") begin
      if (valid_count > 0)
        $display("FIGURE output_bits_per_cycle %0d",
                 (256 * valid_count) / (last_valid - first_valid + 1));
      else
        fail("workload: no output");
      $display("FIGURE workload_start_ns %0d", int'(first_valid_ns));
      $display("FIGURE workload_end_ns %0d", int'(last_valid_ns));
      $display("FIGURE held_decodes %0d", held_read);
    end
    if (valid_count == 0)
      fail("the stream gives no output");
    if ($value$plusargs("next=%s", next_case)) begin
      // a comma-separated list of cases, played in turn
      while (next_case.len() > 0) begin
        int comma;
        comma = next_case.len();
        for (int i = next_case.len() - 1; i >= 0; i--)
          if (next_case[i] == ",")
            comma = i;
        run_next_case(next_case.substr(0, comma - 1), $test$plusargs("next_test_mode"));
        next_case = (comma < next_case.len()) ? next_case.substr(comma + 1, next_case.len() - 1) : "";
      end
    end
  endtask

  // A second case after a core reset from the pin. In test mode the resets
  // act straight from the pins, with scan_en still low.
  task automatic run_next_case(input string name, input bit in_test_mode);
    int earlier_outputs;
    core_sync();
    #(core_phase());
    rst_n = 1'b0;
    core_falls++;
    core_wait(4);
    test_mode = in_test_mode;
    earlier_outputs = valid_count;
    load_case(name);
    fabric_sync();
    write_config(case_cfg);
    core_sync();
    play_case();
    end_stream(in_test_mode ? "after the second stream in test mode" : "after the second stream", 1'b0);
    if (valid_count == earlier_outputs)
      fail("the second stream gives no output");
  endtask

  // Mid-stream core resets from the case: STATUS shows each one, a counter
  // read in the first cycle after each release is answered, and the Chase
  // counters are still 0 some 40 cycles after the release, before any row
  // can stall: a Chase request or result counted then is left over from
  // before the reset.
  task automatic core_reset_stream();
    int          falls;
    int          rises;
    int          seen_low;
    int          tries;
    logic [31:0] status;
    falls = core_falls;
    fork
      play_case();
      begin
        wait (stream_pos >= 0);
        while (stream_pos >= 0) begin
          wait (core_falls > falls || stream_pos < 0);
          if (core_falls > falls) begin
            falls++;
            rises = core_rises;
            fabric_sync();

            // STATUS back to back into the reset
            for (int i = 0; i < 4; i++)
              xfer[i] = nonseq(1'b0, ADDR_STATUS, 32'h0);
            ahb_run(4, 1'b0);
            seen_low = 0;
            for (int i = 0; i < 4; i++) begin
              if (xfer_waits[i] != 0 || xfer_error[i])
                fail("STATUS read during the core reset has wait states or ERROR");
              if (xfer_rdata[i][0] === 1'b0)
                seen_low++;
            end

            // first cycle after the release
            wait (core_rises > rises);
            fabric_sync();
            read_beats(0, "first read after the core reset");
            tries = 0;
            do begin
              reg_read(ADDR_STATUS, status);
              if (status[0] === 1'b0)
                seen_low++;
              tries++;
            end while (status[0] !== 1'b1 && tries < 12);
            if (status[0] !== 1'b1)
              fail("STATUS does not show the core out of reset after its release");
            if (seen_low == 0)
              fail("STATUS never shows the core in reset during a core reset");
            read_beats(0, "read after the core reset");
            wait (high_edges >= 40);
            fabric_sync();
            expect_read(ADDR_STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS 40 cycles after the core reset");
            expect_read(ADDR_CHASE_COMMITS, 32'h0, 32'hFFFF_FFFF,
                        "CHASE_COMMITS 40 cycles after the core reset");
            expect_read(ADDR_CHASE_DROPS, 32'h0, 32'hFFFF_FFFF,
                        "CHASE_DROPS 40 cycles after the core reset");
          end else begin
            break;
          end
        end
      end
    join
  endtask

  // The core_reset case, then chase_reset (tests/cases/chase_reset.py),
  // whose core resets of minimum length fall around a Chase start, after a
  // reset from the pin.
  task automatic run_core_reset();
    start_case(1'b0);
    core_reset_stream();
    end_stream("after the stream", 1'b1);

    core_sync();
    #(core_phase());
    rst_n = 1'b0;
    core_falls++;
    core_wait(4);
    load_case("chase_reset");
    fabric_sync();
    write_config(case_cfg);
    core_sync();
    core_reset_stream();
    end_stream("after chase_reset", 1'b1);
  endtask

  // Fabric resets of minimum length in mid-traffic, asserted in each cycle
  // of a counter read. The core must keep running and counting throughout.
  task automatic run_fabric_reset();
    int          completed;
    logic [31:0] value;
    logic        error;
    int          waits;
    start_case(1'b1);
    completed = 0;
    fork
      play_case();
      begin
        wait (beats_since_reset > 64);
        for (int offset = 0; offset < 12; offset++) begin
          fabric_sync();
          fork
            begin
              ahb_single(nonseq(1'b0, ADDR_BEATS, 32'h0), value, error, waits);
              if (!ahb_aborted) begin
                check_beats(0, 0, "read before the fabric reset");
                completed++;
              end
            end
            begin
              repeat (offset) @(posedge ahb_hclk);
              #(fabric_drive);
              fabric_reset_pulse(FABRIC_RESET_MIN);
            end
          join
          fabric_sync();

          // first cycle after the release
          xfer[0] = nonseq(1'b0, ADDR_BEATS, 32'h0);
          xfer[1] = nonseq(1'b0, ADDR_CTRL, 32'h0);
          xfer[2] = nonseq(1'b0, ADDR_ID, 32'h0);
          ahb_run(3, 1'b0);
          if (xfer_held[0] < 1)
            fail("first transfer after the fabric reset is taken while the block is in reset");
          check_beats(0, 0, "first read after the fabric reset");
          if (xfer_rdata[1] !== CTRL_RESET || xfer_rdata[2] !== ID_VALUE)
            fail($sformatf("after the fabric reset CTRL %h ID %h", xfer_rdata[1], xfer_rdata[2]));
        end
        $display("fabric resets: %0d, counter reads completed before the reset: %0d",
                 fabric_resets, completed);
      end
    join
    end_stream("after the stream", 1'b0);
    run_fabric_reset_transfers();
  endtask

  // --------------------------------------------------------------------------
  // Transfers caught by a fabric reset
  // --------------------------------------------------------------------------

  // A read of BEATS or a write of 1 to CTRL (reset value 3).
  function automatic transfer_t caught_transfer(input bit write);
    return nonseq(write, write ? ADDR_CTRL : ADDR_BEATS, 32'h1);
  endfunction

  function automatic string caught_name(input bit write);
    return write ? "CTRL write" : "BEATS read";
  endfunction

  // The manager presents the transfer after edge F0, and ahb_hresetn falls
  // between F0 and F1, before the falling edge at which the manager samples
  // ahb_hready; the block owns ahb_hready. ahb_hreadyout is low from the fall
  // of the pin, so the address phase does not end at F1: it is held through
  // the reset and ends at the first edge after the block has left reset, two
  // or three edges after the pin rises. The transfer is then carried out
  // normally. The caller is at a drive point after F0.
  task automatic reset_at_address(input bit write);
    string what;
    bit    low_at_f1;
    int    ended;
    int    risen;
    what = $sformatf("%s presented as ahb_hresetn falls", caught_name(write));
    low_at_f1 = 1'b0;
    fork
      begin
        xfer[0] = caught_transfer(write);
        ahb_run(1, 1'b1);
      end
      begin
        #((fabric_period / 2.0 - fabric_drive - 0.1) * $urandom_range(1, 1000) / 1000.0);
        ahb_hresetn = 1'b0;
        fabric_resets++;
        @(negedge ahb_hclk);
        #(fabric_period / 2.0 - 0.05);
        low_at_f1 = (ahb_hreadyout === 1'b0);
        repeat (FABRIC_RESET_MIN) @(posedge ahb_hclk);
        #(fabric_drive + fabric_phase());
        ahb_hresetn = 1'b1;
        fabric_releases++;
        fabric_sync();
      end
    join
    // F1 is the first edge after the fall, F9 the first after the rise. The
    // block leaves reset at F10 or F11, and the address phase ends at the
    // next edge.
    ended = xfer_start_fabric[0] - fabric_fall_edge + 1;
    risen = fabric_rise_edge - fabric_fall_edge + 1;
    if (!low_at_f1)
      fail($sformatf("%s: ahb_hreadyout is high at F1 with ahb_hresetn low since before F1", what));
    if (ended < risen + 2 || ended > risen + 3)
      fail($sformatf("%s: its address phase ends at F%0d, with the pin low from F1 to F%0d; F%0d or F%0d expected",
                     what, ended, risen - 1, risen + 2, risen + 3));
    if (!xfer_done[0] || xfer_error[0])
      fail($sformatf("%s: done %b, ERROR %b", what, xfer_done[0], xfer_error[0]));
    else if (!write)
      check_beats(0, 0, what);
    if (write) begin
      expect_fast_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, what);
      reg_write(ADDR_CTRL, CTRL_RESET);
    end
  endtask

  // In its fabric reset the block answers with ahb_hresp high and
  // ahb_hreadyout low in the cycle after the address phase, then both high,
  // so the data phase ends two edges after the address phase.
  task automatic check_reset_error(input int index, input string what);
    if (!xfer_done[index])
      fail($sformatf("%s: no response", what));
    else if (!xfer_error[index])
      fail($sformatf("%s: ends OKAY with %h after %0d wait states, ERROR in the reset expected",
                     what, xfer_rdata[index], xfer_waits[index]));
    else if (xfer_waits[index] != 1 || !xfer_error_first[index] ||
             xfer_end_fabric[index] != xfer_start_fabric[index] + 2)
      fail($sformatf("%s: ERROR from edge %0d to %0d with %0d wait states, ahb_hresp %b in the first; edge %0d and one wait state expected",
                     what, xfer_start_fabric[index], xfer_end_fabric[index], xfer_waits[index],
                     xfer_error_first[index], xfer_start_fabric[index] + 2));
  endtask

  // A read of ID from another subordinate with `waits` wait states, and
  // the transfer to the block behind it.
  task automatic behind_other(input int waits, input transfer_t behind);
    transfer_t other;
    other             = nonseq(1'b0, ADDR_ID, 32'h0);
    other.select      = 1'b0;
    other.other_waits = 4'(waits);
    xfer[0] = other;
    xfer[1] = behind;
  endtask

  // Another subordinate answers a transfer with `waits` wait states, and the
  // transfer behind it selects the block. ahb_hresetn falls in cycle
  // `fall_cycle` of the other transfer's data phase, so that the other
  // subordinate's HREADY ends the block's address phase while the pin is low
  // (cycle 2, 4 to 6 waits) or on the second or third edge after it rises
  // (cycle 1, 9 or 10 waits). A block in reset answers with the two-cycle
  // ERROR at once, and a write so answered has no effect. On the second and
  // third edge after the rise the block may already be out of reset, and it
  // then carries the transfer out normally.
  task automatic reset_behind_other(input int waits, input int fall_cycle, input bit write);
    string     what;
    int        ended;
    bit        taken;
    what = $sformatf("%s behind %0d wait states of another subordinate, ahb_hresetn falling in cycle %0d of them",
                     caught_name(write), waits, fall_cycle);
    behind_other(waits, caught_transfer(write));
    fork
      ahb_run(2, 1'b1);
      begin
        repeat (fall_cycle) @(posedge ahb_hclk);
        #(fabric_drive);
        fabric_reset_pulse(FABRIC_RESET_MIN);
        fabric_sync();
      end
    join

    // bus timing of the step
    ended = xfer_start_fabric[1];
    if (xfer_start_fabric[0] != fabric_fall_edge - fall_cycle ||
        (waits <= 6 && !(ended >= fabric_fall_edge && ended < fabric_rise_edge)) ||
        (waits > 6 && !(ended == fabric_rise_edge + 1 || ended == fabric_rise_edge + 2)))
      fail($sformatf("%s: bench timing: address phases end at edges %0d and %0d, pin low from %0d to %0d",
                     what, xfer_start_fabric[0], ended, fabric_fall_edge, fabric_rise_edge - 1));

    taken = waits > 6 && xfer_done[1] && !xfer_error[1];
    $display("%s: address phase F%0d, ahb_hresetn low F1 to F%0d, %s", what, ended - fabric_fall_edge + 1,
             fabric_rise_edge - fabric_fall_edge, taken ? "carried out" : "ERROR");
    if (taken && !write)
      check_beats(1, 0, {what, ", taken out of reset"});
    else if (!taken)
      check_reset_error(1, what);
    if (taken && (write ? xfer_waits[1] != 0 : xfer_waits[1] > 24))
      fail($sformatf("%s: taken out of reset with %0d wait states", what, xfer_waits[1]));
    if (write) begin
      expect_fast_read(ADDR_CTRL, taken ? 32'h1 : CTRL_RESET, 32'hFFFF_FFFF,
                       {what, taken ? ": CTRL after the write" : ": CTRL after the ERROR"});
      reg_write(ADDR_CTRL, CTRL_RESET);
    end
  endtask

  // Both kinds of step on a clean stream at full rate, after the case.
  task automatic run_fabric_reset_transfers();
    int base_resets;
    base_resets  = fabric_resets;
    start_traffic();
    core_wait(20);
    for (int write = 0; write < 2; write++) begin
      // a STATUS read leaves its value in the read data
      fabric_sync();
      expect_fast_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS before a fabric reset");
      reset_at_address(write[0]);
      fabric_sync();
      read_beats(0, "BEATS read after a transfer held through the fabric reset");
    end
    for (int write = 0; write < 2; write++)
      for (int waits = 4; waits <= 10; waits++)
        if (waits <= 6 || waits >= 9) begin
          fabric_sync();
          read_beats(0, "BEATS read before a fabric reset behind another subordinate");
          reset_behind_other(waits, waits <= 6 ? 2 : 1, write[0]);
          fabric_sync();
          read_beats(0, "BEATS read after an ERROR for the fabric reset");
        end
    $display("fabric resets across transfers: %0d", fabric_resets - base_resets);
    traffic_stop = 1'b1;
    core_wait(2);
  endtask

  // Both resets asserted together. A positive lead starts the fabric reset
  // first. After each release an access follows in the next fabric cycle,
  // held while the fabric is still in reset.
  task automatic both_resets_event(input real fabric_lead_ns, input int core_cycles,
                                   input bit from_case);
    int falls;
    int rises;
    int releases;
    falls    = core_falls;
    rises    = core_rises;
    releases = fabric_releases;
    fork
      begin
        if (!from_case) begin
          if (fabric_lead_ns > 0.0)
            #(fabric_lead_ns);
          pulse_request = core_cycles;
        end
      end
      begin
        if (fabric_lead_ns <= 0.0) begin
          wait (core_falls > falls);
          if (fabric_lead_ns < 0.0)
            #(-fabric_lead_ns);
        end
        ahb_hresetn = 1'b0;
        fabric_resets++;
        repeat (FABRIC_RESET_MIN) @(posedge ahb_hclk);
        #(fabric_drive + fabric_phase());
        ahb_hresetn = 1'b1;
        fabric_releases++;
      end
      begin
        bit core_done;
        bit fabric_done;
        core_done   = 1'b0;
        fabric_done = 1'b0;
        wait (core_falls > falls && ahb_hresetn === 1'b0);
        while (!core_done || !fabric_done) begin
          wait ((core_rises > rises && !core_done) || (fabric_releases > releases && !fabric_done));
          core_done   = (core_rises > rises);
          fabric_done = (fabric_releases > releases);
          fabric_sync();
          xfer[0] = nonseq(1'b0, fabric_done ? ADDR_CTRL : ADDR_BEATS, 32'h0);
          xfer[1] = nonseq(1'b0, ADDR_BEATS, 32'h0);
          xfer[2] = nonseq(1'b0, ADDR_ID, 32'h0);
          ahb_run(core_done ? 3 : 1, 1'b1);
          if (xfer[0].addr == ADDR_CTRL && xfer_rdata[0] !== CTRL_RESET)
            fail($sformatf("CTRL reads %h after both resets", xfer_rdata[0]));
          if (xfer[0].addr == ADDR_BEATS)
            check_beats(0, 0, "first read after the core release");
          if (core_done) begin
            check_beats(1, 0, "counter read after both resets");
            if (xfer_rdata[2] !== ID_VALUE)
              fail($sformatf("ID reads %h after both resets", xfer_rdata[2]));
          end
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Transfers ended behind another subordinate in both resets
  // --------------------------------------------------------------------------

  // A write of 0 to CTRL, a write of 1 to CLEAR, a read of BEATS or of ID.
  function automatic transfer_t both_resets_transfer(input int kind);
    case (kind)
      0:       return nonseq(1'b1, ADDR_CTRL, 32'h0);
      1:       return nonseq(1'b1, ADDR_CLEAR, 32'h1);
      2:       return nonseq(1'b0, ADDR_BEATS, 32'h0);
      default: return nonseq(1'b0, ADDR_ID, 32'h0);
    endcase
  endfunction

  function automatic string both_resets_name(input int kind);
    case (kind)
      0:       return "CTRL write of 0";
      1:       return "CLEAR write of 1";
      2:       return "BEATS read";
      default: return "ID read";
    endcase
  endfunction

  // Offset of a point `delay` ns ahead within the core cycle.
  function automatic real core_offset(input real delay);
    real offset;
    offset = $realtime + delay - core_edge_ns;
    while (offset >= core_period)
      offset -= core_period;
    return offset;
  endfunction

  // The other subordinate's HREADY ends the block's address phase at F6,
  // fabric edges being counted from F0, the last edge before ahb_hresetn
  // falls. With core_first, rst_n falls between F0 and F1 and ahb_hresetn
  // 1.3 ns later, and ahb_hresetn rises between F8 and F9, 0.3 ns ahead of
  // rst_n. Otherwise rst_n falls two fabric cycles after ahb_hresetn. rst_n
  // is low for 23 core cycles in both orders. The block must answer with
  // the two-cycle ERROR in its reset, and the transfer must have no effect.
  //
  // The other transfer's address phase must end at F0 or earlier, because
  // the block owns ahb_hready from the fall of the pin until that data phase
  // starts, so the other subordinate takes 5 or 6 wait states. Every reset
  // edge is kept 0.1 ns clear of the clock edges.
  task automatic both_resets_behind_other(input int kind, input bit core_first, input int waits);
    string     what;
    real       delay;
    real       fall_ns;
    real       fall_offset;
    logic      core_pin_f6;
    logic      fabric_pin_f6;
    int        tries;
    what = $sformatf("%s behind %0d wait states of another subordinate, %s", both_resets_name(kind), waits,
                     core_first ? "rst_n falling 1.3 ns ahead of ahb_hresetn" :
                                  "rst_n falling two fabric cycles after ahb_hresetn");
    behind_other(waits, both_resets_transfer(kind));
    fork
      ahb_run(2, 1'b1);

      // resets, from F0
      begin
        repeat (waits - 4) @(posedge ahb_hclk);
        tries = 0;
        do begin
          delay = core_first ? 0.1 + 0.9 * $urandom_range(0, 1000) / 1000.0
                             : 0.1 + 2.2 * $urandom_range(0, 1000) / 1000.0;
          fall_offset = core_offset(core_first ? delay : delay + 2.0 * fabric_period);
          tries++;
        end while ((fall_offset < 0.1 || fall_offset > core_period - 0.1) && tries < 100);
        fork
          begin
            #(core_first ? delay : delay + 2.0 * fabric_period);
            soft_valid = 1'b0;
            rst_n      = 1'b0;
            core_falls++;
            fall_ns = $realtime;
            repeat (BEHIND_CORE_RESET) @(posedge clk);
            #(fall_offset);
            rst_n = 1'b1;
            core_rises++;
          end
          begin
            #(core_first ? delay + 1.3 : delay);
            ahb_hresetn = 1'b0;
            fabric_resets++;
            repeat (FABRIC_RESET_MIN) @(posedge ahb_hclk);
            if (core_first)
              #(fall_ns + BEHIND_CORE_RESET * core_period - 0.3 - $realtime);
            else
              #(fabric_drive + fabric_phase());
            ahb_hresetn = 1'b1;
            fabric_releases++;
          end
        join
      end

      // both pins at F6
      begin
        repeat (waits + 2) @(posedge ahb_hclk);
        core_pin_f6   = rst_n;
        fabric_pin_f6 = ahb_hresetn;
      end
    join

    // bus and reset timing of the step
    if (xfer_start_fabric[1] != fabric_fall_edge + 5 || fabric_rise_edge != fabric_fall_edge + 8 ||
        core_pin_f6 !== 1'b0 || fabric_pin_f6 !== 1'b0 || tries >= 100)
      fail($sformatf("%s: bench timing: address phase ends at edge %0d, ahb_hresetn low from %0d to %0d, pins at F6 %b %b",
                     what, xfer_start_fabric[1], fabric_fall_edge, fabric_rise_edge - 1,
                     core_pin_f6, fabric_pin_f6));

    check_reset_error(1, what);
    $display("%s: address phase F%0d, %s ends at F%0d, ahb_hresetn low F1 to F%0d",
             what, xfer_start_fabric[1] - fabric_fall_edge + 1, xfer_error[1] ? "ERROR" : "OKAY",
             xfer_end_fabric[1] - fabric_fall_edge + 1, fabric_rise_edge - fabric_fall_edge);

    // no effect once both resets are over
    core_wait(40);
    fabric_sync();
    expect_fast_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, {what, ": CTRL after both resets"});
    read_beats(0, {what, ": BEATS after both resets"});
  endtask

  task automatic run_both_resets();
    start_case(1'b1);
    fork
      play_case();
      both_resets_event(0.0, CORE_RESET_MIN, 1'b1);
    join
    end_stream("after the stream", 1'b1);

    // own traffic: the fabric reset leading a longer core reset, then
    // trailing a core reset of minimum length
    start_traffic();
    core_wait(40);
    fabric_sync();
    both_resets_event(6.0, 40, 1'b0);
    core_wait(40);
    fabric_sync();
    both_resets_event(-4.0, CORE_RESET_MIN, 1'b0);

    // every kind of transfer behind another subordinate, in both orders
    for (int kind = 0; kind < 4; kind++)
      for (int order = 0; order < 2; order++) begin
        core_wait(40);
        fabric_sync();
        both_resets_behind_other(kind, order == 0, 5 + (kind + order) % 2);
      end
    $display("transfers ended in both resets: 8, fabric resets in the run: %0d", fabric_resets);

    core_wait(40);
    fabric_sync();
    read_beats(0, "end of both_resets");
    traffic_stop = 1'b1;
    core_wait(2);
  endtask

  // ==========================================================================
  // Register run
  // ==========================================================================

  task automatic regs_in_core_reset();
    transfer_t   t;
    logic [31:0] value;
    logic [31:0] status;
    logic        error;
    int          waits;

    // fast registers
    expect_fast_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_fast_read(ADDR_CTRL, 32'h0, 32'h3, "CTRL after the first write");
    ahb_single(nonseq(1'b0, ADDR_STATUS, 32'h0), status, error, waits);
    if (waits != 0 || error)
      fail("STATUS read has wait states or ERROR");

    // core-domain registers while the core is in reset
    for (logic [11:0] addr = ADDR_CHASE_MAX; addr < ADDR_CLEAR; addr += 4) begin
      ahb_single(nonseq(1'b0, addr, 32'h0), value, error, waits);
      if (error || value !== 32'h0 || waits > 3)
        fail($sformatf("%s in core reset: %h error %b after %0d wait states",
                       reg_name(addr / 4), value, error, waits));
    end
    ahb_single(nonseq(1'b1, ADDR_CLEAR, 32'h1), value, error, waits);
    if (error || waits > 3)
      fail($sformatf("CLEAR in core reset: error %b after %0d wait states", error, waits));
    expect_fast_read(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF, "CLEAR read");

    // CTRL
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_fast_read(ADDR_CTRL, 32'h3, 32'h3, "CTRL written with ones");
    reg_write(ADDR_CTRL, 32'h2);
    expect_fast_read(ADDR_CTRL, 32'h2, 32'h3, "CTRL written with 2");
    reg_write(ADDR_CTRL, 32'h1);
    expect_fast_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL written with 1");

    // writes to read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, ~status);
    reg_write(ADDR_CHASE_MAX, 32'hFFFF_FFFF);
    reg_write(ADDR_BEATS, 32'h1234_5678);
    expect_fast_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_fast_read(ADDR_STATUS, status, 32'hFFFF_FFFF, "STATUS after a write");
    expect_fast_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL after writes to read-only registers");

    // ERROR responses, with no effect on CTRL
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(1'b1, ADDR_CTRL, 3'(size), "wrong size");
        expect_error(1'b0, ADDR_ID, 3'(size), "wrong size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1'b1, ADDR_CTRL + 12'(offset), HSIZE_WORD, "unaligned");
      expect_error(1'b0, ADDR_STATUS + 12'(offset), HSIZE_WORD, "unaligned");
    end
    expect_error(1'b0, 12'h038, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'h038, HSIZE_WORD, "unmapped");
    expect_error(1'b0, 12'h03C, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'h104, HSIZE_WORD, "unmapped");
    expect_error(1'b0, 12'h804, HSIZE_WORD, "unmapped");
    expect_error(1'b1, 12'hFFC, HSIZE_WORD, "unmapped");
    expect_fast_read(ADDR_CTRL, 32'h1, 32'h3, "CTRL after ERROR writes");

    // IDLE and BUSY, and a transfer that selects another subordinate
    t       = nonseq(1'b1, ADDR_CTRL, 32'h0);
    t.trans = HTRANS_IDLE;
    xfer[0] = t;
    t.trans = HTRANS_BUSY;
    xfer[1] = t;
    t             = nonseq(1'b1, ADDR_CTRL, 32'h0);
    t.select      = 1'b0;
    t.other_waits = 4'd3;
    xfer[2] = t;
    xfer[3] = nonseq(1'b0, ADDR_CTRL, 32'h0);
    xfer[4] = nonseq(1'b1, ADDR_CTRL, 32'h2);
    xfer[5] = nonseq(1'b0, ADDR_CTRL, 32'h0);
    ahb_run(6, 1'b0);
    for (int i = 0; i < 2; i++)
      if (xfer_waits[i] != 0 || xfer_error[i])
        fail($sformatf("IDLE or BUSY transfer %0d: %0d wait states, error %b", i, xfer_waits[i],
                       xfer_error[i]));
    if (xfer_held[3] != 3)
      fail($sformatf("transfer behind another subordinate's wait states held %0d cycles",
                     xfer_held[3]));
    if (xfer_rdata[3][1:0] !== 2'h1)
      fail($sformatf("CTRL reads %h after IDLE, BUSY and unselected writes of 0", xfer_rdata[3]));
    if (xfer_rdata[5][1:0] !== 2'h2 || xfer_waits[5] != 0)
      fail($sformatf("CTRL reads %h after a write of 2", xfer_rdata[5]));

    // back to back, across an ERROR and the handshake
    xfer[0] = nonseq(1'b1, ADDR_CTRL, 32'h1);
    xfer[1] = nonseq(1'b0, ADDR_CTRL, 32'h0);
    xfer[2] = nonseq(1'b0, ADDR_ID, 32'h0);
    xfer[3] = nonseq(1'b0, 12'h038, 32'h0);
    xfer[4] = nonseq(1'b0, ADDR_CTRL, 32'h0);
    xfer[5] = nonseq(1'b0, ADDR_BEATS, 32'h0);
    xfer[6] = nonseq(1'b0, ADDR_CLEAR, 32'h0);
    xfer[7] = nonseq(1'b1, ADDR_CTRL, 32'h3);
    xfer[8] = nonseq(1'b0, ADDR_CTRL, 32'h0);
    xfer[9] = nonseq(1'b0, ADDR_STATUS, 32'h0);
    ahb_run(10, 1'b0);
    if (xfer_rdata[1] !== 32'h1 || xfer_rdata[2] !== ID_VALUE || !xfer_error[3] ||
        xfer_rdata[4] !== 32'h1 || xfer_rdata[5] !== 32'h0 || xfer_rdata[6] !== 32'h0 ||
        xfer_rdata[8] !== 32'h3 || xfer_rdata[9] !== status)
      fail($sformatf("back to back: CTRL %h ID %h error %b CTRL %h BEATS %h CLEAR %h CTRL %h STATUS %h",
                     xfer_rdata[1], xfer_rdata[2], xfer_error[3], xfer_rdata[4], xfer_rdata[5],
                     xfer_rdata[6], xfer_rdata[8], xfer_rdata[9]));
    for (int i = 0; i < 10; i++)
      if (i != 3 && xfer_error[i])
        fail($sformatf("back to back: transfer %0d gets ERROR", i));
  endtask

  // Successive reads of every counter while the stream runs. A counter never
  // falls between two reads.
  task automatic regs_while_counting();
    logic [31:0] last [0:REG_COUNT-1];
    for (int i = 0; i < REG_COUNT; i++)
      last[i] = 32'h0;
    while (stream_pos >= 0 && stream_pos < stream_length - 200) begin
      for (int i = 3; i < 13; i++)
        xfer[i - 3] = nonseq(1'b0, 12'(4 * i), 32'h0);
      xfer[10] = nonseq(1'b0, ADDR_BEATS, 32'h0);
      ahb_run(11, 1'b0);
      for (int i = 3; i < 13; i++) begin
        if (xfer_error[i - 3] || xfer_waits[i - 3] < 1 || xfer_waits[i - 3] > 24)
          fail($sformatf("%s read while counting: error %b, %0d wait states", reg_name(i),
                         xfer_error[i - 3], xfer_waits[i - 3]));
        if (xfer_rdata[i - 3] < last[i])
          fail($sformatf("%s falls from %0d to %0d while counting", reg_name(i), last[i],
                         xfer_rdata[i - 3]));
        last[i] = xfer_rdata[i - 3];
      end
      if (last[3] > CHASE_LIMIT)
        fail($sformatf("CHASE_MAX %0d while counting", last[3]));
      check_beats(9, 0, "BEATS read while counting");
      check_beats(10, 0, "BEATS read back to back");
    end
  endtask

  task automatic regs_after_stream();
    logic [31:0] value;
    int          base;

    // writes that must change nothing
    for (logic [11:0] addr = ADDR_CHASE_MAX; addr < ADDR_CLEAR; addr += 4)
      reg_write(addr, 32'h0);
    reg_write(ADDR_CLEAR, 32'h0);
    reg_write(ADDR_CLEAR, 32'hFFFF_FFFE);
    compare_registers("after writes to counters and CLEAR with bit 0 low");

    // clear with the core idle
    reg_write(ADDR_CLEAR, 32'h1);
    for (logic [11:0] addr = ADDR_CHASE_MAX; addr < ADDR_CLEAR; addr += 4)
      expect_read(addr, 32'h0, 32'hFFFF_FFFF, "after CLEAR");
    expect_fast_read(ADDR_CTRL, case_cfg, 32'hFFFF_FFFF, "CTRL after CLEAR");
    expect_fast_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after CLEAR");
    base = beats_since_reset;

    // clear while counting
    start_traffic();
    core_wait(20);
    fabric_sync();
    read_beats(base, "BEATS counting after CLEAR");
    xfer[0] = nonseq(1'b1, ADDR_CLEAR, 32'h1);
    xfer[1] = nonseq(1'b0, ADDR_BEATS, 32'h0);
    ahb_run(2, 1'b0);
    if (xfer_error[0] || xfer_error[1] || !xfer_done[1])
      fail("CLEAR while counting gets ERROR");
    else if (int'(xfer_rdata[1]) > beat_total_history[xfer_end[1] % HISTORY] -
                                   beat_total_history[(xfer_start[0] - COUNTER_LAG) % HISTORY])
      fail($sformatf("BEATS reads %0d right after a CLEAR while counting", xfer_rdata[1]));

    // reads while the core is in reset, which keeps CTRL
    fork
      core_reset_pulse(150);
      begin
        wait (rst_n === 1'b0);
        core_wait(12);
        fabric_sync();
        for (int i = 3; i < 13; i++)
          xfer[i - 3] = nonseq(1'b0, 12'(4 * i), 32'h0);
        xfer[10] = nonseq(1'b0, ADDR_STATUS, 32'h0);
        xfer[11] = nonseq(1'b0, ADDR_CTRL, 32'h0);
        xfer[12] = nonseq(1'b1, ADDR_CLEAR, 32'h1);
        xfer[13] = nonseq(1'b0, ADDR_BEATS, 32'h0);
        ahb_run(14, 1'b0);
        for (int i = 0; i < 10; i++)
          if (xfer_rdata[i] !== 32'h0 || xfer_error[i])
            fail($sformatf("%s reads %h error %b in core reset", reg_name(i + 3), xfer_rdata[i],
                           xfer_error[i]));
        if (xfer_rdata[10][0] !== 1'b0)
          fail($sformatf("STATUS reads %h in core reset", xfer_rdata[10]));
        if (xfer_rdata[11] !== case_cfg)
          fail($sformatf("CTRL reads %h in core reset", xfer_rdata[11]));
        if (rst_n === 1'b1)
          fail("reads in core reset outlasted the reset");
        if (xfer_waits[13] > 3 || xfer_rdata[13] !== 32'h0 || xfer_error[12] || xfer_waits[12] > 3)
          fail($sformatf("BEATS in core reset: %h after %0d wait states", xfer_rdata[13],
                         xfer_waits[13]));
      end
    join
    core_wait(40);
    fabric_sync();
    read_beats(0, "BEATS after the core reset");
    expect_read(ADDR_CORRECTED, 32'h0, 32'hFFFF_FFFF, "CORRECTED after the core reset");
    expect_read(ADDR_CHASE_MAX, 32'h0, 32'hFFFF_FFFF, "CHASE_MAX after the core reset");
    expect_fast_read(ADDR_CTRL, case_cfg, 32'hFFFF_FFFF, "CTRL after the core reset");
    expect_fast_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the core reset");
    traffic_stop = 1'b1;
    core_wait(2);
  endtask

  task automatic run_regs();
    load_case(case_name);
    start_up(1'b1, 32'h0);
    regs_in_core_reset();
    write_config(case_cfg);
    core_sync();
    fork
      play_case();
      begin
        wait (beats_since_reset > 64);
        fabric_sync();
        regs_while_counting();
      end
    join
    end_stream("after the stream", 1'b0);
    regs_after_stream();
  endtask

  // ==========================================================================
  // Handshake run
  // ==========================================================================

  // A core reset in each core cycle of a counter read and of a CLEAR write,
  // on all-zero traffic: first at the minimum length, then long enough that
  // a transfer waiting at the reset must end before the release.
  task automatic handshake_step(input int delay, input bit write, input int length);
    string what;
    what = $sformatf("handshake %s, reset of %0d cycles at %0d", write ? "CLEAR" : "read",
                     length, delay);
    wait (high_edges >= 12);
    fabric_sync();
    fork
      begin
        if (delay < 0) begin
          wait (rst_n === 1'b0);
          core_wait(-delay);
          fabric_sync();
        end
        xfer[0] = nonseq(write, write ? ADDR_CLEAR : ADDR_BEATS, 32'h1);
        ahb_run(1, 1'b0);
      end
      begin
        if (delay > 0)
          core_wait(delay);
        pulse_request = length;
        wait (pulse_left > 0);
      end
    join
    if (!xfer_done[0] || xfer_error[0])
      fail($sformatf("%s: no OKAY response", what));
    else if (!write)
      check_beats(0, 0, what);
    wait (pulse_left == 0 && rst_n === 1'b1);
    core_sync();
    if (length > CORE_RESET_MIN && xfer_start[0] <= last_fall && xfer_end[0] > last_rise)
      fail($sformatf("%s: the transfer waiting at the reset ends after the release", what));
    core_wait(20);
    fabric_sync();
    read_beats(0, {what, ", read after the reset"});
    if (xfer_waits[0] < 2 || xfer_waits[0] > 24)
      fail($sformatf("%s: counter read takes %0d wait states", what, xfer_waits[0]));
  endtask

  task automatic run_handshake();
    int steps;
    start_up(1'b1, 32'h1);
    write_config(CTRL_RESET);
    expect_zero   = 1'b1;
    traffic_on    = 1'b1;
    traffic_stop  = 1'b0;
    pulse_request = 0;
    pulse_left    = 0;
    core_sync();
    #(core_phase());
    rst_n = 1'b1;
    core_rises++;
    core_sync();
    fork
      traffic_loop();
    join_none
    wait (beats_since_reset >= output_threshold + 32);
    steps = 0;
    for (int delay = -4; delay <= 30; delay++) begin
      handshake_step(delay, 1'b0, CORE_RESET_MIN);
      if (delay % 2 == 0)
        handshake_step(delay, 1'b1, CORE_RESET_MIN);
      steps += (delay % 2 == 0) ? 2 : 1;
    end
    for (int delay = 0; delay <= 26; delay += 2) begin
      handshake_step(delay, delay % 4 == 2, 48);
      steps++;
    end
    $display("handshake: %0d core resets across transfers", steps);
    traffic_stop = 1'b1;
    core_wait(2);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [31:0] value;

    // every bench variable is set before the clocks start
    failures              = 0;
    messages              = 0;
    data_reports          = 0;
    core_edges            = 0;
    core_edge_ns          = 0.0;
    last_fall             = 0;
    last_rise             = 0;
    fall_seen             = 1'b0;
    in_reset              = 1'b0;
    high_edges            = 0;
    beats_since_reset     = 0;
    beats_total           = 0;
    core_falls            = 0;
    core_rises            = 0;
    due                   = '0;
    stream_pos            = -1;
    edge_pos              = -1;
    expect_zero           = 1'b0;
    valid_count           = 0;
    first_valid           = 0;
    last_valid            = 0;
    first_valid_ns        = 0.0;
    last_valid_ns         = 0.0;
    data_mismatch_cycles  = 0;
    valid_mismatch_cycles = 0;
    rule_disagreements    = 0;
    fabric_low_edges      = 0;
    fabric_edges          = 0;
    fabric_fall_edge      = 0;
    fabric_rise_edge      = 0;
    fabric_resets         = 0;
    fabric_releases       = 0;
    watchdog_cycles       = 40000;
    traffic_on            = 1'b0;
    traffic_stop          = 1'b0;
    pulse_request         = 0;
    pulse_left            = 0;
    decoders              = 4;
    slots                 = 16;
    output_threshold      = 256;
    stream_length         = 0;
    case_cfg              = CTRL_RESET;
    other_owner           = 1'b0;
    other_ready           = 1'b1;

    rst_n       = 1'b0;
    soft_valid  = 1'b0;
    soft_data   = '0;
    ahb_hresetn = 1'b0;
    ahb_hsel    = 1'b0;
    ahb_haddr   = 12'h0;
    ahb_htrans  = HTRANS_IDLE;
    ahb_hwrite  = 1'b0;
    ahb_hsize   = HSIZE_WORD;
    ahb_hwdata  = 32'h0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    core_period = 0.941;
    void'($value$plusargs("period_ns=%f", core_period));
    fabric_period = 2.5;
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    core_drive   = 0.1 * core_period;
    fabric_drive = 0.1 * fabric_period;
    $display("test %s, case %s, core %0.3f ns, fabric %0.3f ns", test_name, case_name,
             core_period, fabric_period);

    // clocks: the fabric clock starts 0.37 ns after the core clock
    clk      = 1'b0;
    ahb_hclk = 1'b0;
    fork
      forever begin
        #(core_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37);
        forever begin
          #(fabric_period / 2.0);
          ahb_hclk = ~ahb_hclk;
        end
      end
      begin
        wait (core_edges >= watchdog_cycles);
        $display("ERROR watchdog at %0.1f ns, %0d core cycles", $realtime, core_edges);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "regs":         run_regs();
      "handshake":    run_handshake();
      default:        run_case();
    endcase

    finish_run();
  end

endmodule

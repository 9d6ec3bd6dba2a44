// ============================================================================
// ebro_ahb_regs.sv : AHB-Lite register block, fabric side
// ============================================================================

module ebro_ahb_regs
  import ebro_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [1:0]  hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [1:0]  ctrl,
  input  logic        core_ready,
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_clear,
  input  logic        acknowledge,
  input  logic [31:0] holding
);

  localparam logic [31:0] ID_VALUE     = 32'h4542_5246;
  localparam logic [3:0]  WORD_ID      = 4'd0;
  localparam logic [3:0]  WORD_CTRL    = 4'd1;
  localparam logic [3:0]  WORD_STATUS  = 4'd2;
  localparam logic [3:0]  WORD_FIRST   = 4'd3;
  localparam logic [3:0]  WORD_LAST    = 4'd12;
  localparam logic [3:0]  WORD_CLEAR   = 4'd13;
  localparam logic [1:0]  TRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  TRANS_SEQ    = 2'b11;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_ERROR,
    PHASE_CORE
  } phase_t;

  phase_t      phase;
  logic        ready;
  logic        error;
  logic        ctrl_write;
  logic        clear_write;
  logic [31:0] read_data;
  logic        core_seen;
  logic        acknowledge_seen;

  logic        accept;
  logic [3:0]  word;
  logic        illegal;
  logic        handshake;
  logic [1:0]  ctrl_next;
  logic [31:0] status;
  logic [31:0] local_data;
  logic        take_local;
  logic        take_core;
  logic        waiting;
  logic        core_lost;
  logic        raise;
  logic        answered;
  logic        read_clk;
  logic        reset_error_first;
  logic        reset_error_second;

  // ---- crossings from the core ---------------------------------------------
  ebro_sync u_core_sync (
    .clk      (hclk),
    .async_in (core_ready),
    .sync_out (core_seen)
  );

  ebro_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ---- address phase decode ------------------------------------------------
  assign accept    = hsel && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ) && hready;
  assign word      = haddr[5:2];
  assign illegal   = (hsize != 3'd2) || (haddr[1:0] != 2'd0) || (haddr >= 12'h038);
  assign handshake = hwrite ? (word == WORD_CLEAR) : (word >= WORD_FIRST && word <= WORD_LAST);

  // A CTRL write completing at this edge is forwarded to a CTRL read whose
  // address phase ends at the same edge.
  assign ctrl_next = ctrl_write ? hwdata[1:0] : ctrl;
  assign status    = {12'd0, 4'(DECODERS), 15'd0, core_seen};

  always_comb begin
    case (word)
      WORD_ID:     local_data = ID_VALUE;
      WORD_CTRL:   local_data = {30'd0, ctrl_next};
      WORD_STATUS: local_data = status;
      default:     local_data = '0;
    endcase
  end

  // ---- transfer events ----------------------------------------------------
  // While ready is high, a data phase of this block ends at the coming edge
  // and an address phase may be taken.
  assign take_local = ready && accept && !illegal && !(handshake && core_seen);
  assign take_core  = ready && accept && !illegal && handshake && core_seen;
  assign waiting    = !ready && (phase == PHASE_CORE);
  assign core_lost  = waiting && !core_seen;
  assign raise      = waiting && core_seen && !request && !acknowledge_seen;
  assign answered   = waiting && core_seen && request && acknowledge_seen;

  // ---- transfer ended during the reset ------------------------------------
  // Another subordinate can end an address phase to this block while it is
  // in reset. The transfer gets the two-cycle ERROR response at once, from
  // two flops that reload at every edge, so that they start known after
  // power-up without a reset of their own. ahb_hreadyout is high in the
  // second cycle, in reset, as the response requires.
  always_ff @(posedge hclk) begin
    reset_error_first  <= !rst_n && accept;
    reset_error_second <= reset_error_first;
  end

  // ---- transfer control ----------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      ready      <= 1'b1;
      error      <= 1'b0;
      ctrl_write <= 1'b0;
      ctrl       <= 2'b11;
      request    <= 1'b0;
    end else if (!ready) begin
      if (phase == PHASE_ERROR && !error) begin
        error <= 1'b1;
      end else if (phase != PHASE_CORE || core_lost || answered) begin
        ready <= 1'b1;
        phase <= PHASE_IDLE;
      end
      if (raise)
        request <= 1'b1;
      else if (core_lost || answered)
        request <= 1'b0;
    end else begin
      if (ctrl_write)
        ctrl <= hwdata[1:0];
      phase      <= PHASE_IDLE;
      error      <= 1'b0;
      ctrl_write <= take_local && hwrite && (word == WORD_CTRL);
      if (accept && illegal) begin
        phase <= PHASE_ERROR;
        ready <= 1'b0;
        error <= 1'b1;
      end
      if (take_core) begin
        phase <= PHASE_CORE;
        ready <= 1'b0;
      end
    end
  end

  // ---- held request and read data ------------------------------------------
  always_ff @(posedge hclk) begin
    if (take_core) begin
      request_index <= word;
      clear_write   <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (raise)
      request_clear <= clear_write && hwdata[0];
  end

  ebro_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (take_local || core_lost || answered),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (take_local)
      read_data <= handshake ? 32'd0 : local_data;
    else if (answered)
      read_data <= holding;
    else
      read_data <= '0;
  end

  // Low from the fall of the reset pin, through the synchronizer's clear, so
  // no transfer ends while the block is in reset, other than by ERROR.
  assign hreadyout = reset_error_second || (ready && rst_n && !reset_error_first);
  assign hresp     = error || reset_error_first || reset_error_second;
  assign hrdata    = read_data;

  // ---- checks --------------------------------------------------------------
  // The state before the first reset is arbitrary, and a reset line from
  // another unit can show a short low pulse then, so the checks start once
  // a reset has lasted four cycles. Only the checks read these bits, and
  // synthesis drops them.
  bit [2:0] reset_length = '0;
  bit       reset_seen   = 1'b0;

  always_ff @(posedge hclk) begin
    if (rst_n !== 1'b0)
      reset_length <= '0;
    else if (reset_length != 3'd4)
      reset_length <= reset_length + 3'd1;
    if (reset_length == 3'd4)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge hclk) disable iff (!reset_seen) !rst_n && !reset_error_second |-> !hreadyout);
  assert property (@(posedge hclk) disable iff (!reset_seen) hreadyout && !rst_n |-> hresp);
  assert property (@(posedge hclk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !request && acknowledge_seen |=> !request);

endmodule

// ============================================================================
// ebro_flip_network.sv : record and credit registers between lanes
// ============================================================================

module ebro_flip_network
  import ebro_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [3:0][7:0]                  out_valid,
  input  logic [3:0][7:0][RECORD_BITS-1:0] out_record,
  input  logic [3:0][3:0][2:0]             out_credit,
  output logic [3:0][7:0]                  in_valid,
  output logic [3:0][7:0][RECORD_BITS-1:0] in_record,
  output logic [3:0][3:0][2:0]             in_credit
);

  // Slot 2 d + i of source s becomes slot 2 s + i of destination d, and the
  // credits that lane d frees for source s return in field d at lane s.
  for (genvar source = 0; source < 4; source++) begin : g_source
    logic                             record_clk;
    logic [3:0][1:0][RECORD_BITS-1:0] payload;

    // Records are sparse, so a source's eight payloads load only in cycles
    // in which it sends one.
    ebro_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (|out_valid[source]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    for (genvar dest = 0; dest < 4; dest++) begin : g_dest

      // credit return
      always_ff @(posedge clk) begin
        if (!rst_n)
          in_credit[source][dest] <= '0;
        else
          in_credit[source][dest] <= out_credit[dest][source];
      end

      for (genvar i = 0; i < 2; i++) begin : g_slot

        // record slot
        always_ff @(posedge clk) begin
          if (!rst_n)
            in_valid[dest][2*source+i] <= 1'b0;
          else
            in_valid[dest][2*source+i] <= out_valid[source][2*dest+i];
        end

        always_ff @(posedge record_clk) begin
          payload[dest][i] <= out_record[source][2*dest+i];
        end

        assign in_record[dest][2*source+i] = payload[dest][i];

      end
    end
  end

endmodule

// Byte delay lines that realign the diagonal drain into whole result rows.
module deskew #(
  parameter int COLS = 8
) (
  input  logic              clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              rst_ni,           // no reset flops here, see ROW VALID
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              scan_en,
  input  logic              advance_drain,
  input  logic [COLS*8-1:0] lane_byte,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COLS-1:0]   lane_valid,       // only the last lane is read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COLS*8-1:0] row_bytes,
  output logic              row_valid
);

  // DELAY LINES
  for (genvar c = 0; c < COLS; c++) begin : g_lane
    localparam int DEPTH = COLS - 1 - c;

    if (DEPTH == 0) begin : g_direct
      assign row_bytes[c*8 +: 8] = lane_byte[c*8 +: 8];
    end else begin : g_delay
      logic       lane_clk;
      logic [7:0] stage_q [DEPTH];

      clock_gate clock_gate_lane (
        .clk        (clk),
        .enable     (advance_drain),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        stage_q[0] <= lane_byte[c*8 +: 8];
        for (int k = 1; k < DEPTH; k++) begin
          stage_q[k] <= stage_q[k-1];
        end
      end

      assign row_bytes[c*8 +: 8] = stage_q[DEPTH-1];
    end
  end

  // ROW VALID
  // The last lane has no delay and is the last of a row to arrive, so its valid is the row's valid.
  // The delay lines therefore carry data only and need no reset.
  assign row_valid = lane_valid[COLS-1];

endmodule

// Byte gather from packed filter order into the output channel order of a result beat.
module reorder #(
  parameter int COLS = 8
) (
  input  logic              clk,
  input  logic              rst_ni,
  input  logic              scan_en,
  input  logic              advance_drain,
  input  logic [COLS*8-1:0] row_bytes,
  input  logic              row_valid,
  input  logic [3*COLS-1:0] map,               // byte j takes row byte map[3j+2:3j]
  output logic [COLS*8-1:0] beat_data,
  output logic              beat_valid
);

  // CLOCK GATE
  logic beat_clk;

  clock_gate clock_gate_beat (
    .clk        (clk),
    .enable     (advance_drain),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  // GATHER
  logic [7:0] row_byte [COLS];
  logic [7:0] gathered [COLS];

  for (genvar j = 0; j < COLS; j++) begin : g_byte
    assign row_byte[j] = row_bytes[j*8 +: 8];
    assign gathered[j] = row_byte[map[j*3 +: 3]];
  end

  // BEAT REGISTER
  logic [COLS*8-1:0] beat_data_q;
  logic              beat_valid_q;

  always_ff @(posedge beat_clk) begin
    for (int j = 0; j < COLS; j++) begin
      beat_data_q[j*8 +: 8] <= gathered[j];
    end
  end

  always_ff @(posedge beat_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= row_valid;
    end
  end

  assign beat_data = beat_data_q;
  assign beat_valid = beat_valid_q;

endmodule

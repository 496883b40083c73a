// Diagonal drain of the shadows with rounding shift, INT8 clamp and ReLU in eight lanes.
module requant #(
  parameter int ROWS = 6,
  parameter int COLS = 8
) (
  input  logic                    clk,
  input  logic                    rst_ni,
  input  logic                    scan_en,
  input  logic                    advance_drain,
  input  logic [4:0]              shift,
  input  logic                    relu,
  input  logic [ROWS*COLS*24-1:0] shadow,
  input  logic [ROWS*COLS-1:0]    shadow_full,
  output logic [COLS*8-1:0]       lane_byte,
  output logic [COLS-1:0]         lane_valid
);

  for (genvar c = 0; c < COLS; c++) begin : g_lane

    // CLOCK GATE
    logic lane_clk;

    clock_gate clock_gate_lane (
      .clk        (clk),
      .enable     (advance_drain),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    // LANE REGISTER
    logic [23:0]        pick;
    logic               pick_valid;
    logic signed [23:0] lane_q;
    logic               lane_valid_q;

    always_comb begin
      pick = 24'd0;
      pick_valid = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        pick = pick | (shadow[(r*COLS+c)*24 +: 24] & {24{shadow_full[r*COLS+c]}});
        pick_valid = pick_valid | shadow_full[r*COLS+c];
      end
    end

    always_ff @(posedge lane_clk) begin
      lane_q <= pick;
    end

    always_ff @(posedge lane_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        lane_valid_q <= 1'b0;
      end else begin
        lane_valid_q <= pick_valid;
      end
    end

    // ROUND AND SHIFT
    // A zero is appended below the sum, so that after the arithmetic shift bit 0 holds the last bit shifted out.
    // That bit is the half-up increment, which keeps the result exact for every shift up to 31.
    logic signed [24:0] widened;
    logic signed [24:0] scaled;
    logic [23:0]        truncated;
    logic               increment;
    logic [7:0]         rounded;
    logic               above_max;
    logic               below_min;
    logic [7:0]         rounded_q;
    logic               above_max_q;
    logic               below_min_q;
    logic               rounded_valid_q;

    assign widened = {lane_q, 1'b0};
    assign scaled = widened >>> shift;
    assign truncated = scaled[24:1];
    assign increment = scaled[0];

    // Only the low byte of the rounded value is kept, with flags for a value above 127 or below -128.
    // A truncated 127 that rounds up is the one case in which the increment itself leaves the range.
    assign rounded = truncated[7:0] + {7'd0, increment};
    assign above_max = !truncated[23] && ((|truncated[22:7]) || (increment && (&truncated[6:0])));
    assign below_min = truncated[23] && !(&truncated[22:7]);

    always_ff @(posedge lane_clk) begin
      rounded_q <= rounded;
      above_max_q <= above_max;
      below_min_q <= below_min;
    end

    always_ff @(posedge lane_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        rounded_valid_q <= 1'b0;
      end else begin
        rounded_valid_q <= lane_valid_q;
      end
    end

    // CLAMP AND RELU
    logic       negative;
    logic [7:0] clamped;
    logic [7:0] byte_q;
    logic       byte_valid_q;

    assign negative = below_min_q || (!above_max_q && rounded_q[7]);

    always_comb begin
      if (relu && negative) begin
        clamped = 8'h00;
      end else if (above_max_q) begin
        clamped = 8'h7f;
      end else if (below_min_q) begin
        clamped = 8'h80;
      end else begin
        clamped = rounded_q;
      end
    end

    always_ff @(posedge lane_clk) begin
      byte_q <= clamped;
    end

    always_ff @(posedge lane_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        byte_valid_q <= 1'b0;
      end else begin
        byte_valid_q <= rounded_valid_q;
      end
    end

    assign lane_byte[c*8 +: 8] = byte_q;
    assign lane_valid[c] = byte_valid_q;

  end

endmodule

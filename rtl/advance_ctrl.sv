// Read enable and array-advance enable, with the block-empty status of the layer boundary.
module advance_ctrl #(
  parameter int ROWS = 6,
  parameter int COLS = 8
) (
  input  logic            clk,
  input  logic            rst_ni,
  input  logic [ROWS-1:1] row_ready,
  input  logic            credit_ready,
  input  logic            row0_valid,
  input  logic [1:0]      slot_used,
  output logic            read_enable,
  output logic            block_empty,
  output logic [COLS-1:0] advance_col,
  output logic            advance_requant,
  output logic            advance_deskew,
  output logic            advance_reorder,
  output logic            advance_result,
  output logic            advance_weight
);

  // Enabled edges from row 0's read of a block's last step until its last beat leaves the reorder register.
  localparam logic [4:0] DRAIN_EDGES = 5'(14 + ROWS);

  // READ ENABLE
  assign read_enable = (&row_ready) & credit_ready;

  // ADVANCE COPIES
  // One register per load group, each driving at most about 16 loads: the eight columns, the three drain
  // units, the result port, the weight skew and this block. Keep stops synthesis from merging them.
  localparam int COPIES = COLS + 6;

  logic [COPIES-1:0] advance_q;
  logic              advance_control;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_ni) begin
      if (!rst_ni) begin
        advance_q[i] <= 1'b0;
      end else begin
        advance_q[i] <= read_enable;
      end
    end
  end

  assign advance_col = advance_q[COLS-1:0];
  assign advance_requant = advance_q[COLS];
  assign advance_deskew = advance_q[COLS+1];
  assign advance_reorder = advance_q[COLS+2];
  assign advance_result = advance_q[COLS+3];
  assign advance_weight = advance_q[COLS+4];
  assign advance_control = advance_q[COLS+5];

  // BLOCK EMPTY
  // The count restarts at each valid row 0 read and runs down with the enabled edges, so it is zero once
  // the last result beat of the last read block has entered the result register.
  logic [4:0] drain_count;

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      drain_count <= 5'd0;
    end else if (read_enable & row0_valid) begin
      drain_count <= DRAIN_EDGES;
    end else if (advance_control & (drain_count != 5'd0)) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign block_empty = (drain_count == 5'd0) & (slot_used == 2'b00);

endmodule

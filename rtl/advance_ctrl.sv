// Read enable and array-advance enable, with the result credits and the block-empty status of the layer boundary.
module advance_ctrl #(
  parameter int ROWS = 6,
  parameter int COLS = 8
) (
  input  logic            clk,
  input  logic            rst_ni,
  input  logic            scan_en,
  input  logic [ROWS-1:1] row_ready,
  input  logic            row0_valid,
  input  logic [1:0]      slot_used,
  input  logic [ROWS-1:0] last_column_full,     // shadow_full of the last column, one bit per row
  input  logic            credit_q,             // result_credit as registered at the east edge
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
  localparam logic [4:0] CREDITS = 5'd8;

  // ADVANCE COPIES
  // One register per load group, each driving at most about 16 loads: the eight columns, the three drain
  // units, the result port, the weight skew, this block and the credit check. Keep stops synthesis from
  // merging them.
  localparam int COPIES = COLS + 7;

  logic [COPIES-1:0] advance_q;
  logic              advance_control;
  logic              advance_credit;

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
  assign advance_credit = advance_q[COLS+6];

  // DRAIN VALID COPIES
  // The last lane's valid flags of requant and the reorder register's valid, copied here so that the
  // credit check reads no flag from the east edge. They load whenever the originals' gated clocks run,
  // scan shift included.
  logic       copy_load;
  logic       last_pick_valid;
  logic [2:0] lane_valid_copy;              // lane, rounded and byte stages of the last lane
  logic       beat_valid_copy;
  logic       beat_valid_next;

  assign copy_load = advance_credit | scan_en;
  assign last_pick_valid = |last_column_full;

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      lane_valid_copy <= 3'd0;
      beat_valid_copy <= 1'b0;
    end else if (copy_load) begin
      lane_valid_copy <= {lane_valid_copy[1:0], last_pick_valid};
      beat_valid_copy <= lane_valid_copy[2];
    end
  end

  assign beat_valid_next = lane_valid_copy[2];

  // CREDIT COUNTER
  logic       beat_taken;
  logic [3:0] credit_count;
  logic [4:0] credit_sum;

  assign beat_taken = advance_credit & beat_valid_copy;
  assign credit_sum = {1'b0, credit_count} - 5'(beat_taken) + 5'(credit_q);

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      credit_count <= 4'(CREDITS);
    end else begin
      credit_count <= (credit_sum > CREDITS) ? 4'(CREDITS) : credit_sum[3:0];
    end
  end

  // CREDIT READY
  // The beat held in the reorder register next cycle needs a credit then. Both outcomes of this
  // cycle's edge are computed, and the credit check's own advance copy picks the one that happens.
  logic ready_advance;
  logic ready_hold;
  logic credit_ready;

  assign ready_advance = ~beat_valid_next | ({1'b0, credit_count} + 5'(credit_q) > 5'(beat_valid_copy));
  assign ready_hold = ~beat_valid_copy | (credit_count != 4'd0) | credit_q;
  assign credit_ready = advance_credit ? ready_advance : ready_hold;

  // READ ENABLE
  assign read_enable = (&row_ready) & credit_ready;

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

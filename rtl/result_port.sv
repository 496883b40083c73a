// Result registers at the east edge and the result credit counter.
module result_port (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        advance,
  input  logic [63:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_valid_next,      // beat_valid after an enabled edge
  input  logic        result_credit,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        credit_ready
);

  localparam logic [4:0] CREDITS = 5'd8;

  // RESULT REGISTERS
  logic beat_taken;

  assign beat_taken = advance & beat_valid;

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      result_valid <= 1'b0;
      result_data <= 64'd0;
    end else begin
      result_valid <= beat_taken;
      if (beat_taken) begin
        result_data <= beat_data;
      end
    end
  end

  // CREDIT COUNTER
  logic       credit_q;
  logic [3:0] credit_count;
  logic [4:0] credit_sum;

  assign credit_sum = {1'b0, credit_count} - 5'(beat_taken) + 5'(credit_q);

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      credit_q <= 1'b0;
      credit_count <= 4'(CREDITS);
    end else begin
      credit_q <= result_credit;
      credit_count <= (credit_sum > CREDITS) ? 4'(CREDITS) : credit_sum[3:0];
    end
  end

  // CREDIT READY
  // The beat held in the reorder register next cycle needs a credit then. Both outcomes of this
  // cycle's edge are computed, and advance picks the one that happens.
  logic ready_advance;
  logic ready_hold;

  assign ready_advance = ~beat_valid_next | ({1'b0, credit_count} + 5'(credit_q) > 5'(beat_valid));
  assign ready_hold = ~beat_valid | (credit_count != 4'd0) | credit_q;
  assign credit_ready = advance ? ready_advance : ready_hold;

endmodule

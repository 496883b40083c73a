// Result registers and the result credit register at the east edge.
module result_port (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        advance,
  input  logic [63:0] beat_data,
  input  logic        beat_valid,
  input  logic        result_credit,
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        credit_q
);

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

  // CREDIT REGISTER
  // The credit count and the ready check that reads it are kept in advance_ctrl, beside the loop.
  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= result_credit;
    end
  end

endmodule

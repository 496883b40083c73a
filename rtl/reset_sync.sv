// Two-stage reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_ni,
  input  logic test_mode,
  output logic rst_no
);

  // SYNCHRONIZER
  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // TEST BYPASS
  assign rst_no = test_mode ? rst_ni : second_q;

endmodule

  // ADVANCE COPIES
  // Every copy loads the same read enable and resets with the others, so each equals copy 0. The
  // restructured copy has one more, for the credit check.
  always_comb begin
    for (int i = 1; i < 15; i++) begin
      assert (restructured.advance_ctrl.advance_q[i] == restructured.advance_ctrl.advance_q[0]);
    end
    for (int i = 1; i < 14; i++) begin
      assert (released.advance_ctrl.advance_q[i] == released.advance_ctrl.advance_q[0]);
    end
  end

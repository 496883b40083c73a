  // ROW 5 READY FLAG
  // The mutant's flag may be set through a reset while the design's is clear. The other four
  // flags are clear in both copies whenever the two differ, so the read enable still agrees.
  always_comb begin
    assert (original.act_store.row_ready[4:1] == mutant.act_store.row_ready[4:1]);
    if (original.act_store.row_ready[5] != mutant.act_store.row_ready[5]) begin
      assert (original.act_store.row_ready[4:1] == 4'd0);
    end
  end

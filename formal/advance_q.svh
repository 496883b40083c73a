  // ADVANCE COPIES
  // The mutant's copy 2 keeps its value into the first cycle of a reset, so column 2 of its array
  // takes one edge more than the design's. Every copy agrees again once the reset has held for
  // a cycle, and within the design all copies carry the same value. advance_ctrl has COLS + 7 = 15
  // copies since the credit check took one of its own; with 14 here the credit copy was left free
  // and the induction failed on the ports for no fault of the mutant.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      assert (original.advance_ctrl.advance_q[i] == original.advance_ctrl.advance_q[0]);
      if (i != 2) begin
        assert (mutant.advance_ctrl.advance_q[i] == original.advance_ctrl.advance_q[i]);
      end
    end
    if (original.rst_ni) begin
      assert (mutant.advance_ctrl.advance_q[2] == original.advance_ctrl.advance_q[2]);
    end
  end

  // COLUMN 2 WEIGHTS
  // That edge moves weights down column 2 with every marker clear, so a weight may differ only
  // where its step is not valid.
  for (genvar r = 0; r < 6; r++) begin : g_weight_lemma
    always_comb begin
      if (original.pe_array.g_row[r].g_col[2].pe_cell.valid_q) begin
        assert (original.pe_array.g_row[r].g_col[2].pe_cell.weight_q == mutant.pe_array.g_row[r].g_col[2].pe_cell.weight_q);
        assert (original.pe_array.g_row[r].g_col[2].pe_cell.index_q == mutant.pe_array.g_row[r].g_col[2].pe_cell.index_q);
      end
    end
  end

  // COLUMN 2 PRODUCT AND SUM
  // The extra edge adds the old product into the sum and clears the product, so their total
  // agrees until the next common edge makes both equal.
  for (genvar r = 0; r < 6; r++) begin : g_sum_lemma
    logic [23:0] original_total;
    logic [23:0] mutant_total;

    assign original_total = original.pe_array.g_row[r].g_col[2].pe_cell.sum_q
                          + {{8{original.pe_array.g_row[r].g_col[2].pe_cell.product_q[15]}}, original.pe_array.g_row[r].g_col[2].pe_cell.product_q};
    assign mutant_total = mutant.pe_array.g_row[r].g_col[2].pe_cell.sum_q
                          + {{8{mutant.pe_array.g_row[r].g_col[2].pe_cell.product_q[15]}}, mutant.pe_array.g_row[r].g_col[2].pe_cell.product_q};

    always_comb begin
      if (original.pe_array.g_row[r].g_col[2].pe_cell.product_q != mutant.pe_array.g_row[r].g_col[2].pe_cell.product_q
          || original.pe_array.g_row[r].g_col[2].pe_cell.sum_q != mutant.pe_array.g_row[r].g_col[2].pe_cell.sum_q) begin
        assert (original_total == mutant_total);
        assert (!original.pe_array.g_row[r].g_col[2].pe_cell.product_first_q);
        assert (!original.pe_array.g_row[r].g_col[2].pe_cell.product_last_q);
      end
    end
  end

  // ACTIVATIONS EAST OF COLUMN 1
  // The extra edge also shifts row r's activations of columns 1 to 6 one place east. Those words
  // keep moving ahead of every valid step: the marker of the step that will meet activation
  // register (r, c - k) is k places up column c, or in column c's weight skew registers.
  for (genvar r = 0; r < 6; r++) begin : g_row_lemma
    for (genvar c = 2; c < 8; c++) begin : g_column_lemma
      for (genvar k = 0; k <= c - 2; k++) begin : g_distance_lemma
        logic marker;

        if (k <= r) begin : g_array_marker
          assign marker = original.pe_array.g_row[r-k].g_col[c].pe_cell.valid_q;
        end else begin : g_skew_marker
          assign marker = original.weight_store.g_skew[c].mark_q[c-1-(k-r-1)][2];
        end

        always_comb begin
          if (marker) begin
            assert (original.pe_array.g_row[r].g_col[c-k].pe_cell.act_q == mutant.pe_array.g_row[r].g_col[c-k].pe_cell.act_q);
          end
        end
      end
    end
  end

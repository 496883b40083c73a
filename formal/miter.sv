// Design and mutant side by side on the same inputs, with every output port compared.
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        refill_valid,
  input logic [1:0]  refill_type,
  input logic        refill_last,
  input logic [63:0] refill_data,
  input logic        result_credit,
  input logic        scan_en,
  input logic        test_mode,
  input logic [7:0]  scan_in
);

  // COPIES
  logic        original_refill_ready;
  logic        original_result_valid;
  logic [63:0] original_result_data;
  logic [7:0]  original_scan_out;
  logic        mutant_refill_ready;
  logic        mutant_result_valid;
  logic [63:0] mutant_result_data;
  logic [7:0]  mutant_scan_out;

  huningue original (
    .clk          (clk),
    .rst_n        (rst_n),
    .refill_valid (refill_valid),
    .refill_ready (original_refill_ready),
    .refill_type  (refill_type),
    .refill_last  (refill_last),
    .refill_data  (refill_data),
    .result_valid (original_result_valid),
    .result_data  (original_result_data),
    .result_credit(result_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (original_scan_out)
  );

  huningue_mutant mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .refill_valid (refill_valid),
    .refill_ready (mutant_refill_ready),
    .refill_type  (refill_type),
    .refill_last  (refill_last),
    .refill_data  (refill_data),
    .result_valid (mutant_result_valid),
    .result_data  (mutant_result_data),
    .result_credit(result_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (mutant_scan_out)
  );

  // RESET AND MODE
  // rst_n is low from the first cycle, and every reset lasts at least 32 cycles. Between resets
  // the inputs are free.
  logic       power_up = 1'b1;
  logic [5:0] low_cycles = 6'd0;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (rst_n) begin
      low_cycles <= 6'd0;
    end else if (low_cycles != 6'd32) begin
      low_cycles <= low_cycles + 6'd1;
    end
  end

  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    if (power_up) begin
      assume (!rst_n);
    end
    if (low_cycles != 6'd0 && low_cycles < 6'd32) begin
      assume (!rst_n);
    end
  end

  // POWER-UP STATE
  // Both copies start from the same arbitrary state, register by register. The generator leaves
  // out the mutated register, whose stored value is then free.
  always_comb begin
    if (power_up) begin
      `include "power_up.svh"
    end
  end

  // SRAMS
  // Both copies read the same data, as two macros with the same contents would. That stands only
  // while every pin that the macro samples agrees, which is asserted.
  `define SRAM_PINS(path) \
    assume (original.path.dout1 == mutant.path.dout1); \
    assert (original.path.csb0 == mutant.path.csb0); \
    if (!original.path.csb0) begin \
      assert (original.path.web0 == mutant.path.web0); \
      assert (original.path.wmask0 == mutant.path.wmask0); \
      assert (original.path.addr0 == mutant.path.addr0); \
      assert (original.path.din0 == mutant.path.din0); \
    end \
    assert (original.path.csb1 == mutant.path.csb1); \
    if (!original.path.csb1) begin \
      assert (original.path.addr1 == mutant.path.addr1); \
    end

  for (genvar r = 0; r < 6; r++) begin : g_activation
    always_comb begin
      `SRAM_PINS(act_store.g_row[r].sram)
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_weight
    always_comb begin
      `SRAM_PINS(weight_store.g_sram[b].sram)
    end
  end

  // CUT LOGIC
  // The proof script cuts each PE's product and accumulate sum and each lane's rounding shift
  // into free values, because SAT proves two copies of such logic equal only slowly. What
  // remains of them is what the proofs use: equal operands give equal results, a zero weight
  // gives a zero product, and a zero product leaves the addend unchanged.
  `define CUT_PE(copy, r, c) \
    if (copy.pe_array.g_row[r].g_col[c].pe_cell.weight_gated == 8'd0) begin \
      assume (copy.pe_array.g_row[r].g_col[c].pe_cell.product == 16'd0); \
    end \
    if (copy.pe_array.g_row[r].g_col[c].pe_cell.product_q == 16'd0) begin \
      assume (copy.pe_array.g_row[r].g_col[c].pe_cell.sum_next == copy.pe_array.g_row[r].g_col[c].pe_cell.addend); \
    end

  for (genvar r = 0; r < 6; r++) begin : g_cut_row
    for (genvar c = 0; c < 8; c++) begin : g_cut_column
      always_comb begin
        if (original.pe_array.g_row[r].g_col[c].pe_cell.channel == mutant.pe_array.g_row[r].g_col[c].pe_cell.channel
            && original.pe_array.g_row[r].g_col[c].pe_cell.weight_gated == mutant.pe_array.g_row[r].g_col[c].pe_cell.weight_gated) begin
          assume (original.pe_array.g_row[r].g_col[c].pe_cell.product == mutant.pe_array.g_row[r].g_col[c].pe_cell.product);
        end
        if (original.pe_array.g_row[r].g_col[c].pe_cell.addend == mutant.pe_array.g_row[r].g_col[c].pe_cell.addend
            && original.pe_array.g_row[r].g_col[c].pe_cell.product_q == mutant.pe_array.g_row[r].g_col[c].pe_cell.product_q) begin
          assume (original.pe_array.g_row[r].g_col[c].pe_cell.sum_next == mutant.pe_array.g_row[r].g_col[c].pe_cell.sum_next);
        end
        `CUT_PE(original, r, c)
        `CUT_PE(mutant, r, c)
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_cut_lane
    always_comb begin
      if (original.requant.g_lane[c].lane_q == mutant.requant.g_lane[c].lane_q && original.requant.shift == mutant.requant.shift) begin
        assume (original.requant.g_lane[c].scaled == mutant.requant.g_lane[c].scaled);
      end
    end
  end

  // PORTS
  always_comb begin
    assert (original_refill_ready == mutant_refill_ready);
    assert (original_result_valid == mutant_result_valid);
    assert (original_result_data == mutant_result_data);
    assert (original_scan_out == mutant_scan_out);
  end

  // LEMMAS
  // Induction needs the registers of both copies tied together. Every register outside the
  // proof's exclusions is equal, and the proof's own file covers the rest.
`ifdef LEMMAS
  always_comb begin
    `include "equal.svh"
  end

  `include "lemmas.svh"
`endif

endmodule

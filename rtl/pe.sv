// Processing element with a 4:1 channel select, a signed 8x8 multiply and a 24-bit accumulator.
module pe (
  input  logic        clk,
  input  logic        rst_ni,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [31:0] act_west,
  input  logic [7:0]  weight_north,
  input  logic [1:0]  index_north,
  input  logic [2:0]  mark_north,   // {valid, first, last}
  output logic [31:0] act_east,
  output logic [7:0]  weight_south,
  output logic [1:0]  index_south,
  output logic [2:0]  mark_south,   // {valid, first, last}
  output logic [23:0] shadow,
  output logic        shadow_full
);

  // CLOCK GATE
  logic pe_clk;

  clock_gate clock_gate_pe (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (pe_clk)
  );

  // OPERAND STAGE
  logic [31:0] act_q;
  logic [7:0]  weight_q;
  logic [1:0]  index_q;
  logic        valid_q;
  logic        first_q;
  logic        last_q;

  always_ff @(posedge pe_clk) begin
    act_q <= act_west;
    weight_q <= weight_north;
    index_q <= index_north;
  end

  always_ff @(posedge pe_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= mark_north[2];
      first_q <= mark_north[1];
      last_q <= mark_north[0];
    end
  end

  assign act_east = act_q;
  assign weight_south = weight_q;
  assign index_south = index_q;
  assign mark_south = {valid_q, first_q, last_q};

  // MULTIPLY STAGE
  logic [7:0]  channel;
  logic [7:0]  weight_gated;
  logic [8:0]  weight_pairs;
  logic [8:0]  partial    [4];
  logic [15:0] booth_row  [4];
  logic [3:0]  booth_neg;
  logic [15:0] correction;
  logic [15:0] sum_first;
  logic [14:0] carry_first;
  logic [15:0] sum_second;
  logic [14:0] carry_second;
  logic [15:0] sum_third;
  logic [14:0] carry_third;
  logic [15:0] product;
  logic [15:0] product_q;
  logic        product_first_q;
  logic        product_last_q;

  // The weight is forced to 0 off a valid step, so the product is 0 even while the operands still hold power-up values.
  assign channel = act_q[index_q*8 +: 8];
  assign weight_gated = weight_q & {8{valid_q}};
  assign weight_pairs = {weight_gated, 1'b0};

  // The multiplier is built by hand as a radix-4 Booth carry-save tree, because the generic multiplier map ends in a
  // ripple adder that misses the period. The Booth digits come from the weight, in parallel with the channel select.
  for (genvar k = 0; k < 4; k++) begin : g_booth
    logic digit_one;
    logic digit_two;
    logic [8:0] magnitude;

    assign digit_one = weight_pairs[2*k+1] ^ weight_pairs[2*k];
    assign digit_two = (weight_pairs[2*k+2] ^ weight_pairs[2*k+1]) & ~digit_one;
    assign booth_neg[k] = weight_pairs[2*k+2];
    assign magnitude = ({channel[7], channel} & {9{digit_one}}) | ({channel, 1'b0} & {9{digit_two}});
    assign partial[k] = magnitude ^ {9{booth_neg[k]}};
    assign booth_row[k] = {6'd0, ~partial[k][8], partial[k]} << (2*k);
  end

  // Each row carries an inverted sign bit instead of its sign extension.
  // The constant 16'h5600 takes back the 2^(9+2k) that this adds, and the negate bits complete the two's complements.
  assign correction = 16'h5600 | {9'd0, booth_neg[3], 1'b0, booth_neg[2], 1'b0, booth_neg[1], 1'b0, booth_neg[0]};

  // Carry-save reduction of five rows
  assign sum_first = booth_row[0] ^ booth_row[1] ^ booth_row[2];
  assign carry_first = (booth_row[0][14:0] & booth_row[1][14:0]) | (booth_row[0][14:0] & booth_row[2][14:0]) | (booth_row[1][14:0] & booth_row[2][14:0]);

  assign sum_second = sum_first ^ {carry_first, 1'b0} ^ booth_row[3];
  assign carry_second = (sum_first[14:0] & {carry_first[13:0], 1'b0}) | (sum_first[14:0] & booth_row[3][14:0]) | ({carry_first[13:0], 1'b0} & booth_row[3][14:0]);

  assign sum_third = sum_second ^ {carry_second, 1'b0} ^ correction;
  assign carry_third = (sum_second[14:0] & {carry_second[13:0], 1'b0}) | (sum_second[14:0] & correction[14:0]) | ({carry_second[13:0], 1'b0} & correction[14:0]);

  assign product = sum_third + {carry_third, 1'b0};

  always_ff @(posedge pe_clk) begin
    product_q <= product;
  end

  always_ff @(posedge pe_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_first_q <= first_q;
      product_last_q <= last_q;
    end
  end

  // ACCUMULATE STAGE
  logic [23:0] addend;
  logic [23:0] sum_next;
  logic [23:0] sum_q;
  logic [23:0] shadow_q;
  logic        shadow_full_q;

  assign addend = product_first_q ? 24'd0 : sum_q;
  assign sum_next = addend + {{8{product_q[15]}}, product_q};

  always_ff @(posedge pe_clk) begin
    sum_q <= sum_next;
    if (product_last_q) begin
      shadow_q <= sum_next;
    end
  end

  always_ff @(posedge pe_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      shadow_full_q <= 1'b0;
    end else begin
      shadow_full_q <= product_last_q;
    end
  end

  assign shadow = shadow_q;
  assign shadow_full = shadow_full_q;

endmodule

// Output-stationary array of processing elements, activations moving east and weights moving south.
module pe_array #(
  parameter int ROWS = 6,
  parameter int COLS = 8
) (
  input  logic                    clk,
  input  logic                    rst_ni,
  input  logic                    scan_en,
  input  logic [COLS-1:0]         advance_col,
  input  logic [ROWS*32-1:0]      act_in,
  input  logic [COLS*10-1:0]      wgt_in,     // {index, weight} per column
  input  logic [COLS*3-1:0]       mark_in,    // {valid, first, last} per column
  output logic [ROWS*COLS*24-1:0] shadow,
  output logic [ROWS*COLS-1:0]    shadow_full
);

  // NEIGHBOUR BUSES
  logic [31:0] act_bus    [ROWS][COLS+1];
  logic [7:0]  weight_bus [ROWS+1][COLS];
  logic [1:0]  index_bus  [ROWS+1][COLS];
  logic [2:0]  mark_bus   [ROWS+1][COLS];

  for (genvar r = 0; r < ROWS; r++) begin : g_west
    assign act_bus[r][0] = act_in[r*32 +: 32];
  end

  for (genvar c = 0; c < COLS; c++) begin : g_north
    assign weight_bus[0][c] = wgt_in[c*10 +: 8];
    assign index_bus[0][c] = wgt_in[c*10+8 +: 2];
    assign mark_bus[0][c] = mark_in[c*3 +: 3];
  end

  // PROCESSING ELEMENTS
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      pe pe_cell (
        .clk         (clk),
        .rst_ni      (rst_ni),
        .scan_en     (scan_en),
        .advance     (advance_col[c]),
        .act_west    (act_bus[r][c]),
        .weight_north(weight_bus[r][c]),
        .index_north (index_bus[r][c]),
        .mark_north  (mark_bus[r][c]),
        .act_east    (act_bus[r][c+1]),
        .weight_south(weight_bus[r+1][c]),
        .index_south (index_bus[r+1][c]),
        .mark_south  (mark_bus[r+1][c]),
        .shadow      (shadow[(r*COLS+c)*24 +: 24]),
        .shadow_full (shadow_full[r*COLS+c])
      );
    end
  end

endmodule

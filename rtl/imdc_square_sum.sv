// ----------------------------------------------------------------------------
// imdc_square_sum.sv
// Two-stage sum of two signed squares
// ----------------------------------------------------------------------------
module imdc_square_sum #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] a0,
  input  logic signed [WIDTH-1:0] a1,
  output logic [2*WIDTH-1:0]      sum
);

  // ==========================================================================
  // Folded Booth array layout
  // ==========================================================================

  // With radix-4 digits d_j and L_j the signed value of the bits below digit
  // j, the square is the sum over j of d_j^2 4^(2j) + d_j L_j 2^(2j+1). Each
  // pair of mirrored digit products is thereby taken once, at twice the
  // weight. Row j holds d_j L_j, 2j+1 bits wide, and d_j^2 adds a bit at
  // column 4j (d_j = +-1) or 4j+2 (d_j = +-2).

  localparam int OUT_WIDTH = 2 * WIDTH;
  localparam int DIGITS    = WIDTH / 2;
  localparam int ROW_WIDTH = 2 * DIGITS - 1;

  localparam int KIND_ONE    = 0;
  localparam int KIND_TWO    = 1;
  localparam int KIND_ROW    = 2;
  localparam int KIND_NEGATE = 3;

  // Terms of one square in a column, coded as kind, digit and bit
  function automatic int term_code(input int column, input int slot, input bit count_only);
    int count;
    int code;
    count = 0;
    code  = 0;
    for (int j = 0; j < DIGITS; j++) begin
      if (column == 4 * j) begin
        if (count == slot) begin
          code = (KIND_ONE << 16) | (j << 8);
        end
        count = count + 1;
      end
      if (column == 4 * j + 2) begin
        if (count == slot) begin
          code = (KIND_TWO << 16) | (j << 8);
        end
        count = count + 1;
      end
      if (j > 0 && column >= 2 * j + 1 && column <= 4 * j + 1) begin
        if (count == slot) begin
          code = (KIND_ROW << 16) | (j << 8) | (column - 2 * j - 1);
        end
        count = count + 1;
      end
      if (j > 0 && column == 2 * j + 1) begin
        if (count == slot) begin
          code = (KIND_NEGATE << 16) | (j << 8);
        end
        count = count + 1;
      end
    end
    return count_only ? count : code;
  endfunction

  function automatic int column_height(input int column);
    return term_code(column, 0, 1'b1);
  endfunction

  // Every row carries its sign bit inverted, which leaves minus 2^(4j+1)
  // per row and square.
  function automatic logic [OUT_WIDTH-1:0] sign_constant();
    logic [OUT_WIDTH-1:0] value;
    value = '0;
    for (int j = 1; j < DIGITS; j++) begin
      value = value - (OUT_WIDTH'(2) << (4 * j + 1));
    end
    return value;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CONSTANT = sign_constant();

  // Both squares share one column order, and the constant sits on top
  function automatic int row_count();
    int count;
    int height;
    count = 2;
    for (int c = 0; c < OUT_WIDTH; c++) begin
      height = 2 * column_height(c) + int'(CONSTANT[c]);
      if (height > count) begin
        count = height;
      end
    end
    return count;
  endfunction

  localparam int ROWS = row_count();

  // ==========================================================================
  // Digits and rows
  // ==========================================================================

  // Recoding after "Modified Booth algorithm", section 2.1.2.3 and Table 2.1
  // of Design and Realization of a High Speed 64 x 64-bit Multiplier for Low
  // Power Applications.

  logic [1:0][DIGITS-1:0]                use_single;
  logic [1:0][DIGITS-1:0]                use_double;
  logic [1:0][DIGITS-1:0]                negative;
  logic [1:0][DIGITS-1:0]                increment;
  logic [1:0][DIGITS-1:0][ROW_WIDTH-1:0] row_bits;

  for (genvar s = 0; s < 2; s++) begin : g_square
    logic [WIDTH-1:0] operand;
    logic [WIDTH:0]   padded;

    assign operand = (s == 0) ? a0 : a1;
    assign padded  = {operand, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0] triplet;

      // digit recode
      assign triplet          = padded[2*j+2 : 2*j];
      assign use_single[s][j] = triplet[1] ^ triplet[0];
      assign use_double[s][j] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      assign negative[s][j]   = triplet[2];
      assign increment[s][j]  = negative[s][j] & (use_single[s][j] | use_double[s][j]);

      // The bits below the digit are complemented ahead of the select, and
      // a zero digit then selects zero with its +1 masked.
      if (j == 0) begin : g_first
        assign row_bits[s][j] = '0;
      end else begin : g_row
        logic [2*j-1:0] low;
        logic [2*j:0]   single;
        logic [2*j:0]   double;
        logic [2*j:0]   selected;

        assign low      = operand[2*j-1:0] ^ {(2*j){negative[s][j]}};
        assign single   = {low[2*j-1], low};
        assign double   = {low, negative[s][j]};
        assign selected = ({(2*j+1){use_single[s][j]}} & single) | ({(2*j+1){use_double[s][j]}} & double);

        assign row_bits[s][j] = ROW_WIDTH'({~selected[2*j], selected[2*j-1:0]});
      end
    end
  end

  // ==========================================================================
  // Column packing
  // ==========================================================================

  logic [ROWS-1:0][OUT_WIDTH-1:0] rows;

  for (genvar c = 0; c < OUT_WIDTH; c++) begin : g_column
    localparam int HEIGHT = column_height(c);

    for (genvar r = 0; r < ROWS; r++) begin : g_slot
      if (r < 2 * HEIGHT) begin : g_term
        localparam int SQUARE = (r < HEIGHT) ? 0 : 1;
        localparam int CODE   = term_code(c, r % HEIGHT, 1'b0);
        localparam int KIND   = CODE >> 16;
        localparam int DIGIT  = (CODE >> 8) & 255;
        localparam int BIT    = CODE & 255;

        if (KIND == KIND_ONE) begin : g_one
          assign rows[r][c] = use_single[SQUARE][DIGIT];
        end else if (KIND == KIND_TWO) begin : g_two
          assign rows[r][c] = use_double[SQUARE][DIGIT];
        end else if (KIND == KIND_ROW) begin : g_row
          assign rows[r][c] = row_bits[SQUARE][DIGIT][BIT];
        end else begin : g_negate
          assign rows[r][c] = increment[SQUARE][DIGIT];
        end
      end else if (r == 2 * HEIGHT) begin : g_constant
        assign rows[r][c] = CONSTANT[c];
      end else begin : g_empty
        assign rows[r][c] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tree and final adder
  // ==========================================================================

  // Each square is at most 2^(2 WIDTH - 2), so the sum modulo 2^OUT_WIDTH
  // is exact, a square of -2^(WIDTH-1) included.
  imdc_row_sum #(
    .ROWS  (ROWS),
    .WIDTH (OUT_WIDTH)
  ) u_row_sum (
    .clk  (clk),
    .rows (rows),
    .sum  (sum)
  );

endmodule

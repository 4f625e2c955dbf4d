// ----------------------------------------------------------------------------
// imdc_product_sum.sv
// Two-stage signed sum or difference of two products
// ----------------------------------------------------------------------------
module imdc_product_sum #(
  parameter int A_WIDTH  = 17,
  parameter int B_WIDTH  = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                             clk,
  input  logic signed [A_WIDTH-1:0]        a0,
  input  logic signed [B_WIDTH-1:0]        b0,
  input  logic signed [A_WIDTH-1:0]        a1,
  input  logic signed [B_WIDTH-1:0]        b1,
  output logic signed [A_WIDTH+B_WIDTH:0]  product
);

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int OUT_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int DIGITS    = (B_WIDTH + 1) / 2;
  localparam int PP_WIDTH  = A_WIDTH + 1;
  localparam int ROWS      = 2 * DIGITS + 1;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int rows;
    int levels;
    rows   = ROWS;
    levels = 0;
    while (rows > 2) begin
      rows   = rows_after(rows);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Every partial product carries its sign bit inverted, which leaves a
  // constant of minus 2^(PP_WIDTH-1+2j) per row. Both products share the
  // digit layout, so the rows sum to minus 2^(PP_WIDTH+2j) per digit.
  function automatic logic [OUT_WIDTH-1:0] sign_constant();
    logic [OUT_WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      value = value - (OUT_WIDTH'(1) << (PP_WIDTH + 2 * j));
    end
    return value;
  endfunction

  localparam logic [OUT_WIDTH-1:0] CONSTANT_NONE = sign_constant();
  localparam logic [OUT_WIDTH-1:0] CONSTANT_ONE  = CONSTANT_NONE + (OUT_WIDTH'(1) << (2 * DIGITS - 2));
  localparam logic [OUT_WIDTH-1:0] CONSTANT_TWO  = CONSTANT_NONE + (OUT_WIDTH'(1) << (2 * DIGITS - 1));

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  // Recoding after "Modified Booth algorithm", section 2.1.2.3 and Table 2.1
  // of Design and Realization of a High Speed 64 x 64-bit Multiplier for Low
  // Power Applications. A negative digit takes the one's complement, and its
  // +1 goes into the next row, whose two lowest columns are free.

  logic [ROWS-1:0][OUT_WIDTH-1:0] partial;
  logic [1:0]                     last_negate;

  for (genvar p = 0; p < 2; p++) begin : g_product
    logic signed [A_WIDTH-1:0]  multiplicand;
    logic signed [B_WIDTH-1:0]  multiplier;
    logic        [2*DIGITS:0]   padded;
    logic        [PP_WIDTH-1:0] single;
    logic        [PP_WIDTH-1:0] double;
    logic        [DIGITS-1:0]   negate;

    assign multiplicand = (p == 0) ? a0 : a1;
    assign multiplier   = (p == 0) ? b0 : b1;

    assign padded = {(2 * DIGITS)'(multiplier), 1'b0};
    assign single = {multiplicand[A_WIDTH-1], multiplicand};
    assign double = {multiplicand, 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [2:0]          triplet;
      logic                use_single;
      logic                use_double;
      logic                sign;
      logic [PP_WIDTH-1:0] complemented;
      logic [PP_WIDTH-1:0] row_bits;

      // digit recode
      assign triplet    = padded[2*j+2 : 2*j];
      assign use_single = triplet[1] ^ triplet[0];
      assign use_double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      assign sign       = triplet[2] ^ ((p == 1) && SUBTRACT);

      // The multiplicand is complemented ahead of the select, in parallel
      // with the recode, which keeps one XOR off the tree input. A zero
      // digit then selects zero, so its +1 is masked.
      assign complemented = ({PP_WIDTH{use_single}} & (single ^ {PP_WIDTH{sign}}))
                          | ({PP_WIDTH{use_double}} & (double ^ {PP_WIDTH{sign}}));
      assign negate[j]    = sign & (use_single | use_double);
      assign row_bits     = {~complemented[PP_WIDTH-1], complemented[PP_WIDTH-2:0]};

      if (j == 0) begin : g_first
        assign partial[p*DIGITS+j] = OUT_WIDTH'(row_bits);
      end else begin : g_next
        assign partial[p*DIGITS+j] = (OUT_WIDTH'(row_bits) << (2 * j)) | (OUT_WIDTH'(negate[j-1]) << (2 * j - 2));
      end
    end

    assign last_negate[p] = negate[DIGITS-1];
  end

  // The +1 of both top digits has no free column left, so it joins the sign
  // constant in one extra row.
  assign partial[ROWS-1] = (&last_negate) ? CONSTANT_TWO : (|last_negate) ? CONSTANT_ONE : CONSTANT_NONE;

  // ==========================================================================
  // Compressor tree
  // ==========================================================================

  // Rows are reduced four to two per level with 4:2 compressors built as in
  // section 2.2.2 of the same thesis, and a leftover group of three by a row
  // of full adders. Carries that leave the top column are dropped, since the
  // sum is exact modulo 2^OUT_WIDTH.

  logic [LEVELS:0][ROWS-1:0][OUT_WIDTH-1:0] tree;

  assign tree[0] = partial;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int QUADS  = INPUTS / 4;
    localparam int REST   = INPUTS % 4;

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      logic [OUT_WIDTH-1:0] x1;
      logic [OUT_WIDTH-1:0] x2;
      logic [OUT_WIDTH-1:0] x3;
      logic [OUT_WIDTH-1:0] x4;
      logic [OUT_WIDTH-1:0] first_sum;
      logic [OUT_WIDTH-1:0] carry_out;
      logic [OUT_WIDTH-1:0] carry_in;
      logic [OUT_WIDTH-1:0] second_carry;

      assign x1 = tree[level][4*q];
      assign x2 = tree[level][4*q+1];
      assign x3 = tree[level][4*q+2];
      assign x4 = tree[level][4*q+3];

      // first counter, carry to the next column
      assign first_sum = x1 ^ x2 ^ x3;
      assign carry_out = (x1 & x2) | (x1 & x3) | (x2 & x3);
      assign carry_in  = {carry_out[OUT_WIDTH-2:0], 1'b0};

      // second counter
      assign second_carry = (first_sum & x4) | (first_sum & carry_in) | (x4 & carry_in);

      assign tree[level+1][2*q]   = first_sum ^ x4 ^ carry_in;
      assign tree[level+1][2*q+1] = {second_carry[OUT_WIDTH-2:0], 1'b0};
    end

    if (REST == 3) begin : g_triple
      logic [OUT_WIDTH-1:0] x1;
      logic [OUT_WIDTH-1:0] x2;
      logic [OUT_WIDTH-1:0] x3;
      logic [OUT_WIDTH-1:0] majority;

      assign x1       = tree[level][4*QUADS];
      assign x2       = tree[level][4*QUADS+1];
      assign x3       = tree[level][4*QUADS+2];
      assign majority = (x1 & x2) | (x1 & x3) | (x2 & x3);

      assign tree[level+1][2*QUADS]   = x1 ^ x2 ^ x3;
      assign tree[level+1][2*QUADS+1] = {majority[OUT_WIDTH-2:0], 1'b0};
    end else begin : g_pass
      for (genvar r = 0; r < REST; r++) begin : g_row
        assign tree[level+1][2*QUADS+r] = tree[level][4*QUADS+r];
      end
    end

    // rows past the live count
    for (genvar r = rows_after(INPUTS); r < ROWS; r++) begin : g_unused
      assign tree[level+1][r] = '0;
    end
  end

  // ==========================================================================
  // Stage 1: carry-save pair
  // ==========================================================================

  logic [OUT_WIDTH-1:0] saved_sum;
  logic [OUT_WIDTH-1:0] saved_carry;

  always_ff @(posedge clk) begin
    saved_sum   <= tree[LEVELS][0];
    saved_carry <= tree[LEVELS][1];
  end

  // ==========================================================================
  // Stage 2: carry-propagate adder
  // ==========================================================================

  // Sklansky parallel prefix over generate and propagate pairs
  localparam int PREFIX_LEVELS = $clog2(OUT_WIDTH);

  logic [PREFIX_LEVELS:0][OUT_WIDTH-1:0] group_generate;
  logic [PREFIX_LEVELS:0][OUT_WIDTH-1:0] group_propagate;
  logic [OUT_WIDTH-1:0]                  half_sum;
  logic [OUT_WIDTH-1:0]                  carries;

  assign half_sum           = saved_sum ^ saved_carry;
  assign group_generate[0]  = saved_sum & saved_carry;
  assign group_propagate[0] = half_sum;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar i = 0; i < OUT_WIDTH; i++) begin : g_bit
      localparam int SOURCE = ((i >> level) << level) - 1;

      if (((i >> level) & 1) == 1) begin : g_merge
        assign group_generate[level+1][i]  = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][SOURCE];
      end else begin : g_keep
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign carries = {group_generate[PREFIX_LEVELS][OUT_WIDTH-2:0], 1'b0};

  always_ff @(posedge clk) begin
    product <= half_sum ^ carries;
  end

endmodule

// ----------------------------------------------------------------------------
// imdc_row_sum.sv
// Two-stage sum of partial-product rows
// ----------------------------------------------------------------------------
module imdc_row_sum #(
  parameter int ROWS  = 8,
  parameter int WIDTH = 32
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum
);

  // ==========================================================================
  // Tree shape
  // ==========================================================================

  function automatic int rows_after(input int count);
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // ==========================================================================
  // Compressor tree
  // ==========================================================================

  // Four rows become two per level through 4:2 compressors built as in
  // section 2.2.2 of Design and Realization of a High Speed 64 x 64-bit
  // Multiplier for Low Power Applications, and a leftover group of three
  // goes through one row of full adders. Carries out of the top column are
  // dropped, because the sum is taken modulo 2^WIDTH.

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int QUADS  = INPUTS / 4;
    localparam int REST   = INPUTS % 4;

    for (genvar q = 0; q < QUADS; q++) begin : g_quad
      logic [WIDTH-1:0] x1;
      logic [WIDTH-1:0] x2;
      logic [WIDTH-1:0] x3;
      logic [WIDTH-1:0] x4;
      logic [WIDTH-1:0] first_sum;
      logic [WIDTH-1:0] carry_out;
      logic [WIDTH-1:0] carry_in;
      logic [WIDTH-1:0] second_carry;

      assign x1 = tree[level][4*q];
      assign x2 = tree[level][4*q+1];
      assign x3 = tree[level][4*q+2];
      assign x4 = tree[level][4*q+3];

      // first counter
      assign first_sum = x1 ^ x2 ^ x3;
      assign carry_out = (x1 & x2) | (x1 & x3) | (x2 & x3);
      assign carry_in  = {carry_out[WIDTH-2:0], 1'b0};

      // second counter
      assign second_carry = (first_sum & x4) | (first_sum & carry_in) | (x4 & carry_in);

      assign tree[level+1][2*q]   = first_sum ^ x4 ^ carry_in;
      assign tree[level+1][2*q+1] = {second_carry[WIDTH-2:0], 1'b0};
    end

    if (REST == 3) begin : g_triple
      logic [WIDTH-1:0] x1;
      logic [WIDTH-1:0] x2;
      logic [WIDTH-1:0] x3;
      logic [WIDTH-1:0] majority;

      assign x1       = tree[level][4*QUADS];
      assign x2       = tree[level][4*QUADS+1];
      assign x3       = tree[level][4*QUADS+2];
      assign majority = (x1 & x2) | (x1 & x3) | (x2 & x3);

      assign tree[level+1][2*QUADS]   = x1 ^ x2 ^ x3;
      assign tree[level+1][2*QUADS+1] = {majority[WIDTH-2:0], 1'b0};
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

  logic [WIDTH-1:0] saved_sum;
  logic [WIDTH-1:0] saved_carry;

  always_ff @(posedge clk) begin
    saved_sum   <= tree[LEVELS][0];
    saved_carry <= tree[LEVELS][1];
  end

  // ==========================================================================
  // Stage 2: carry-propagate adder
  // ==========================================================================

  // Sklansky parallel prefix over generate and propagate pairs
  localparam int PREFIX_LEVELS = $clog2(WIDTH);

  logic [PREFIX_LEVELS:0][WIDTH-1:0] group_generate;
  logic [PREFIX_LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]                  half_sum;
  logic [WIDTH-1:0]                  carries;

  assign half_sum           = saved_sum ^ saved_carry;
  assign group_generate[0]  = saved_sum & saved_carry;
  assign group_propagate[0] = half_sum;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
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

  assign carries = {group_generate[PREFIX_LEVELS][WIDTH-2:0], 1'b0};

  always_ff @(posedge clk) begin
    sum <= half_sum ^ carries;
  end

endmodule

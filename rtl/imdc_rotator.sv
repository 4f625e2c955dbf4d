// ----------------------------------------------------------------------------
// imdc_rotator.sv
// Fractional delay rotation of the observation bins
// ----------------------------------------------------------------------------
module imdc_rotator (
  input  logic        clk,
  input  logic        reset,
  input  logic [6:0]  delay,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [8:0]  in_index,
  input  logic [31:0] in_observation,
  input  logic [31:0] in_reference,
  output logic [7:0]  rot_tw_index,
  input  logic [31:0] rot_tw_data,
  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_observation,
  output logic [31:0] out_reference
);

  localparam int TWIDDLE_LATENCY = 2;
  localparam int FACTOR_READY    = TWIDDLE_LATENCY + 5;
  localparam int LATENCY         = FACTOR_READY + 3;

  // ==========================================================================
  // Phase ramp
  // ==========================================================================

  // The phase steps by D from bin to bin and is reloaded where the signed
  // bin index restarts (511 at the head of the stream, 0, and 256), so it
  // is exact for the stream order 511, 0, 1, ..., 511, 0. It rests at zero
  // between streams to keep the twiddle index defined and quiet.
  logic [14:0] delay_wide;
  logic [14:0] phase;
  logic [14:0] phase_next;

  assign delay_wide = 15'(signed'(delay));

  always_comb begin
    if (!in_valid || in_index == 9'd0) begin
      phase_next = '0;
    end else if (in_index == 9'd256) begin
      phase_next = -(delay_wide << 8);
    end else if (in_index == 9'd511) begin
      phase_next = -delay_wide;
    end else begin
      phase_next = phase + delay_wide;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign rot_tw_index = phase[13:6];

  // ==========================================================================
  // Fine factor
  // ==========================================================================

  // The fine lookup waits for the coarse twiddle, which returns from the
  // transform unit TWIDDLE_LATENCY cycles after its index.
  logic [TWIDDLE_LATENCY-1:0][6:0] fine_select;
  logic signed [15:0]              table_cosine;
  logic signed [15:0]              table_sine;

  always_ff @(posedge clk) begin
    fine_select <= {fine_select[TWIDDLE_LATENCY-2:0], phase[14], phase[5:0]};
  end

  // The table is read with its negate input low, and the half-turn sign is
  // applied to the partial products instead. Every fine cosine is 32767 or
  // 32766 and every fine sine is below 512, so only the lowest cosine bit
  // and nine sine bits are kept.
  imdc_fine_table u_fine_table (
    .negate (1'b0),
    .index  (fine_select[TWIDDLE_LATENCY-1][5:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // ==========================================================================
  // Rotation factor, coarse times fine
  // ==========================================================================

  localparam int FACTOR_WIDTH = 32;
  localparam int SINE_DIGITS  = 5;
  localparam int FACTOR_ROWS  = SINE_DIGITS + 3;

  // Rows carry their sign bit inverted, which leaves minus 2^(16+shift) per
  // row: the sine digits at shifts 0 to 8, the cosine step at 0 and the
  // coarse term at 15.
  function automatic logic [FACTOR_WIDTH-1:0] factor_constant();
    logic [FACTOR_WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < SINE_DIGITS; j++) begin
      value = value - (FACTOR_WIDTH'(1) << (16 + 2 * j));
    end
    value = value - (FACTOR_WIDTH'(1) << 16);
    value = value - (FACTOR_WIDTH'(1) << 31);
    return value;
  endfunction

  localparam logic [FACTOR_WIDTH-1:0] FACTOR_CONSTANT = factor_constant();

  // The multiple is complemented ahead of the select, and a zero digit
  // then selects zero with its +1 masked.
  function automatic logic [16:0] booth_row(
    input logic [15:0] multiplicand,
    input logic        use_single,
    input logic        use_double,
    input logic        negative
  );
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] selected;
    single   = {multiplicand[15], multiplicand} ^ {17{negative}};
    double   = {multiplicand, 1'b0} ^ {17{negative}};
    selected = ({17{use_single}} & single) | ({17{use_double}} & double);
    return {~selected[16], selected[15:0]};
  endfunction

  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic               fine_negate;
  logic               fine_step;
  logic [8:0]         fine_sine;
  logic [1:0][15:0]   factor_rounded;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  // twiddle and fine factor registers
  always_ff @(posedge clk) begin
    coarse_re   <= rot_tw_data[15:0];
    coarse_im   <= rot_tw_data[31:16];
    fine_negate <= fine_select[TWIDDLE_LATENCY-1][6];
    fine_step   <= ~table_cosine[0];
    fine_sine   <= table_sine[8:0];
  end

  // With s = -1 past one half turn and Cf = 32767 - fine_step, part 0 is
  // s (Wc_re 2^15 - (1 + fine_step) Wc_re + Wc_im Sf) and part 1 is
  // s (Wc_im 2^15 - (1 + fine_step) Wc_im - Wc_re Sf).
  for (genvar p = 0; p < 2; p++) begin : g_factor
    logic [15:0]                               cosine_operand;
    logic [15:0]                               sine_operand;
    logic [2*SINE_DIGITS:0]                    padded;
    logic [SINE_DIGITS-1:0]                    sine_carry;
    logic [SINE_DIGITS-1:0][16:0]              sine_row;
    logic [16:0]                               step_row;
    logic                                      step_carry;
    logic [16:0]                               coarse_row;
    logic [FACTOR_ROWS-1:0][FACTOR_WIDTH-1:0] rows;
    logic [FACTOR_WIDTH-1:0]                   sum;

    assign cosine_operand = (p == 0) ? coarse_re : coarse_im;
    assign sine_operand   = (p == 0) ? coarse_im : coarse_re;

    // sine digits
    assign padded = {1'b0, fine_sine, 1'b0};

    for (genvar j = 0; j < SINE_DIGITS; j++) begin : g_digit
      logic [2:0] triplet;
      logic       use_single;
      logic       use_double;
      logic       negative;

      assign triplet    = padded[2*j+2 : 2*j];
      assign use_single = triplet[1] ^ triplet[0];
      assign use_double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      assign negative   = triplet[2] ^ fine_negate ^ (p == 1);

      assign sine_row[j]   = booth_row(sine_operand, use_single, use_double, negative);
      assign sine_carry[j] = negative & (use_single | use_double);
    end

    // cosine step, digit -s (1 + fine_step)
    assign step_row   = booth_row(cosine_operand, ~fine_step, fine_step, ~fine_negate);
    assign step_carry = ~fine_negate;

    // coarse term, digit s at 2^15
    assign coarse_row = booth_row(cosine_operand, 1'b1, 1'b0, fine_negate);

    // Each +1 of a complemented row goes into a free low column of another row
    for (genvar j = 0; j < SINE_DIGITS; j++) begin : g_sine_row
      if (j == 0) begin : g_first
        assign rows[j] = FACTOR_WIDTH'(sine_row[j]);
      end else begin : g_next
        assign rows[j] = (FACTOR_WIDTH'(sine_row[j]) << (2 * j)) | (FACTOR_WIDTH'(sine_carry[j-1]) << (2 * j - 2));
      end
    end

    assign rows[SINE_DIGITS]   = FACTOR_WIDTH'(step_row);
    assign rows[SINE_DIGITS+1] = (FACTOR_WIDTH'(coarse_row) << 15)
                               | (FACTOR_WIDTH'(sine_carry[SINE_DIGITS-1]) << (2 * SINE_DIGITS - 2))
                               | FACTOR_WIDTH'(step_carry);
    assign rows[SINE_DIGITS+2] = FACTOR_CONSTANT | (FACTOR_WIDTH'(fine_negate) << 15);

    imdc_row_sum #(
      .ROWS  (FACTOR_ROWS),
      .WIDTH (FACTOR_WIDTH)
    ) u_row_sum (
      .clk  (clk),
      .rows (rows),
      .sum  (sum)
    );

    imdc_round_sat #(
      .IN_WIDTH (FACTOR_WIDTH),
      .SHIFT    (15)
    ) u_round (
      .value  (sum),
      .result (factor_rounded[p])
    );
  end

  always_ff @(posedge clk) begin
    factor_re <= factor_rounded[0];
    factor_im <= factor_rounded[1];
  end

  // ==========================================================================
  // Bin rotation
  // ==========================================================================

  logic [FACTOR_READY-1:0][31:0] observation_delay;
  logic signed [15:0]            bin_re;
  logic signed [15:0]            bin_im;
  logic signed [32:0]            bin_product_re;
  logic signed [32:0]            bin_product_im;
  logic signed [15:0]            bin_rounded_re;
  logic signed [15:0]            bin_rounded_im;

  always_ff @(posedge clk) begin
    observation_delay <= {observation_delay[FACTOR_READY-2:0], in_observation};
  end

  assign bin_re = observation_delay[FACTOR_READY-1][15:0];
  assign bin_im = observation_delay[FACTOR_READY-1][31:16];

  // X_re R_re - X_im R_im
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b1)
  ) u_bin_re (
    .clk     (clk),
    .a0      (bin_re),
    .b0      (factor_re),
    .a1      (bin_im),
    .b1      (factor_im),
    .product (bin_product_re)
  );

  // X_re R_im + X_im R_re
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b0)
  ) u_bin_im (
    .clk     (clk),
    .a0      (bin_re),
    .b0      (factor_im),
    .a1      (bin_im),
    .b1      (factor_re),
    .product (bin_product_im)
  );

  imdc_round_sat #(
    .IN_WIDTH (33),
    .SHIFT    (15)
  ) u_bin_round_re (
    .value  (bin_product_re),
    .result (bin_rounded_re)
  );

  imdc_round_sat #(
    .IN_WIDTH (33),
    .SHIFT    (15)
  ) u_bin_round_im (
    .value  (bin_product_im),
    .result (bin_rounded_im)
  );

  always_ff @(posedge clk) begin
    out_observation <= {bin_rounded_im, bin_rounded_re};
  end

  // ==========================================================================
  // Reference alignment and bin tags
  // ==========================================================================

  logic [LATENCY-1:0][31:0] reference_delay;
  logic [LATENCY-1:0]       valid_delay;
  logic [LATENCY-1:0]       last_delay;

  always_ff @(posedge clk) begin
    reference_delay <= {reference_delay[LATENCY-2:0], in_reference};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      last_delay  <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], in_valid};
      last_delay  <= {last_delay[LATENCY-2:0], in_valid & in_last};
    end
  end

  // Reduced fine table range, checked when a valid bin reads the table
  always_ff @(posedge clk) begin
    if (valid_delay[TWIDDLE_LATENCY]) begin
      assert (table_cosine[15:1] == 15'h3FFF && table_sine[15:9] == 7'd0)
        else $error("imdc_rotator: fine factor %0d, %0d outside the reduced range", table_cosine, table_sine);
    end
  end

  assign out_reference = reference_delay[LATENCY-1];
  assign out_valid     = valid_delay[LATENCY-1];
  assign out_last      = last_delay[LATENCY-1];

endmodule

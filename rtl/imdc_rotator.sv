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
  logic signed [15:0]              fine_cosine;
  logic signed [15:0]              fine_sine;
  logic signed [15:0]              table_cosine;
  logic signed [15:0]              table_sine;

  always_ff @(posedge clk) begin
    fine_select <= {fine_select[TWIDDLE_LATENCY-2:0], phase[14], phase[5:0]};
  end

  imdc_fine_table u_fine_table (
    .negate (fine_select[TWIDDLE_LATENCY-1][6]),
    .index  (fine_select[TWIDDLE_LATENCY-1][5:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // ==========================================================================
  // Rotation factor, coarse times fine
  // ==========================================================================

  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic signed [32:0] factor_product_re;
  logic signed [32:0] factor_product_im;
  logic signed [15:0] factor_rounded_re;
  logic signed [15:0] factor_rounded_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;

  // twiddle and fine factor registers
  always_ff @(posedge clk) begin
    coarse_re   <= rot_tw_data[15:0];
    coarse_im   <= rot_tw_data[31:16];
    fine_cosine <= table_cosine;
    fine_sine   <= table_sine;
  end

  // Wc_re Cf + Wc_im Sf
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b0)
  ) u_factor_re (
    .clk     (clk),
    .a0      (coarse_re),
    .b0      (fine_cosine),
    .a1      (coarse_im),
    .b1      (fine_sine),
    .product (factor_product_re)
  );

  // Wc_im Cf - Wc_re Sf
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b1)
  ) u_factor_im (
    .clk     (clk),
    .a0      (coarse_im),
    .b0      (fine_cosine),
    .a1      (coarse_re),
    .b1      (fine_sine),
    .product (factor_product_im)
  );

  imdc_round_sat #(
    .IN_WIDTH (33),
    .SHIFT    (15)
  ) u_factor_round_re (
    .value  (factor_product_re),
    .result (factor_rounded_re)
  );

  imdc_round_sat #(
    .IN_WIDTH (33),
    .SHIFT    (15)
  ) u_factor_round_im (
    .value  (factor_product_im),
    .result (factor_rounded_im)
  );

  always_ff @(posedge clk) begin
    factor_re <= factor_rounded_re;
    factor_im <= factor_rounded_im;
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

  assign out_reference = reference_delay[LATENCY-1];
  assign out_valid     = valid_delay[LATENCY-1];
  assign out_last      = last_delay[LATENCY-1];

endmodule

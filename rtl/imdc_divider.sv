// ----------------------------------------------------------------------------
// imdc_divider.sv
// Radix-4 restoring divider with quotient clamp
// ----------------------------------------------------------------------------
module imdc_divider (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [41:0] numerator,
  input  logic        [41:0] divisor,
  output logic               done,
  output logic signed [19:0] quotient
);

  // The quotient of numerator * 2^16 / divisor is clamped to a magnitude of
  // 2^18. Any |q| >= 2^18 takes c - q outside the 18-bit range for every
  // 18-bit c, so sat18(c - q) and its saturation flag are unchanged.

  localparam int LAST_STEP = 9;

  logic        prepare;
  logic        busy;
  logic        finish;
  logic [3:0]  step;
  logic        negative;
  logic        overflow;
  logic [3:0]  low_bits;
  logic [41:0] divisor_held;
  logic [43:0] triple;
  logic [41:0] remainder;
  logic [17:0] magnitude;

  logic [41:0] held_magnitude;
  logic [43:0] partial;
  logic [44:0] minus_one;
  logic [44:0] minus_two;
  logic [44:0] minus_three;
  logic        at_least_one;
  logic        at_least_two;
  logic        at_least_three;
  logic [1:0]  digit;
  logic [41:0] next_remainder;
  logic        clamp;
  logic [18:0] clamped_magnitude;

  logic        divisor_clk;
  logic        triple_clk;
  logic        remainder_clk;
  logic        magnitude_clk;
  logic        quotient_clk;

  // ==========================================================================
  // Step datapath
  // ==========================================================================

  // The numerator is held as it comes and made positive in the next cycle,
  // which keeps the operand select out of the negation path.
  assign held_magnitude = negative ? 42'(-remainder) : remainder;

  assign partial     = {remainder, low_bits[3:2]};
  assign minus_one   = {1'b0, partial} - {3'b000, divisor_held};
  assign minus_two   = {1'b0, partial} - {2'b00, divisor_held, 1'b0};
  assign minus_three = {1'b0, partial} - {1'b0, triple};

  // The triple is not valid in step 0, so the larger digits are qualified
  // by the smaller ones.
  assign at_least_one   = ~minus_one[44];
  assign at_least_two   = at_least_one & ~minus_two[44];
  assign at_least_three = at_least_two & ~minus_three[44];

  always_comb begin
    if (at_least_three) begin
      digit          = 2'd3;
      next_remainder = minus_three[41:0];
    end else if (at_least_two) begin
      digit          = 2'd2;
      next_remainder = minus_two[41:0];
    end else if (at_least_one) begin
      digit          = 2'd1;
      next_remainder = minus_one[41:0];
    end else begin
      digit          = 2'd0;
      next_remainder = partial[41:0];
    end
  end

  // Step 0 compares |numerator| / 4 with the divisor, so any digit there
  // means a quotient of 2^18 or more.
  assign clamp             = busy & (step == 4'd0) & at_least_one;
  assign clamped_magnitude = overflow ? 19'h40000 : {1'b0, magnitude};

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare  <= 1'b0;
      busy     <= 1'b0;
      finish   <= 1'b0;
      step     <= 4'd0;
      negative <= 1'b0;
      overflow <= 1'b0;
      low_bits <= 4'd0;
      done     <= 1'b0;
    end else begin
      done   <= finish;
      finish <= 1'b0;

      if (start) begin
        prepare  <= 1'b1;
        negative <= numerator[41];
        overflow <= 1'b0;
      end else if (prepare) begin
        prepare  <= 1'b0;
        busy     <= 1'b1;
        step     <= 4'd0;
        low_bits <= held_magnitude[3:0];
      end else if (busy) begin
        step     <= step + 4'd1;
        low_bits <= {low_bits[1:0], 2'b00};

        if (clamp) begin
          busy     <= 1'b0;
          finish   <= 1'b1;
          overflow <= 1'b1;
        end else if (step == 4'(LAST_STEP)) begin
          busy   <= 1'b0;
          finish <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  imdc_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    if (reset) begin
      divisor_held <= '0;
    end else begin
      divisor_held <= divisor;
    end
  end

  imdc_clock_gate u_triple_gate (
    .clk         (clk),
    .enable      ((busy & (step == 4'd0)) | reset),
    .test_enable (scan_en),
    .gated_clk   (triple_clk)
  );

  always_ff @(posedge triple_clk) begin
    if (reset) begin
      triple <= '0;
    end else begin
      triple <= {2'b00, divisor_held} + {1'b0, divisor_held, 1'b0};
    end
  end

  // ==========================================================================
  // Remainder and quotient
  // ==========================================================================

  imdc_clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (start | prepare | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (reset) begin
      remainder <= '0;
    end else if (start) begin
      remainder <= numerator;
    end else if (prepare) begin
      remainder <= 42'(held_magnitude[41:4]);
    end else begin
      remainder <= next_remainder;
    end
  end

  imdc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (start | busy | reset),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    if (reset || start) begin
      magnitude <= '0;
    end else begin
      magnitude <= {magnitude[15:0], digit};
    end
  end

  imdc_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (finish | reset),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    if (reset) begin
      quotient <= '0;
    end else if (negative) begin
      quotient <= -20'(clamped_magnitude);
    end else begin
      quotient <= 20'(clamped_magnitude);
    end
  end

endmodule

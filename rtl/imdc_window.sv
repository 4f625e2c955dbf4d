// ----------------------------------------------------------------------------
// imdc_window.sv
// Three-bin Hann window in the frequency domain
// ----------------------------------------------------------------------------
module imdc_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic        out_last,
  output logic [31:0] out_sample
);

  // ==========================================================================
  // Neighbour registers
  // ==========================================================================

  // The incoming sample is the upper neighbour of the centre bin. A stream
  // begins with bin 511 and ends with bin 0 again, so the centre runs over
  // bins 0 to 511 and the window wraps without extra storage.
  logic [31:0] centre;
  logic [31:0] lower;
  logic        centre_valid;
  logic        lower_valid;
  logic        centre_last;
  logic        lower_last;

  always_ff @(posedge clk) begin
    centre <= in_sample;
    lower  <= centre;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
      lower_valid  <= 1'b0;
      centre_last  <= 1'b0;
      lower_last   <= 1'b0;
    end else begin
      centre_valid <= in_valid;
      lower_valid  <= centre_valid;
      centre_last  <= in_valid & in_last;
      lower_last   <= centre_last;
    end
  end

  // ==========================================================================
  // Kernel sum, 2 X[k] - X[k-1] - X[k+1]
  // ==========================================================================

  logic signed [15:0] centre_re;
  logic signed [15:0] centre_im;
  logic signed [15:0] lower_re;
  logic signed [15:0] lower_im;
  logic signed [15:0] upper_re;
  logic signed [15:0] upper_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic               triple_valid;
  logic               sum_valid;
  logic               sum_last;

  assign centre_re = centre[15:0];
  assign centre_im = centre[31:16];
  assign lower_re  = lower[15:0];
  assign lower_im  = lower[31:16];
  assign upper_re  = in_sample[15:0];
  assign upper_im  = in_sample[31:16];

  always_ff @(posedge clk) begin
    sum_re <= (18'(centre_re) <<< 1) - 18'(lower_re) - 18'(upper_re);
    sum_im <= (18'(centre_im) <<< 1) - 18'(lower_im) - 18'(upper_im);
  end

  // A triple is kept only when it lies inside one stream
  assign triple_valid = in_valid & centre_valid & lower_valid & ~centre_last & ~lower_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= triple_valid;
      sum_last  <= triple_valid & in_last;
    end
  end

  // ==========================================================================
  // Divide by four and saturate
  // ==========================================================================

  logic signed [15:0] rounded_re;
  logic signed [15:0] rounded_im;

  imdc_round_sat #(
    .IN_WIDTH (18),
    .SHIFT    (2)
  ) u_round_re (
    .value  (sum_re),
    .result (rounded_re)
  );

  imdc_round_sat #(
    .IN_WIDTH (18),
    .SHIFT    (2)
  ) u_round_im (
    .value  (sum_im),
    .result (rounded_im)
  );

  always_ff @(posedge clk) begin
    out_sample <= {rounded_im, rounded_re};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= sum_valid;
      out_last  <= sum_last;
    end
  end

endmodule

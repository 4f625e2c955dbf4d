// ----------------------------------------------------------------------------
// imdc_cross_spectrum.sv
// Cross-spectrum and powers, scaled for averaging
// ----------------------------------------------------------------------------
module imdc_cross_spectrum (
  input  logic               clk,
  input  logic               reset,
  input  logic [2:0]         count_log2,
  input  logic               in_valid,
  input  logic               in_last,
  input  logic [31:0]        in_observation,
  input  logic [31:0]        in_reference,
  output logic               out_valid,
  output logic               out_last,
  output logic signed [31:0] term_c_re,
  output logic signed [31:0] term_c_im,
  output logic [31:0]        term_po,
  output logic [31:0]        term_pr
);

  logic signed [15:0] observation_re;
  logic signed [15:0] observation_im;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;

  assign observation_re = in_observation[15:0];
  assign observation_im = in_observation[31:16];
  assign reference_re   = in_reference[15:0];
  assign reference_im   = in_reference[31:16];

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [32:0] c_re;
  logic signed [32:0] c_im;
  logic [31:0]        po;
  logic [31:0]        pr;

  // Yo_re Yr_re + Yo_im Yr_im
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b0)
  ) u_c_re (
    .clk     (clk),
    .a0      (observation_re),
    .b0      (reference_re),
    .a1      (observation_im),
    .b1      (reference_im),
    .product (c_re)
  );

  // Yo_im Yr_re - Yo_re Yr_im
  imdc_product_sum #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .SUBTRACT (1'b1)
  ) u_c_im (
    .clk     (clk),
    .a0      (observation_im),
    .b0      (reference_re),
    .a1      (observation_re),
    .b1      (reference_im),
    .product (c_im)
  );

  // Yo_re^2 + Yo_im^2
  imdc_square_sum #(
    .WIDTH (16)
  ) u_po (
    .clk (clk),
    .a0  (observation_re),
    .a1  (observation_im),
    .sum (po)
  );

  // Yr_re^2 + Yr_im^2
  imdc_square_sum #(
    .WIDTH (16)
  ) u_pr (
    .clk (clk),
    .a0  (reference_re),
    .a1  (reference_im),
    .sum (pr)
  );

  // ==========================================================================
  // Scale by the average count
  // ==========================================================================

  // Each product can reach 2^31 and fits 32 bits only after the shift, so
  // the count must be at least 2 (count_log2 of 1 or more).
  logic signed [32:0] shifted_c_re;
  logic signed [32:0] shifted_c_im;
  logic [31:0]        shifted_po;
  logic [31:0]        shifted_pr;

  assign shifted_c_re = c_re >>> count_log2;
  assign shifted_c_im = c_im >>> count_log2;
  assign shifted_po   = po >> count_log2;
  assign shifted_pr   = pr >> count_log2;

  always_ff @(posedge clk) begin
    term_c_re <= shifted_c_re[31:0];
    term_c_im <= shifted_c_im[31:0];
    term_po   <= shifted_po;
    term_pr   <= shifted_pr;
  end

  // ==========================================================================
  // Bin tags
  // ==========================================================================

  logic [2:0] valid_delay;
  logic [2:0] last_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
      last_delay  <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], in_valid};
      last_delay  <= {last_delay[1:0], in_valid & in_last};
    end
  end

  assign out_valid = valid_delay[2];
  assign out_last  = last_delay[2];

endmodule

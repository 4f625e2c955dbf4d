// ----------------------------------------------------------------------------
// imdc_spectral.sv
// Spectral pass, averaging and term accumulate
// ----------------------------------------------------------------------------
module imdc_spectral (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  bin_valid,
  input  logic [8:0]            bin_index,
  input  logic                  bin_last,
  input  logic [31:0]           ref_bin,
  input  logic [31:0]           obs_bin,
  input  logic [6:0]            cfg_delay,
  input  logic [2:0]            cfg_count_log2,
  input  logic                  first_pair,
  input  logic                  final_start,
  input  logic [7:0]            cfg_term_en,
  input  logic [7:0][8:0]       cfg_first,
  input  logic [7:0][8:0]       cfg_last,
  input  logic [7:0][8:0]       cfg_first2,
  input  logic [7:0][8:0]       cfg_last2,
  output logic [7:0]            rot_tw_index,
  input  logic [31:0]           rot_tw_data,
  output logic                  pair_done,
  output logic                  final_done,
  output logic                  avg_saturated,
  output logic                  final_active,
  output logic [7:0][3:0][41:0] term_acc
);

  // ==========================================================================
  // Pair mode
  // ==========================================================================

  // Held from the bin stream until the next one, so the averaging writes
  // that trail the stream still see the mode of their own pair.
  logic pair_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_first <= 1'b0;
    end else if (bin_valid) begin
      pair_first <= first_pair;
    end
  end

  // ==========================================================================
  // Rotator
  // ==========================================================================

  logic        rotated_valid;
  logic        rotated_last;
  logic [31:0] rotated_observation;
  logic [31:0] aligned_reference;

  imdc_rotator u_rotator (
    .clk             (clk),
    .reset           (reset),
    .delay           (cfg_delay),
    .in_valid        (bin_valid),
    .in_last         (bin_last),
    .in_index        (bin_index),
    .in_observation  (obs_bin),
    .in_reference    (ref_bin),
    .rot_tw_index    (rot_tw_index),
    .rot_tw_data     (rot_tw_data),
    .out_valid       (rotated_valid),
    .out_last        (rotated_last),
    .out_observation (rotated_observation),
    .out_reference   (aligned_reference)
  );

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic        windowed_valid;
  logic        windowed_last;
  logic [31:0] windowed_observation;
  logic [31:0] windowed_reference;

  imdc_window u_window_obs (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (rotated_valid),
    .in_last    (rotated_last),
    .in_sample  (rotated_observation),
    .out_valid  (windowed_valid),
    .out_last   (windowed_last),
    .out_sample (windowed_observation)
  );

  // Same tags as the observation, so the valid outputs are left open
  imdc_window u_window_ref (
    .clk        (clk),
    .reset      (reset),
    .in_valid   (rotated_valid),
    .in_last    (rotated_last),
    .in_sample  (aligned_reference),
    .out_valid  (),
    .out_last   (),
    .out_sample (windowed_reference)
  );

  // ==========================================================================
  // Cross-spectrum
  // ==========================================================================

  logic               term_valid;
  logic               term_last;
  logic signed [31:0] term_c_re;
  logic signed [31:0] term_c_im;
  logic [31:0]        term_po;
  logic [31:0]        term_pr;

  imdc_cross_spectrum u_cross_spectrum (
    .clk            (clk),
    .reset          (reset),
    .count_log2     (cfg_count_log2),
    .in_valid       (windowed_valid),
    .in_last        (windowed_last),
    .in_observation (windowed_observation),
    .in_reference   (windowed_reference),
    .out_valid      (term_valid),
    .out_last       (term_last),
    .term_c_re      (term_c_re),
    .term_c_im      (term_c_im),
    .term_po        (term_po),
    .term_pr        (term_pr)
  );

  // ==========================================================================
  // Averaging banks
  // ==========================================================================

  logic         final_read;
  logic [8:0]   final_bin;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  // Bank reads are requested with the windowed bin, three cycles ahead of
  // its terms, which matches the cross-spectrum latency.
  imdc_average u_average (
    .clk           (clk),
    .reset         (reset),
    .first_pair    (pair_first),
    .request_valid (windowed_valid),
    .term_valid    (term_valid),
    .term_last     (term_last),
    .term_c_re     (term_c_re),
    .term_c_im     (term_c_im),
    .term_po       (term_po),
    .term_pr       (term_pr),
    .final_read    (final_read),
    .final_bin     (final_bin),
    .even_data     (even_data),
    .odd_data      (odd_data),
    .pair_done     (pair_done),
    .avg_saturated (avg_saturated)
  );

  // ==========================================================================
  // Term accumulate
  // ==========================================================================

  imdc_term_accumulate u_term_accumulate (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .final_start  (final_start),
    .term_en      (cfg_term_en),
    .first        (cfg_first),
    .last         (cfg_last),
    .first2       (cfg_first2),
    .last2        (cfg_last2),
    .final_read   (final_read),
    .final_bin    (final_bin),
    .even_data    (even_data),
    .odd_data     (odd_data),
    .final_done   (final_done),
    .final_active (final_active),
    .term_acc     (term_acc)
  );

endmodule

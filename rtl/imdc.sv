// ----------------------------------------------------------------------------
// imdc.sv
// Intermodulation calibration engine, top level
// ----------------------------------------------------------------------------
module imdc #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  output logic        ref_tready,
  input  logic [63:0] obs_tdata,
  input  logic        obs_tvalid,
  input  logic        obs_tuser,
  output logic        obs_tready,

  output logic [35:0] coef_data,
  output logic [2:0]  coef_index,
  output logic        coef_last,
  output logic        coef_valid,
  input  logic        coef_ready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                  core_reset;
  logic                  axil_reset;

  logic                  enable;
  logic                  load_toggle;
  logic                  clear_toggle;
  logic                  load_copy;
  logic                  clear_copy;
  logic                  flags_toggle;
  logic                  flags_copy;
  logic [16:0]           flags_mask;
  logic [2:0]            cfg_count_log2;
  logic [6:0]            cfg_delay;
  logic [7:0]            cfg_term_en;
  logic [19:0]           cfg_settle;
  logic [7:0][8:0]       cfg_first;
  logic [7:0][8:0]       cfg_last;
  logic [7:0][8:0]       cfg_first2;
  logic [7:0][8:0]       cfg_last2;
  logic [7:0][17:0]      init_i;
  logic [7:0][17:0]      init_q;

  logic [2:0]            run_count_log2;
  logic [6:0]            run_delay;
  logic [7:0]            run_term_en;
  logic [7:0][8:0]       run_first;
  logic [7:0][8:0]       run_last;
  logic [7:0][8:0]       run_first2;
  logic [7:0][8:0]       run_last2;

  logic                  discard;
  logic                  pair_start;
  logic                  abandon;
  logic                  capture_done;
  logic                  capture_busy;
  logic                  capture_dropped;
  logic                  fft_busy;
  logic                  stream_busy;
  logic                  bin_valid;
  logic [8:0]            bin_index;
  logic                  bin_last;
  logic [31:0]           ref_bin;
  logic [31:0]           obs_bin;
  logic                  stream_done;
  logic [7:0]            rot_tw_index;
  logic [31:0]           rot_tw_data;

  logic                  first_pair;
  logic                  final_start;
  logic                  pair_done;
  logic                  final_done;
  logic                  avg_saturated;
  logic                  final_active;
  logic [7:0][3:0][41:0] term_acc;

  logic                  newton_start;
  logic                  newton_load;
  logic                  newton_done;
  logic [7:0]            pr_zero;
  logic [7:0]            coef_saturated;
  logic [7:0][17:0]      coef_i;
  logic [7:0][17:0]      coef_q;

  logic                  send_start;
  logic                  send_done;

  logic [2:0]            state_code;
  logic [7:0]            flag_pr_zero;
  logic [7:0]            flag_coef_saturated;
  logic                  flag_avg_saturated;
  logic [31:0]           pair_count;
  logic [31:0]           update_count;
  logic [31:0]           pass_count;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  imdc_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  imdc_reset_sync u_axil_reset_sync (
    .clk     (axil_clk),
    .reset_n (axil_rst_n),
    .reset   (axil_reset)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  imdc_axil_regfile #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_regfile (
    .clk            (axil_clk),
    .reset          (axil_reset),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .core_reset     (core_reset),
    .core_state     (state_code),
    .pr_zero        (flag_pr_zero),
    .coef_saturated (flag_coef_saturated),
    .avg_saturated  (flag_avg_saturated),
    .pair_count     (pair_count),
    .update_count   (update_count),
    .pass_count     (pass_count),
    .coef_i         (coef_i),
    .coef_q         (coef_q),
    .term_acc       (term_acc),
    .load_copy      (load_copy),
    .clear_copy     (clear_copy),
    .flags_copy     (flags_copy),
    .enable         (enable),
    .load_toggle    (load_toggle),
    .clear_toggle   (clear_toggle),
    .flags_toggle   (flags_toggle),
    .flags_mask     (flags_mask),
    .cfg_count_log2 (cfg_count_log2),
    .cfg_delay      (cfg_delay),
    .cfg_term_en    (cfg_term_en),
    .cfg_settle     (cfg_settle),
    .cfg_first      (cfg_first),
    .cfg_last       (cfg_last),
    .cfg_first2     (cfg_first2),
    .cfg_last2      (cfg_last2),
    .init_i         (init_i),
    .init_q         (init_q)
  );

  // ==========================================================================
  // Engine control
  // ==========================================================================

  imdc_control u_control (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .register_reset      (axil_reset),
    .enable              (enable),
    .load_toggle         (load_toggle),
    .clear_toggle        (clear_toggle),
    .flags_toggle        (flags_toggle),
    .flags_mask          (flags_mask),
    .cfg_count_log2      (cfg_count_log2),
    .cfg_delay           (cfg_delay),
    .cfg_term_en         (cfg_term_en),
    .cfg_settle          (cfg_settle),
    .cfg_first           (cfg_first),
    .cfg_last            (cfg_last),
    .cfg_first2          (cfg_first2),
    .cfg_last2           (cfg_last2),
    .load_copy           (load_copy),
    .clear_copy          (clear_copy),
    .flags_copy          (flags_copy),
    .discard             (discard),
    .pair_start          (pair_start),
    .abandon             (abandon),
    .capture_done        (capture_done),
    .capture_dropped     (capture_dropped),
    .bin_valid           (bin_valid),
    .first_pair          (first_pair),
    .final_start         (final_start),
    .pair_done           (pair_done),
    .final_done          (final_done),
    .avg_saturated       (avg_saturated),
    .run_count_log2      (run_count_log2),
    .run_delay           (run_delay),
    .run_term_en         (run_term_en),
    .run_first           (run_first),
    .run_last            (run_last),
    .run_first2          (run_first2),
    .run_last2           (run_last2),
    .newton_start        (newton_start),
    .newton_load         (newton_load),
    .newton_done         (newton_done),
    .pr_zero             (pr_zero),
    .coef_saturated      (coef_saturated),
    .send_start          (send_start),
    .send_done           (send_done),
    .state_code          (state_code),
    .flag_pr_zero        (flag_pr_zero),
    .flag_coef_saturated (flag_coef_saturated),
    .flag_avg_saturated  (flag_avg_saturated),
    .pair_count          (pair_count),
    .update_count        (update_count),
    .pass_count          (pass_count)
  );

  // ==========================================================================
  // Capture and transform
  // ==========================================================================

  imdc_transform #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_transform (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .ref_tdata       (ref_tdata),
    .ref_tvalid      (ref_tvalid),
    .ref_tuser       (ref_tuser),
    .ref_tready      (ref_tready),
    .obs_tdata       (obs_tdata),
    .obs_tvalid      (obs_tvalid),
    .obs_tuser       (obs_tuser),
    .obs_tready      (obs_tready),
    .discard         (discard),
    .pair_start      (pair_start),
    .abandon         (abandon),
    .capture_done    (capture_done),
    .capture_busy    (capture_busy),
    .capture_dropped (capture_dropped),
    .fft_busy        (fft_busy),
    .stream_busy     (stream_busy),
    .bin_valid       (bin_valid),
    .bin_index       (bin_index),
    .bin_last        (bin_last),
    .ref_bin         (ref_bin),
    .obs_bin         (obs_bin),
    .stream_done     (stream_done),
    .rot_tw_index    (rot_tw_index),
    .rot_tw_data     (rot_tw_data)
  );

  // ==========================================================================
  // Spectral pass and term accumulate
  // ==========================================================================

  imdc_spectral u_spectral (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_index      (bin_index),
    .bin_last       (bin_last),
    .ref_bin        (ref_bin),
    .obs_bin        (obs_bin),
    .cfg_delay      (run_delay),
    .cfg_count_log2 (run_count_log2),
    .first_pair     (first_pair),
    .final_start    (final_start),
    .cfg_term_en    (run_term_en),
    .cfg_first      (run_first),
    .cfg_last       (run_last),
    .cfg_first2     (run_first2),
    .cfg_last2      (run_last2),
    .rot_tw_index   (rot_tw_index),
    .rot_tw_data    (rot_tw_data),
    .pair_done      (pair_done),
    .final_done     (final_done),
    .avg_saturated  (avg_saturated),
    .final_active   (final_active),
    .term_acc       (term_acc)
  );

  // ==========================================================================
  // Newton step and coefficient port
  // ==========================================================================

  imdc_newton u_newton (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .start          (newton_start),
    .load           (newton_load),
    .init_i         (init_i),
    .init_q         (init_q),
    .term_en        (run_term_en),
    .term_acc       (term_acc),
    .done           (newton_done),
    .pr_zero        (pr_zero),
    .coef_saturated (coef_saturated),
    .coef_i         (coef_i),
    .coef_q         (coef_q)
  );

  imdc_coef_port u_coef_port (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .start      (send_start),
    .coef_i     (coef_i),
    .coef_q     (coef_q),
    .done       (send_done),
    .coef_data  (coef_data),
    .coef_index (coef_index),
    .coef_last  (coef_last),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready)
  );

endmodule

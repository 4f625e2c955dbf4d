// ----------------------------------------------------------------------------
// imdc_bin_reader.sv
// Streams both spectra in natural bin order
// ----------------------------------------------------------------------------
module imdc_bin_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        start,
  output logic        busy,

  output logic [1:0]  read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] ref_word0,
  input  logic [63:0] ref_word1,
  input  logic [63:0] obs_word0,
  input  logic [63:0] obs_word1,

  output logic        bin_valid,
  output logic [8:0]  bin_index,
  output logic        bin_last,
  output logic [31:0] ref_bin,
  output logic [31:0] obs_bin,
  output logic        stream_done
);

  // Bins 511, 0, 1, ..., 511, 0 give the window its circular neighbours
  localparam logic [9:0] LAST_BEAT = 10'd513;

  // ==========================================================================
  // Beat counter
  // ==========================================================================

  logic [9:0] beat_q;
  logic       beat_clk;
  logic       final_beat;

  assign final_beat = busy && (beat_q == LAST_BEAT);

  imdc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (busy | start | reset),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset || start) begin
      beat_q <= 10'd0;
    end else begin
      beat_q <= beat_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (final_beat) begin
      busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Bin to word address
  // ==========================================================================

  logic [8:0] bin;
  logic [8:0] position;
  logic [7:0] word;
  logic       bank;

  assign bin = beat_q[8:0] - 9'd1;

  for (genvar i = 0; i < 9; i++) begin : g_reverse
    assign position[i] = bin[8-i];
  end

  assign word = position[8:1];
  assign bank = ^word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 2'b00;
    end else begin
      read_enable <= {busy & bank, busy & ~bank};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= word[7:1];
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  typedef struct packed {
    logic       last;
    logic       bank;
    logic       high;
    logic [8:0] bin;
  } beat_info_t;

  // Read data is registered two cycles after the read is issued
  logic       [2:0] valid_q;
  beat_info_t [2:0] info_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 3'b000;
    end else begin
      valid_q <= {valid_q[1:0], busy};
    end
  end

  always_ff @(posedge clk) begin
    info_q[0].last <= final_beat;
    info_q[0].bank <= bank;
    info_q[0].high <= position[0];
    info_q[0].bin  <= bin;
    info_q[1] <= info_q[0];
    info_q[2] <= info_q[1];
  end

  logic [63:0] ref_word;
  logic [63:0] obs_word;

  assign ref_word = info_q[2].bank ? ref_word1 : ref_word0;
  assign obs_word = info_q[2].bank ? obs_word1 : obs_word0;

  always_ff @(posedge clk) begin
    if (reset) begin
      bin_valid   <= 1'b0;
      bin_last    <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      bin_valid   <= valid_q[2];
      bin_last    <= valid_q[2] & info_q[2].last;
      stream_done <= bin_valid & bin_last;
    end
  end

  always_ff @(posedge clk) begin
    bin_index <= info_q[2].bin;
    ref_bin   <= info_q[2].high ? ref_word[63:32] : ref_word[31:0];
    obs_bin   <= info_q[2].high ? obs_word[63:32] : obs_word[31:0];
  end

endmodule

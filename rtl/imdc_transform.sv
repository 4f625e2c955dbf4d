// ----------------------------------------------------------------------------
// imdc_transform.sv
// Capture, working banks, FFT and bin streamer
// ----------------------------------------------------------------------------
module imdc_transform #(
  parameter int BUTTERFLIES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] ref_tdata,
  input  logic        ref_tvalid,
  input  logic        ref_tuser,
  output logic        ref_tready,
  input  logic [63:0] obs_tdata,
  input  logic        obs_tvalid,
  input  logic        obs_tuser,
  output logic        obs_tready,

  input  logic        discard,
  input  logic        pair_start,
  input  logic        abandon,
  output logic        capture_done,
  output logic        capture_busy,
  output logic        capture_dropped,
  output logic        fft_busy,
  output logic        stream_busy,

  output logic        bin_valid,
  output logic [8:0]  bin_index,
  output logic        bin_last,
  output logic [31:0] ref_bin,
  output logic [31:0] obs_bin,
  output logic        stream_done,

  input  logic [7:0]  rot_tw_index,
  output logic [31:0] rot_tw_data
);

  localparam int STREAMS = 2;
  localparam int BANKS   = 2;

  // ==========================================================================
  // Pair sequence
  // ==========================================================================

  logic active_q;
  logic capture_start;
  logic fft_done;

  // pair_start counts only between pairs
  assign capture_start = pair_start & ~active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else if (capture_start) begin
      active_q <= 1'b1;
    end else if (stream_done || capture_dropped) begin
      active_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [STREAMS-1:0][BANKS-1:0] capture_write_enable;
  logic [STREAMS-1:0][6:0]       capture_write_address;
  logic [STREAMS-1:0][63:0]      capture_write_data;

  imdc_capture u_capture (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ref_tdata         (ref_tdata),
    .ref_tvalid        (ref_tvalid),
    .ref_tuser         (ref_tuser),
    .ref_tready        (ref_tready),
    .obs_tdata         (obs_tdata),
    .obs_tvalid        (obs_tvalid),
    .obs_tuser         (obs_tuser),
    .obs_tready        (obs_tready),
    .discard           (discard),
    .start             (capture_start),
    .abandon           (abandon),
    .busy              (capture_busy),
    .done              (capture_done),
    .dropped           (capture_dropped),
    .ref_write_enable  (capture_write_enable[0]),
    .ref_write_address (capture_write_address[0]),
    .ref_write_data    (capture_write_data[0]),
    .obs_write_enable  (capture_write_enable[1]),
    .obs_write_address (capture_write_address[1]),
    .obs_write_data    (capture_write_data[1])
  );

  // ==========================================================================
  // FFT sequencer and twiddle ROM
  // ==========================================================================

  logic       fft_read_enable;
  logic       fft_read_stream;
  logic [6:0] fft_read_address0;
  logic [6:0] fft_read_address1;
  logic [7:0] twiddle_index;
  logic       operand_second;
  logic       operand_swap;
  logic       operand_last;
  logic       operand_stream;
  logic       fft_write_enable;
  logic       fft_write_stream;
  logic [6:0] fft_write_address0;
  logic [6:0] fft_write_address1;

  imdc_fft_sequencer #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_fft_sequencer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .start          (capture_done),
    .busy           (fft_busy),
    .done           (fft_done),
    .read_enable    (fft_read_enable),
    .read_stream    (fft_read_stream),
    .read_address0  (fft_read_address0),
    .read_address1  (fft_read_address1),
    .twiddle_index  (twiddle_index),
    .operand_second (operand_second),
    .operand_swap   (operand_swap),
    .operand_last   (operand_last),
    .operand_stream (operand_stream),
    .write_enable   (fft_write_enable),
    .write_stream   (fft_write_stream),
    .write_address0 (fft_write_address0),
    .write_address1 (fft_write_address1)
  );

  imdc_twiddle_rom u_twiddle_rom (
    .clk          (clk),
    .fft_active   (fft_busy),
    .fft_index    (twiddle_index),
    .rot_tw_index (rot_tw_index),
    .twiddle      (rot_tw_data)
  );

  // ==========================================================================
  // Working banks
  // ==========================================================================

  logic [BANKS-1:0]                    reader_read_enable;
  logic [6:0]                          reader_read_address;
  logic [STREAMS-1:0][BANKS-1:0][63:0] butterfly_write_data;

  logic [STREAMS-1:0][BANKS-1:0]       bank_read_enable;
  logic [STREAMS-1:0][BANKS-1:0][6:0]  bank_read_address;
  logic [STREAMS-1:0][BANKS-1:0][63:0] bank_read_data;
  logic [STREAMS-1:0][BANKS-1:0]       bank_write_enable;
  logic [STREAMS-1:0][BANKS-1:0][6:0]  bank_write_address;
  logic [STREAMS-1:0][BANKS-1:0][63:0] bank_write_data;
  logic [STREAMS-1:0][BANKS-1:0][63:0] read_data;

  imdc_work_bank u_ref_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0][0]),
    .read_address  (bank_read_address[0][0]),
    .read_data     (bank_read_data[0][0]),
    .write_enable  (bank_write_enable[0][0]),
    .write_address (bank_write_address[0][0]),
    .write_data    (bank_write_data[0][0])
  );

  imdc_work_bank u_ref_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0][1]),
    .read_address  (bank_read_address[0][1]),
    .read_data     (bank_read_data[0][1]),
    .write_enable  (bank_write_enable[0][1]),
    .write_address (bank_write_address[0][1]),
    .write_data    (bank_write_data[0][1])
  );

  imdc_work_bank u_obs_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1][0]),
    .read_address  (bank_read_address[1][0]),
    .read_data     (bank_read_data[1][0]),
    .write_enable  (bank_write_enable[1][0]),
    .write_address (bank_write_address[1][0]),
    .write_data    (bank_write_data[1][0])
  );

  imdc_work_bank u_obs_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1][1]),
    .read_address  (bank_read_address[1][1]),
    .read_data     (bank_read_data[1][1]),
    .write_enable  (bank_write_enable[1][1]),
    .write_address (bank_write_address[1][1]),
    .write_data    (bank_write_data[1][1])
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic fft_reads;
    logic fft_writes;

    assign fft_reads  = fft_read_enable & ((BUTTERFLIES == 2) || (fft_read_stream == 1'(s)));
    assign fft_writes = fft_write_enable & ((BUTTERFLIES == 2) || (fft_write_stream == 1'(s)));

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic        read_fired_q;
      logic        read_clk;
      logic [63:0] read_data_q;

      // port sharing
      assign bank_read_enable[s][b]   = fft_reads | reader_read_enable[b];
      assign bank_read_address[s][b]  = fft_read_enable ? ((b == 0) ? fft_read_address0 : fft_read_address1) : reader_read_address;
      assign bank_write_enable[s][b]  = fft_writes | capture_write_enable[s][b];
      assign bank_write_address[s][b] = fft_write_enable ? ((b == 0) ? fft_write_address0 : fft_write_address1) : capture_write_address[s];
      assign bank_write_data[s][b]    = fft_write_enable ? butterfly_write_data[s][b] : capture_write_data[s];

      // read data register next to the macro
      always_ff @(posedge clk) begin
        if (reset) begin
          read_fired_q <= 1'b0;
        end else begin
          read_fired_q <= bank_read_enable[s][b];
        end
      end

      imdc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_fired_q),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_data_q <= bank_read_data[s][b];
      end

      assign read_data[s][b] = read_data_q;
    end
  end

  // ==========================================================================
  // Butterfly units
  // ==========================================================================

  if (BUTTERFLIES == 2) begin : g_two_units
    imdc_butterfly u_butterfly_ref (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .enable           (fft_busy),
      .bank0_word       (read_data[0][0]),
      .bank1_word       (read_data[0][1]),
      .operand_second   (operand_second),
      .operand_swap     (operand_swap),
      .operand_last     (operand_last),
      .twiddle          (rot_tw_data),
      .bank0_write_data (butterfly_write_data[0][0]),
      .bank1_write_data (butterfly_write_data[0][1])
    );

    imdc_butterfly u_butterfly_obs (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .enable           (fft_busy),
      .bank0_word       (read_data[1][0]),
      .bank1_word       (read_data[1][1]),
      .operand_second   (operand_second),
      .operand_swap     (operand_swap),
      .operand_last     (operand_last),
      .twiddle          (rot_tw_data),
      .bank0_write_data (butterfly_write_data[1][0]),
      .bank1_write_data (butterfly_write_data[1][1])
    );
  end else begin : g_one_unit
    logic [63:0] bank0_word;
    logic [63:0] bank1_word;
    logic [63:0] bank0_write_data;
    logic [63:0] bank1_write_data;

    // reference first, then observation
    assign bank0_word = operand_stream ? read_data[1][0] : read_data[0][0];
    assign bank1_word = operand_stream ? read_data[1][1] : read_data[0][1];

    imdc_butterfly u_butterfly (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .enable           (fft_busy),
      .bank0_word       (bank0_word),
      .bank1_word       (bank1_word),
      .operand_second   (operand_second),
      .operand_swap     (operand_swap),
      .operand_last     (operand_last),
      .twiddle          (rot_tw_data),
      .bank0_write_data (bank0_write_data),
      .bank1_write_data (bank1_write_data)
    );

    assign butterfly_write_data[0] = {bank1_write_data, bank0_write_data};
    assign butterfly_write_data[1] = {bank1_write_data, bank0_write_data};
  end

  // ==========================================================================
  // Bin streamer
  // ==========================================================================

  imdc_bin_reader u_bin_reader (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (fft_done),
    .busy         (stream_busy),
    .read_enable  (reader_read_enable),
    .read_address (reader_read_address),
    .ref_word0    (read_data[0][0]),
    .ref_word1    (read_data[0][1]),
    .obs_word0    (read_data[1][0]),
    .obs_word1    (read_data[1][1]),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_last     (bin_last),
    .ref_bin      (ref_bin),
    .obs_bin      (obs_bin),
    .stream_done  (stream_done)
  );

endmodule

// ----------------------------------------------------------------------------
// imdc_term_accumulate.sv
// Final pass, averages summed per IMD term
// ----------------------------------------------------------------------------
module imdc_term_accumulate (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  final_start,
  input  logic [7:0]            term_en,
  input  logic [7:0][8:0]       first,
  input  logic [7:0][8:0]       last,
  input  logic [7:0][8:0]       first2,
  input  logic [7:0][8:0]       last2,
  output logic                  final_read,
  output logic [8:0]            final_bin,
  input  logic [127:0]          even_data,
  input  logic [127:0]          odd_data,
  output logic                  final_done,
  output logic                  final_active,
  output logic [7:0][3:0][41:0] term_acc
);

  // ==========================================================================
  // Bin sequence
  // ==========================================================================

  // A bin issued here is read from its bank two edges later and its data
  // is registered at the third.
  localparam int READ_LATENCY = 3;

  logic                          clear;
  logic [READ_LATENCY-1:0]       pipe_valid;
  logic [READ_LATENCY-1:0]       pipe_last;
  logic [READ_LATENCY-2:0][8:0]  pipe_bin;
  logic                          data_valid;
  logic                          data_last;
  logic                          data_odd;
  logic                          loop_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_read <= 1'b0;
      final_bin  <= '0;
    end else if (final_start) begin
      final_read <= 1'b1;
      final_bin  <= '0;
    end else if (final_read) begin
      final_read <= (final_bin != 9'd511);
      final_bin  <= final_bin + 9'd1;
    end else begin
      final_bin  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    pipe_bin <= {pipe_bin[READ_LATENCY-3:0], final_bin};
    data_odd <= pipe_bin[READ_LATENCY-2][0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid <= '0;
      pipe_last  <= '0;
      clear      <= 1'b0;
      loop_last  <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], final_read};
      pipe_last  <= {pipe_last[READ_LATENCY-2:0], final_read & (final_bin == 9'd511)};
      clear      <= final_start;
      loop_last  <= data_valid & data_last;
    end
  end

  assign data_valid = pipe_valid[READ_LATENCY-1];
  assign data_last  = pipe_last[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      final_active <= 1'b0;
      final_done   <= 1'b0;
    end else begin
      final_active <= final_start | (final_active & ~loop_last);
      final_done   <= loop_last;
    end
  end

  // ==========================================================================
  // Range hits
  // ==========================================================================

  // The range compares run one bin ahead of the term decode and are
  // registered, so that the second range adds no depth in front of the
  // operand selects.
  logic [8:0] early_bin;
  logic [7:0] early_hit;
  logic [7:0] hit;

  assign early_bin = pipe_bin[READ_LATENCY-3];

  for (genvar t = 0; t < 8; t++) begin : g_range
    logic in_range;
    logic in_range2;

    assign in_range  = (early_bin >= first[t]) & (early_bin <= last[t]);
    assign in_range2 = (early_bin >= first2[t]) & (early_bin <= last2[t]);
    assign early_hit[t] = term_en[t] & (in_range | in_range2);
  end

  always_ff @(posedge clk) begin
    hit <= early_hit;
  end

  // ==========================================================================
  // Term decode
  // ==========================================================================

  // Decode the term one stage ahead of the data, so that the operand of a bin
  // can be chosen while the bin ahead of it is added.
  logic       decode_valid;
  logic [7:0] term_next;

  assign decode_valid = pipe_valid[READ_LATENCY-2];

  // A bin in several ranges counts for the lowest enabled term
  for (genvar t = 0; t < 8; t++) begin : g_hit
    if (t == 0) begin : g_first
      assign term_next[t] = decode_valid & hit[t];
    end else begin : g_next
      assign term_next[t] = decode_valid & hit[t] & ~(|hit[t-1:0]);
    end
  end

  // ==========================================================================
  // Operand selects
  // ==========================================================================

  logic       same_next;
  logic [7:0] data_term;
  logic [7:0] select;
  logic       forward;
  logic [7:0] read_select;

  // Forward the adder's sum to a bin of the same term as the bin ahead of it,
  // because that sum is written only at the end of the cycle. A final_start
  // zeroes both selects, because the sums are cleared as the operand loads.
  assign same_next = |(term_next & data_term);

  always_ff @(posedge clk) begin
    if (reset) begin
      data_term   <= '0;
      select      <= '0;
      forward     <= 1'b0;
      read_select <= '0;
    end else begin
      data_term   <= term_next;
      select      <= data_term;
      forward     <= same_next & ~final_start;
      read_select <= term_next & {8{~(same_next | final_start)}};
    end
  end

  // ==========================================================================
  // Addend
  // ==========================================================================

  logic [127:0] addend;

  always_ff @(posedge clk) begin
    addend <= data_odd ? odd_data : even_data;
  end

  // ==========================================================================
  // Accumulator groups, one per field
  // ==========================================================================

  // Only the selected register is clocked. A clear or reset clocks all eight
  // and forces the written value to zero.
  logic zero;

  assign zero = clear | reset;

  for (genvar f = 0; f < 4; f++) begin : g_field
    logic [7:0][41:0] accumulator;
    logic [41:0]      stored;
    logic [41:0]      operand;
    logic [41:0]      addend_wide;
    logic [41:0]      sum;
    logic [41:0]      next_value;

    // stored sum of the next term
    always_comb begin
      stored = '0;
      for (int t = 0; t < 8; t++) begin
        stored = stored | (accumulator[t] & {42{read_select[t]}});
      end
    end

    // operand, stored or forwarded
    always_ff @(posedge clk) begin
      operand <= (sum & {42{forward}}) | stored;
    end

    // C fields sign-extended, powers zero-extended
    if (f < 2) begin : g_signed
      assign addend_wide = 42'(signed'(addend[32*f +: 32]));
    end else begin : g_unsigned
      assign addend_wide = 42'(addend[32*f +: 32]);
    end

    imdc_prefix_adder #(
      .WIDTH (42)
    ) u_adder (
      .a   (operand),
      .b   (addend_wide),
      .sum (sum)
    );

    assign next_value = sum & {42{~zero}};

    for (genvar t = 0; t < 8; t++) begin : g_term
      logic        gated_clk;
      logic [41:0] value;

      imdc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (select[t] | zero),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= next_value;
      end

      assign accumulator[t] = value;
      assign term_acc[t][f] = value;
    end
  end

endmodule

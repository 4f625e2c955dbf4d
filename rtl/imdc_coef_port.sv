// ----------------------------------------------------------------------------
// imdc_coef_port.sv
// Eight-beat coefficient update sender
// ----------------------------------------------------------------------------
module imdc_coef_port (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [7:0][17:0]  coef_i,
  input  logic [7:0][17:0]  coef_q,
  output logic              done,
  output logic [35:0]       coef_data,
  output logic [2:0]        coef_index,
  output logic              coef_last,
  output logic              coef_valid,
  input  logic              coef_ready
);

  logic       sending;
  logic [2:0] next_index;
  logic       advance;
  logic       stage;
  logic       data_clk;

  // coef_ready opens the output register directly, so a beat leaves on the
  // edge it is accepted and the staged one takes its place.
  assign advance = ~coef_valid | coef_ready;
  assign stage   = advance & sending;

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sending    <= 1'b0;
      next_index <= 3'd0;
      coef_valid <= 1'b0;
      coef_index <= 3'd0;
      coef_last  <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= coef_valid & coef_ready & coef_last;

      if (start) begin
        sending    <= 1'b1;
        next_index <= 3'd0;
      end else if (stage) begin
        next_index <= next_index + 3'd1;
        if (next_index == 3'd7) begin
          sending <= 1'b0;
        end
      end

      if (advance) begin
        coef_valid <= sending;
      end

      if (stage) begin
        coef_index <= next_index;
        coef_last  <= (next_index == 3'd7);
      end
    end
  end

  // ==========================================================================
  // Output data
  // ==========================================================================

  imdc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      coef_data <= '0;
    end else begin
      coef_data <= {coef_q[next_index], coef_i[next_index]};
    end
  end

endmodule

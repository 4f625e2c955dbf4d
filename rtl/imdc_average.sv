// ----------------------------------------------------------------------------
// imdc_average.sv
// Read-modify-write of the averaging banks
// ----------------------------------------------------------------------------
module imdc_average (
  input  logic               clk,
  input  logic               reset,
  input  logic               first_pair,
  input  logic               request_valid,
  input  logic               term_valid,
  input  logic               term_last,
  input  logic signed [31:0] term_c_re,
  input  logic signed [31:0] term_c_im,
  input  logic [31:0]        term_po,
  input  logic [31:0]        term_pr,
  input  logic               final_read,
  input  logic [8:0]         final_bin,
  output logic [127:0]       even_data,
  output logic [127:0]       odd_data,
  output logic               pair_done,
  output logic               avg_saturated
);

  // ==========================================================================
  // Bin schedule
  // ==========================================================================

  // A bin is requested three cycles before its terms arrive. Its bank is read
  // at the next edge but one, the read data and the sum are registered, and
  // the sum is written three edges after the read. Bins alternate between
  // the banks, so each bank reads on one clock parity and writes on the other.
  logic [8:0] request_count;
  logic [8:0] request_bin;
  logic [8:0] issue_bin;
  logic [8:0] read_bin;
  logic [8:0] sum_bin;
  logic       issue_valid;
  logic       read_valid;
  logic       sum_valid;
  logic       write_valid;
  logic       write_last;

  // bins are numbered from the head of each contiguous run
  assign request_bin = request_valid ? request_count : 9'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= '0;
    end else if (request_valid) begin
      request_count <= request_count + 9'd1;
    end else begin
      request_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_bin <= request_bin;
    read_bin  <= issue_bin;
    sum_bin   <= read_bin;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      read_valid  <= 1'b0;
      sum_valid   <= 1'b0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      issue_valid <= request_valid;
      read_valid  <= issue_valid;
      sum_valid   <= read_valid;
      write_valid <= sum_valid;
      write_last  <= sum_valid & term_last;
    end
  end

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][127:0] bank_read_data;
  logic [127:0]      write_data;

  for (genvar b = 0; b < 2; b++) begin : g_port
    logic read_request;
    logic write_request;
    logic final_request;

    assign read_request  = request_valid & (request_bin[0] == 1'(b)) & ~first_pair;
    assign write_request = sum_valid & (sum_bin[0] == 1'(b));
    assign final_request = final_read & (final_bin[0] == 1'(b));

    // address, enable and write enable registered at the macro
    always_ff @(posedge clk) begin
      if (write_request) begin
        bank_address[b] <= sum_bin[8:1];
      end else if (final_request) begin
        bank_address[b] <= final_bin[8:1];
      end else begin
        bank_address[b] <= request_bin[8:1];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end else begin
        bank_enable[b] <= read_request | write_request | final_request;
        bank_write[b]  <= write_request;
      end
    end

    // One single-port access per bank and cycle
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(write_request && (read_request || final_request)))
          else $error("imdc_average: bank %0d gets a read and a write in one cycle", b);
        assert (!(read_request && final_request))
          else $error("imdc_average: bank %0d gets averaging and final-pass reads in one cycle", b);
      end
    end
  end

  imdc_avg_bank u_avg_even (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_read_data[0])
  );

  imdc_avg_bank u_avg_odd (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_read_data[1])
  );

  // The macro read spends most of the cycle, so its data goes straight
  // into a flop. A write leaves the macro output unchanged.
  always_ff @(posedge clk) begin
    even_data <= bank_read_data[0];
    odd_data  <= bank_read_data[1];
  end

  // ==========================================================================
  // Saturating sum
  // ==========================================================================

  logic               take_even;
  logic               take_odd;
  logic [127:0]       old_word;
  logic signed [32:0] sum_c_re;
  logic signed [32:0] sum_c_im;
  logic [32:0]        sum_po;
  logic [32:0]        sum_pr;
  logic [3:0]         overflow;
  logic [3:0]         overflow_hit;
  logic [31:0]        field_c_re;
  logic [31:0]        field_c_im;
  logic [31:0]        field_po;
  logic [31:0]        field_pr;

  // Bank choice decoded a stage ahead. The first pair of an average takes
  // neither bank and writes the terms alone.
  always_ff @(posedge clk) begin
    take_even <= ~first_pair & ~read_bin[0];
    take_odd  <= ~first_pair & read_bin[0];
  end

  assign old_word = ({128{take_even}} & even_data) | ({128{take_odd}} & odd_data);

  // Prefix adders instead of a plain sum, because the generic adder map left
  // ripple carries on this stage and it missed the cycle in trial placement.
  imdc_prefix_adder #(
    .WIDTH (33)
  ) u_add_c_re (
    .a   (33'(signed'(old_word[31:0]))),
    .b   (33'(term_c_re)),
    .sum (sum_c_re)
  );

  imdc_prefix_adder #(
    .WIDTH (33)
  ) u_add_c_im (
    .a   (33'(signed'(old_word[63:32]))),
    .b   (33'(term_c_im)),
    .sum (sum_c_im)
  );

  imdc_prefix_adder #(
    .WIDTH (33)
  ) u_add_po (
    .a   (33'(old_word[95:64])),
    .b   (33'(term_po)),
    .sum (sum_po)
  );

  imdc_prefix_adder #(
    .WIDTH (33)
  ) u_add_pr (
    .a   (33'(old_word[127:96])),
    .b   (33'(term_pr)),
    .sum (sum_pr)
  );

  // sat32s on C, sat32u on P
  assign overflow[0] = sum_c_re[32] ^ sum_c_re[31];
  assign overflow[1] = sum_c_im[32] ^ sum_c_im[31];
  assign overflow[2] = sum_po[32];
  assign overflow[3] = sum_pr[32];

  assign field_c_re = overflow[0] ? {sum_c_re[32], {31{~sum_c_re[32]}}} : sum_c_re[31:0];
  assign field_c_im = overflow[1] ? {sum_c_im[32], {31{~sum_c_im[32]}}} : sum_c_im[31:0];
  assign field_po   = overflow[2] ? 32'hFFFF_FFFF : sum_po[31:0];
  assign field_pr   = overflow[3] ? 32'hFFFF_FFFF : sum_pr[31:0];

  always_ff @(posedge clk) begin
    write_data <= {field_pr, field_po, field_c_im, field_c_re};
  end

  // The saturation pulse trails the write data by one cycle, so the
  // field flags are ORed after their own register.
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_hit  <= '0;
      avg_saturated <= 1'b0;
      pair_done     <= 1'b0;
    end else begin
      overflow_hit  <= overflow & {4{sum_valid}};
      avg_saturated <= |overflow_hit;
      pair_done     <= write_valid & write_last;
    end
  end

  // The terms must reach the sum stage together with their read data
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (term_valid == sum_valid)
        else $error("imdc_average: terms out of step with the bank reads");
    end
  end

endmodule

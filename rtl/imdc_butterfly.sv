// ----------------------------------------------------------------------------
// imdc_butterfly.sv
// Radix-2 decimation-in-frequency butterfly, one per cycle
// ----------------------------------------------------------------------------
module imdc_butterfly (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,

  input  logic [63:0] bank0_word,
  input  logic [63:0] bank1_word,
  input  logic        operand_second,
  input  logic        operand_swap,
  input  logic        operand_last,
  input  logic [31:0] twiddle,

  output logic [63:0] bank0_write_data,
  output logic [63:0] bank1_write_data
);

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================

  logic pipe_clk;

  imdc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ==========================================================================
  // Stage 1: operands, sum and difference
  // ==========================================================================

  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  logic signed [16:0] difference_re_q;
  logic signed [16:0] difference_im_q;
  logic signed [16:0] total_re_q;
  logic signed [16:0] total_im_q;
  logic signed [15:0] twiddle_re_q;
  logic signed [15:0] twiddle_im_q;
  logic [1:0]         layout_q1;

  // In the last stage both operands come from one word, the first
  // butterfly from bank 0 and the second from bank 1.
  assign first_word  = (operand_last ? operand_second : operand_swap) ? bank1_word : bank0_word;
  assign second_word = operand_swap ? bank0_word : bank1_word;

  assign operand_a = (operand_second && !operand_last) ? first_word[63:32] : first_word[31:0];
  assign operand_b = operand_last   ? first_word[63:32]  :
                     operand_second ? second_word[63:32] : second_word[31:0];

  always_ff @(posedge pipe_clk) begin
    difference_re_q <= 17'(signed'(operand_a[15:0]))  - 17'(signed'(operand_b[15:0]));
    difference_im_q <= 17'(signed'(operand_a[31:16])) - 17'(signed'(operand_b[31:16]));
    total_re_q      <= 17'(signed'(operand_a[15:0]))  + 17'(signed'(operand_b[15:0]));
    total_im_q      <= 17'(signed'(operand_a[31:16])) + 17'(signed'(operand_b[31:16]));
    twiddle_re_q    <= twiddle[15:0];
    twiddle_im_q    <= twiddle[31:16];
    layout_q1       <= {operand_last, operand_swap};
  end

  // ==========================================================================
  // Stages 2 and 3: products and halved sum
  // ==========================================================================

  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  imdc_product_sum #(
    .A_WIDTH  (17),
    .B_WIDTH  (16),
    .SUBTRACT (1'b1)
  ) u_product_re (
    .clk     (pipe_clk),
    .a0      (difference_re_q),
    .b0      (twiddle_re_q),
    .a1      (difference_im_q),
    .b1      (twiddle_im_q),
    .product (product_re)
  );

  imdc_product_sum #(
    .A_WIDTH  (17),
    .B_WIDTH  (16),
    .SUBTRACT (1'b0)
  ) u_product_im (
    .clk     (pipe_clk),
    .a0      (difference_re_q),
    .b0      (twiddle_im_q),
    .a1      (difference_im_q),
    .b1      (twiddle_re_q),
    .product (product_im)
  );

  // A+B lies in [-65536, 65534], so the halved sum never leaves 16 bits
  // and needs no saturation.
  function automatic logic [15:0] halve(input logic [16:0] value);
    return value[16:1] + 16'(value[0] & value[1]);
  endfunction

  logic [31:0] half_sum_q2;
  logic [31:0] half_sum_q3;
  logic [1:0]  layout_q2;
  logic [1:0]  layout_q3;

  always_ff @(posedge pipe_clk) begin
    half_sum_q2 <= {halve(total_im_q), halve(total_re_q)};
    half_sum_q3 <= half_sum_q2;
    layout_q2   <= layout_q1;
    layout_q3   <= layout_q2;
  end

  // ==========================================================================
  // Stage 4: round the products
  // ==========================================================================

  // Half-even rounding by 16 bits, then saturation to 16 bits
  function automatic logic [15:0] round_product(input logic [33:0] value);
    logic        round_up;
    logic [17:0] rounded;
    round_up = value[15] & ((|value[14:0]) | value[16]);
    rounded  = value[33:16] + 18'(round_up);
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      return rounded[15:0];
    end else if (rounded[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  logic [31:0] sum_result_q;
  logic [31:0] product_result_q;
  logic [1:0]  layout_q4;

  always_ff @(posedge pipe_clk) begin
    sum_result_q     <= half_sum_q3;
    product_result_q <= {round_product(product_im), round_product(product_re)};
    layout_q4        <= layout_q3;
  end

  // ==========================================================================
  // Stage 5: word assembly
  // ==========================================================================

  // When a word pair is written back, the result registers hold its second
  // butterfly and the copies below hold its first.
  logic [31:0] sum_previous_q;
  logic [31:0] product_previous_q;

  always_ff @(posedge pipe_clk) begin
    sum_previous_q     <= sum_result_q;
    product_previous_q <= product_result_q;
  end

  logic [63:0] sum_word;
  logic [63:0] product_word;

  assign sum_word     = {sum_result_q, sum_previous_q};
  assign product_word = {product_result_q, product_previous_q};

  always_comb begin
    case (layout_q4)
      2'b00: begin
        bank0_write_data = sum_word;
        bank1_write_data = product_word;
      end
      2'b01: begin
        bank0_write_data = product_word;
        bank1_write_data = sum_word;
      end
      default: begin
        bank0_write_data = {product_previous_q, sum_previous_q};
        bank1_write_data = {product_result_q, sum_result_q};
      end
    endcase
  end

endmodule

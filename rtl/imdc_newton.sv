// ----------------------------------------------------------------------------
// imdc_newton.sv
// Newton step sequencer and current coefficients
// ----------------------------------------------------------------------------
module imdc_newton (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic                   load,
  input  logic [7:0][17:0]       init_i,
  input  logic [7:0][17:0]       init_q,
  input  logic [7:0]             term_en,
  input  logic [7:0][3:0][41:0]  term_acc,
  output logic                   done,
  output logic [7:0]             pr_zero,
  output logic [7:0]             coef_saturated,
  output logic [7:0][17:0]       coef_i,
  output logic [7:0][17:0]       coef_q
);

  localparam int FIELD_C_RE = 0;
  localparam int FIELD_C_IM = 1;
  localparam int FIELD_PR   = 3;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    DIVIDE,
    UPDATE,
    NEXT
  } state_t;

  state_t        state;
  logic [2:0]    term;
  logic          imaginary;

  logic          term_enabled;
  logic          divisor_zero;
  logic          divide_start;
  logic          divide_imaginary;
  logic          divide_done;
  logic [1343:0] term_vector;
  logic [41:0]   term_match;
  logic [41:0]   numerator;
  logic [41:0]   divisor;
  logic [19:0]   quotient;

  logic [17:0]   coefficient;
  logic [20:0]   difference;
  logic          above;
  logic          below;
  logic [17:0]   updated;
  logic          write;

  // ==========================================================================
  // Term operands
  // ==========================================================================

  assign term_vector  = term_acc;
  assign term_enabled = term_en[term];
  assign divisor_zero = ~(|divisor);

  // one-hot term select
  always_comb begin
    divisor   = '0;
    numerator = '0;
    for (int t = 0; t < 8; t++) begin
      term_match = {42{term == 3'(t)}};
      divisor    = divisor | (term_vector[42*(4*t + FIELD_PR) +: 42] & term_match);
      numerator  = numerator | (term_vector[42*(4*t + FIELD_C_IM) +: 42] & term_match & {42{divide_imaginary}});
      numerator  = numerator | (term_vector[42*(4*t + FIELD_C_RE) +: 42] & term_match & {42{~divide_imaginary}});
    end
  end

  // The real part is divided from CHECK, the imaginary part from UPDATE.
  assign divide_start     = ((state == CHECK) & term_enabled & ~divisor_zero) | ((state == UPDATE) & ~imaginary);
  assign divide_imaginary = (state == UPDATE);

  imdc_divider u_divider (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (divide_start),
    .numerator (numerator),
    .divisor   (divisor),
    .done      (divide_done),
    .quotient  (quotient)
  );

  // ==========================================================================
  // Term sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      term      <= 3'd0;
      imaginary <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            term  <= 3'd0;
            state <= CHECK;
          end
        end

        CHECK: begin
          imaginary <= 1'b0;
          if (term_enabled && !divisor_zero) begin
            state <= DIVIDE;
          end else begin
            state <= NEXT;
          end
        end

        DIVIDE: begin
          if (divide_done) begin
            state <= UPDATE;
          end
        end

        UPDATE: begin
          if (imaginary) begin
            state <= NEXT;
          end else begin
            imaginary <= 1'b1;
            state     <= DIVIDE;
          end
        end

        NEXT: begin
          if (term == 3'd7) begin
            done  <= 1'b1;
            state <= IDLE;
          end else begin
            term  <= term + 3'd1;
            state <= CHECK;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Update and flags
  // ==========================================================================

  assign coefficient = imaginary ? coef_q[term] : coef_i[term];
  assign difference  = 21'(signed'(coefficient)) - 21'(signed'(quotient));
  assign above       = ~difference[20] & (|difference[19:17]);
  assign below       = difference[20] & ~(&difference[19:17]);
  assign write       = (state == UPDATE);

  // saturate to 18 bits
  always_comb begin
    if (above) begin
      updated = 18'h1FFFF;
    end else if (below) begin
      updated = 18'h20000;
    end else begin
      updated = difference[17:0];
    end
  end

  always_comb begin
    pr_zero        = '0;
    coef_saturated = '0;
    if (state == CHECK && term_enabled && divisor_zero) begin
      pr_zero[term] = 1'b1;
    end
    if (write && (above || below)) begin
      coef_saturated[term] = 1'b1;
    end
  end

  // ==========================================================================
  // Coefficient registers
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_coefficient
    logic        real_clk;
    logic        imaginary_clk;
    logic        real_write;
    logic        imaginary_write;
    logic [17:0] real_part;
    logic [17:0] imaginary_part;

    assign real_write      = write & ~imaginary & (term == 3'(i));
    assign imaginary_write = write & imaginary & (term == 3'(i));

    imdc_clock_gate u_real_gate (
      .clk         (clk),
      .enable      (real_write | load | reset),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    always_ff @(posedge real_clk) begin
      if (reset) begin
        real_part <= '0;
      end else if (load) begin
        real_part <= init_i[i];
      end else begin
        real_part <= updated;
      end
    end

    imdc_clock_gate u_imaginary_gate (
      .clk         (clk),
      .enable      (imaginary_write | load | reset),
      .test_enable (scan_en),
      .gated_clk   (imaginary_clk)
    );

    always_ff @(posedge imaginary_clk) begin
      if (reset) begin
        imaginary_part <= '0;
      end else if (load) begin
        imaginary_part <= init_q[i];
      end else begin
        imaginary_part <= updated;
      end
    end

    assign coef_i[i] = real_part;
    assign coef_q[i] = imaginary_part;
  end

endmodule

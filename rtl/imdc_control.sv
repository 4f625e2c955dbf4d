// ----------------------------------------------------------------------------
// imdc_control.sv
// Engine sequencer, counters and sticky flags
// ----------------------------------------------------------------------------
module imdc_control (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  register_reset,
  input  logic                  enable,
  input  logic                  load_toggle,
  input  logic                  clear_toggle,
  input  logic                  flags_toggle,
  input  logic [16:0]           flags_mask,
  input  logic [2:0]            cfg_count_log2,
  input  logic [6:0]            cfg_delay,
  input  logic [7:0]            cfg_term_en,
  input  logic [19:0]           cfg_settle,
  input  logic [7:0][8:0]       cfg_first,
  input  logic [7:0][8:0]       cfg_last,
  input  logic [7:0][8:0]       cfg_first2,
  input  logic [7:0][8:0]       cfg_last2,
  output logic                  load_copy,
  output logic                  clear_copy,
  output logic                  flags_copy,

  output logic                  discard,
  output logic                  pair_start,
  output logic                  abandon,
  input  logic                  capture_done,
  input  logic                  capture_dropped,
  input  logic                  bin_valid,

  output logic                  first_pair,
  output logic                  final_start,
  input  logic                  pair_done,
  input  logic                  final_done,
  input  logic                  avg_saturated,
  output logic [2:0]            run_count_log2,
  output logic [6:0]            run_delay,
  output logic [7:0]            run_term_en,
  output logic [7:0][8:0]       run_first,
  output logic [7:0][8:0]       run_last,
  output logic [7:0][8:0]       run_first2,
  output logic [7:0][8:0]       run_last2,

  output logic                  newton_start,
  output logic                  newton_load,
  input  logic                  newton_done,
  input  logic [7:0]            pr_zero,
  input  logic [7:0]            coef_saturated,

  output logic                  send_start,
  input  logic                  send_done,

  output logic [2:0]            state_code,
  output logic [7:0]            flag_pr_zero,
  output logic [7:0]            flag_coef_saturated,
  output logic                  flag_avg_saturated,
  output logic [31:0]           pair_count,
  output logic [31:0]           update_count,
  output logic [31:0]           pass_count
);

  typedef enum logic [3:0] {
    IDLE,
    SEND,
    SETTLE,
    START,
    CAPTURE,
    FFT,
    SPECTRAL,
    FINAL,
    NEWTON
  } state_t;

  localparam logic [2:0] CODE_IDLE     = 3'd0;
  localparam logic [2:0] CODE_SEND     = 3'd1;
  localparam logic [2:0] CODE_SETTLE   = 3'd2;
  localparam logic [2:0] CODE_CAPTURE  = 3'd3;
  localparam logic [2:0] CODE_FFT      = 3'd4;
  localparam logic [2:0] CODE_SPECTRAL = 3'd5;
  localparam logic [2:0] CODE_FINAL    = 3'd6;
  localparam logic [2:0] CODE_NEWTON   = 3'd7;

  state_t      state;
  state_t      next_state;
  logic        send_pending;
  logic        send_update;
  logic [19:0] settle_left;
  logic [6:0]  pair_index;
  logic        abandon_sent;

  logic        register_in_reset;
  logic        load_pending;
  logic        clear_pending;
  logic        flags_pending;
  logic [16:0] flags_cleared;
  logic        settle_over;
  logic        apply_load;
  logic        last_pair;
  logic        leave_pair;
  logic        update_sent;
  logic        pass_step;
  logic        flag_event;

  logic        settle_clk;
  logic        snapshot_clk;
  logic        flag_clk;
  logic        pair_count_clk;
  logic        update_count_clk;
  logic        pass_count_clk;

  // No command is taken while the register file is in reset, nor one core
  // cycle after. Its reset sets each toggle to the copy, and a copy taken at
  // the same edge would swap the two and repeat the command.
  always_ff @(posedge clk) begin
    register_in_reset <= register_reset;
  end

  assign load_pending  = (load_toggle ^ load_copy) & ~register_in_reset;
  assign clear_pending = (clear_toggle ^ clear_copy) & ~register_in_reset;

  // ==========================================================================
  // Engine sequence
  // ==========================================================================

  assign settle_over = ((state == SEND) & send_done & (cfg_settle == 20'd0)) | ((state == SETTLE) & (settle_left == 20'd0));
  assign apply_load  = load_pending & ((state == IDLE) | settle_over);
  assign leave_pair  = ((state == FFT) | (state == SPECTRAL)) & pair_done;
  assign last_pair   = (8'(pair_index) + 8'd1) == (8'd1 << run_count_log2);
  assign update_sent = (state == SEND) & send_done & send_update;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (!load_pending && enable && send_pending) begin
          next_state = SEND;
        end else if (!load_pending && enable) begin
          next_state = START;
        end
      end

      SEND: begin
        if (send_done) begin
          if (cfg_settle != 20'd0) begin
            next_state = SETTLE;
          end else if (load_pending) begin
            next_state = SEND;
          end else begin
            next_state = START;
          end
        end
      end

      SETTLE: begin
        if (settle_over && load_pending) begin
          next_state = SEND;
        end else if (settle_over) begin
          next_state = START;
        end
      end

      START: begin
        if (enable) begin
          next_state = CAPTURE;
        end else begin
          next_state = IDLE;
        end
      end

      // With the enable low, an incomplete capture is abandoned, since the
      // front end may have stopped. A capture that completes in the same
      // cycle runs on to the end of its pair.
      CAPTURE: begin
        if (capture_done) begin
          next_state = FFT;
        end else if (capture_dropped) begin
          next_state = IDLE;
        end
      end

      FFT, SPECTRAL: begin
        if (pair_done) begin
          if (!enable) begin
            next_state = IDLE;
          end else if (last_pair) begin
            next_state = FINAL;
          end else begin
            next_state = CAPTURE;
          end
        end else if (bin_valid) begin
          next_state = SPECTRAL;
        end
      end

      FINAL: begin
        if (final_done) begin
          next_state = NEWTON;
        end
      end

      NEWTON: begin
        if (newton_done) begin
          next_state = SEND;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // state, pulses and pending work
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= IDLE;
      send_pending <= 1'b1;
      send_update  <= 1'b0;
      pair_index   <= 7'd0;
      load_copy    <= load_toggle & ~register_reset;
      clear_copy   <= clear_toggle & ~register_reset;
      discard      <= 1'b0;
      pair_start   <= 1'b0;
      abandon      <= 1'b0;
      abandon_sent <= 1'b0;
      final_start  <= 1'b0;
      newton_start <= 1'b0;
      send_start   <= 1'b0;
    end else begin
      state        <= next_state;
      discard      <= (next_state == SETTLE);
      pair_start   <= (next_state == CAPTURE) & (state != CAPTURE);
      abandon      <= (state == CAPTURE) & (next_state == CAPTURE) & ~enable & ~abandon_sent;
      abandon_sent <= (state == CAPTURE) & (next_state == CAPTURE) & (~enable | abandon_sent);
      final_start  <= (next_state == FINAL) & (state != FINAL);
      newton_start <= (next_state == NEWTON) & (state != NEWTON);
      send_start   <= (next_state == SEND) & ((state != SEND) | send_done);

      if (apply_load) begin
        load_copy    <= load_toggle;
        send_pending <= 1'b1;
      end else if ((state == SEND) && send_done) begin
        send_pending <= 1'b0;
      end

      if (clear_pending) begin
        clear_copy <= clear_toggle;
      end

      if (next_state == SEND && state != SEND) begin
        send_update <= (state == NEWTON);
      end else if (state == SEND && send_done) begin
        send_update <= 1'b0;
      end

      if (state == START) begin
        pair_index <= 7'd0;
      end else if (leave_pair) begin
        pair_index <= pair_index + 7'd1;
      end
    end
  end

  assign newton_load = apply_load;
  assign first_pair  = (pair_index == 7'd0);

  // status code
  always_comb begin
    case (state)
      IDLE:     state_code = CODE_IDLE;
      SEND:     state_code = CODE_SEND;
      SETTLE:   state_code = CODE_SETTLE;
      START:    state_code = CODE_CAPTURE;
      CAPTURE:  state_code = CODE_CAPTURE;
      FFT:      state_code = CODE_FFT;
      SPECTRAL: state_code = CODE_SPECTRAL;
      FINAL:    state_code = CODE_FINAL;
      NEWTON:   state_code = CODE_NEWTON;
      default:  state_code = CODE_IDLE;
    endcase
  end

  // ==========================================================================
  // Settle wait
  // ==========================================================================

  imdc_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      ((state == SEND) | (state == SETTLE) | reset),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (reset) begin
      settle_left <= '0;
    end else if (state == SEND) begin
      settle_left <= cfg_settle - 20'd1;
    end else begin
      settle_left <= settle_left - 20'd1;
    end
  end

  // ==========================================================================
  // Configuration snapshot
  // ==========================================================================

  imdc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((state == START) | reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      run_count_log2 <= 3'd1;
      run_delay      <= '0;
      run_term_en    <= '0;
      run_first      <= '0;
      run_last       <= '0;
      run_first2     <= '1;
      run_last2      <= '0;
    end else begin
      run_count_log2 <= cfg_count_log2;
      run_delay      <= cfg_delay;
      run_term_en    <= cfg_term_en;
      run_first      <= cfg_first;
      run_last       <= cfg_last;
      run_first2     <= cfg_first2;
      run_last2      <= cfg_last2;
    end
  end

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  // A FLAGS write crosses as the commands do. Its mask comes straight from
  // the register file's write data, which holds until the response is taken.
  always_ff @(posedge clk) begin
    flags_copy <= flags_toggle;
  end

  assign flags_pending = (flags_toggle ^ flags_copy) & ~register_in_reset;
  assign flags_cleared = flags_mask & {17{flags_pending}};

  // A flag raised in the cycle of a clear survives it.
  assign flag_event = clear_pending | flags_pending | (|pr_zero) | (|coef_saturated) | avg_saturated;

  imdc_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_event | reset),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (reset) begin
      flag_pr_zero        <= '0;
      flag_coef_saturated <= '0;
      flag_avg_saturated  <= 1'b0;
    end else if (clear_pending) begin
      flag_pr_zero        <= pr_zero;
      flag_coef_saturated <= coef_saturated;
      flag_avg_saturated  <= avg_saturated;
    end else begin
      flag_pr_zero        <= (flag_pr_zero & ~flags_cleared[7:0]) | pr_zero;
      flag_coef_saturated <= (flag_coef_saturated & ~flags_cleared[15:8]) | coef_saturated;
      flag_avg_saturated  <= (flag_avg_saturated & ~flags_cleared[16]) | avg_saturated;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  imdc_clock_gate u_pair_count_gate (
    .clk         (clk),
    .enable      (((state == CAPTURE) & capture_done) | reset),
    .test_enable (scan_en),
    .gated_clk   (pair_count_clk)
  );

  always_ff @(posedge pair_count_clk) begin
    if (reset) begin
      pair_count <= '0;
    end else begin
      pair_count <= pair_count + 32'd1;
    end
  end

  imdc_clock_gate u_update_count_gate (
    .clk         (clk),
    .enable      (update_sent | reset),
    .test_enable (scan_en),
    .gated_clk   (update_count_clk)
  );

  always_ff @(posedge update_count_clk) begin
    if (reset) begin
      update_count <= '0;
    end else begin
      update_count <= update_count + 32'd1;
    end
  end

  // The count is odd while a final pass runs.
  assign pass_step = ((next_state == FINAL) & (state != FINAL)) | ((state == FINAL) & final_done);

  imdc_clock_gate u_pass_count_gate (
    .clk         (clk),
    .enable      (pass_step | reset),
    .test_enable (scan_en),
    .gated_clk   (pass_count_clk)
  );

  always_ff @(posedge pass_count_clk) begin
    if (reset) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 32'd1;
    end
  end

endmodule

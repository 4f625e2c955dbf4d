// ----------------------------------------------------------------------------
// imdc_axil_regfile.sv
// Control and status registers on AXI4-Lite
// ----------------------------------------------------------------------------
module imdc_axil_regfile #(
  parameter int BUTTERFLIES = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  input  logic                  core_reset,
  input  logic [2:0]            core_state,
  input  logic [7:0]            pr_zero,
  input  logic [7:0]            coef_saturated,
  input  logic                  avg_saturated,
  input  logic [31:0]           pair_count,
  input  logic [31:0]           update_count,
  input  logic [31:0]           pass_count,
  input  logic [7:0][17:0]      coef_i,
  input  logic [7:0][17:0]      coef_q,
  input  logic [7:0][3:0][41:0] term_acc,
  input  logic                  load_copy,
  input  logic                  clear_copy,
  input  logic                  flags_copy,

  output logic                  enable,
  output logic                  load_toggle,
  output logic                  clear_toggle,
  output logic                  flags_toggle,
  output logic [16:0]           flags_mask,
  output logic [2:0]            cfg_count_log2,
  output logic [6:0]            cfg_delay,
  output logic [7:0]            cfg_term_en,
  output logic [19:0]           cfg_settle,
  output logic [7:0][8:0]       cfg_first,
  output logic [7:0][8:0]       cfg_last,
  output logic [7:0][8:0]       cfg_first2,
  output logic [7:0][8:0]       cfg_last2,
  output logic [7:0][17:0]      init_i,
  output logic [7:0][17:0]      init_q
);

  localparam logic [31:0] ID_VALUE        = 32'h494D4443;
  localparam logic [19:0] SETTLE_DEFAULT  = 20'd256;
  localparam logic [2:0]  COUNT_DEFAULT   = 3'd1;
  localparam logic [8:0]  FIRST2_DEFAULT  = 9'd511;

  localparam logic [9:0]  ADDRESS_CTRL    = 10'h000;
  localparam logic [9:0]  ADDRESS_CMD     = 10'h001;
  localparam logic [9:0]  ADDRESS_FLAGS   = 10'h003;
  localparam logic [9:0]  ADDRESS_COUNT   = 10'h004;
  localparam logic [9:0]  ADDRESS_DELAY   = 10'h005;
  localparam logic [9:0]  ADDRESS_TERM_EN = 10'h006;
  localparam logic [9:0]  ADDRESS_SETTLE  = 10'h007;
  localparam logic [9:0]  ADDRESS_RANGE2  = 10'h034;

  logic        write_strobe;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_bytes;
  logic        read_start;
  logic [9:0]  read_address;
  logic        read_valid;
  logic [31:0] read_data;

  logic        core_in_reset;
  logic        load_pending;
  logic        clear_pending;
  logic        command_write;
  logic        commit;
  logic        load_command;
  logic        clear_command;
  logic        flags_write;

  logic [2:0]      count_shadow;
  logic [6:0]      delay_shadow;
  logic [7:0]      term_en_shadow;
  logic [19:0]     settle_shadow;
  logic [7:0][8:0] first_shadow;
  logic [7:0][8:0] last_shadow;
  logic [7:0][8:0] first2_shadow;
  logic [7:0][8:0] last2_shadow;
  logic [2:0]      count_written;

  logic [1343:0]   term_vector;
  logic [41:0]     term_word;
  logic [31:0]     register_word;
  logic [2:0]      range2_index;
  logic [31:0]     range2_read;
  logic [31:0]     register_held;
  logic [41:0]     term_held;
  logic            term_read;
  logic            high_read;
  logic [9:0]      high_latch;

  logic term_en_clk;
  logic settle_clk;
  logic committed_clk;
  logic stage_clk;
  logic high_clk;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] current,
    input logic [31:0] incoming,
    input logic [3:0]  strobe
  );
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? incoming[8*lane +: 8] : current[8*lane +: 8];
    end
  endfunction

  // ==========================================================================
  // Bus interface
  // ==========================================================================

  imdc_axil_slave u_slave (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_hold     (core_in_reset),
    .perform_hold   (core_reset),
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
    .write_strobe   (write_strobe),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_bytes    (write_bytes),
    .read_start     (read_start),
    .read_address   (read_address),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // The core reset is a clk register, and the clocks are timed together.
  // The ready outputs see it two axil_clk edges late, so a write taken in
  // those edges waits on core_reset itself and is performed after the reset.
  always_ff @(posedge clk) begin
    core_in_reset <= core_reset;
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  assign load_pending  = load_toggle ^ load_copy;
  assign clear_pending = clear_toggle ^ clear_copy;

  assign command_write = write_strobe & (write_address == ADDRESS_CMD) & write_bytes[0];
  assign commit        = command_write & write_data[0];
  assign load_command  = command_write & write_data[1];
  assign clear_command = command_write & write_data[2];
  assign flags_write   = write_strobe & (write_address == ADDRESS_FLAGS);
  assign flags_mask    = 17'(merge_bytes(32'd0, write_data, write_bytes));

  // An axil reset alone takes the core copies, so no command is issued. At
  // an edge with both domains in reset the toggles and the core copies both
  // clear, which needs the live core reset rather than core_in_reset. A
  // command repeated while pending is absorbed rather than cancelled.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_toggle  <= load_copy & ~core_reset;
      clear_toggle <= clear_copy & ~core_reset;
      flags_toggle <= flags_copy & ~core_reset;
    end else begin
      if (load_command && !load_pending) begin
        load_toggle <= ~load_toggle;
      end
      if (clear_command && !clear_pending) begin
        clear_toggle <= ~clear_toggle;
      end
      if (flags_write) begin
        flags_toggle <= ~flags_toggle;
      end
    end
  end

  // ==========================================================================
  // Control and narrow shadows
  // ==========================================================================

  always_comb begin
    count_written = write_bytes[0] ? write_data[2:0] : count_shadow;
    if (count_written == 3'd0) begin
      count_written = 3'd1;
    end else if (count_written == 3'd7) begin
      count_written = 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable       <= 1'b0;
      count_shadow <= COUNT_DEFAULT;
      delay_shadow <= '0;
    end else if (write_strobe) begin
      if (write_address == ADDRESS_CTRL && write_bytes[0]) begin
        enable <= write_data[0];
      end
      if (write_address == ADDRESS_COUNT) begin
        count_shadow <= count_written;
      end
      if (write_address == ADDRESS_DELAY && write_bytes[0]) begin
        delay_shadow <= write_data[6:0];
      end
    end
  end

  // ==========================================================================
  // Wide shadows
  // ==========================================================================

  imdc_clock_gate u_term_en_gate (
    .clk         (clk),
    .enable      ((write_strobe & (write_address == ADDRESS_TERM_EN)) | reset),
    .test_enable (scan_en),
    .gated_clk   (term_en_clk)
  );

  always_ff @(posedge term_en_clk) begin
    if (reset) begin
      term_en_shadow <= '0;
    end else begin
      term_en_shadow <= 8'(merge_bytes(32'(term_en_shadow), write_data, write_bytes));
    end
  end

  imdc_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      ((write_strobe & (write_address == ADDRESS_SETTLE)) | reset),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (reset) begin
      settle_shadow <= SETTLE_DEFAULT;
    end else begin
      settle_shadow <= 20'(merge_bytes(32'(settle_shadow), write_data, write_bytes));
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_range
    logic        range_clk;
    logic [31:0] range_word;
    logic [8:0]  first;
    logic [8:0]  last;

    assign range_word = merge_bytes({7'd0, last, 7'd0, first}, write_data, write_bytes);

    imdc_clock_gate u_range_gate (
      .clk         (clk),
      .enable      ((write_strobe & (write_address == 10'(8 + t))) | reset),
      .test_enable (scan_en),
      .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
      if (reset) begin
        first <= '0;
        last  <= '0;
      end else begin
        first <= range_word[8:0];
        last  <= range_word[24:16];
      end
    end

    assign first_shadow[t] = first;
    assign last_shadow[t]  = last;
  end

  // An unwritten second range has its first bin above its last, so it is empty.
  for (genvar t = 0; t < 8; t++) begin : g_range2
    logic        range2_clk;
    logic [31:0] range2_word;
    logic [8:0]  first;
    logic [8:0]  last;

    assign range2_word = merge_bytes({7'd0, last, 7'd0, first}, write_data, write_bytes);

    imdc_clock_gate u_range2_gate (
      .clk         (clk),
      .enable      ((write_strobe & (write_address == ADDRESS_RANGE2 + 10'(t))) | reset),
      .test_enable (scan_en),
      .gated_clk   (range2_clk)
    );

    always_ff @(posedge range2_clk) begin
      if (reset) begin
        first <= FIRST2_DEFAULT;
        last  <= '0;
      end else begin
        first <= range2_word[8:0];
        last  <= range2_word[24:16];
      end
    end

    assign first2_shadow[t] = first;
    assign last2_shadow[t]  = last;
  end

  // ==========================================================================
  // Committed configuration
  // ==========================================================================

  imdc_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit | reset),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (reset) begin
      cfg_count_log2 <= COUNT_DEFAULT;
      cfg_delay      <= '0;
      cfg_term_en    <= '0;
      cfg_settle     <= SETTLE_DEFAULT;
      cfg_first      <= '0;
      cfg_last       <= '0;
      cfg_first2     <= {8{FIRST2_DEFAULT}};
      cfg_last2      <= '0;
    end else begin
      cfg_count_log2 <= count_shadow;
      cfg_delay      <= delay_shadow;
      cfg_term_en    <= term_en_shadow;
      cfg_settle     <= settle_shadow;
      cfg_first      <= first_shadow;
      cfg_last       <= last_shadow;
      cfg_first2     <= first2_shadow;
      cfg_last2      <= last2_shadow;
    end
  end

  // ==========================================================================
  // Initial coefficients
  // ==========================================================================

  for (genvar i = 0; i < 8; i++) begin : g_init
    logic        init_i_clk;
    logic        init_q_clk;
    logic [17:0] real_part;
    logic [17:0] imaginary_part;

    imdc_clock_gate u_init_i_gate (
      .clk         (clk),
      .enable      ((write_strobe & (write_address == 10'(16 + 2*i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (init_i_clk)
    );

    always_ff @(posedge init_i_clk) begin
      if (reset) begin
        real_part <= '0;
      end else begin
        real_part <= 18'(merge_bytes(32'(real_part), write_data, write_bytes));
      end
    end

    imdc_clock_gate u_init_q_gate (
      .clk         (clk),
      .enable      ((write_strobe & (write_address == 10'(17 + 2*i))) | reset),
      .test_enable (scan_en),
      .gated_clk   (init_q_clk)
    );

    always_ff @(posedge init_q_clk) begin
      if (reset) begin
        imaginary_part <= '0;
      end else begin
        imaginary_part <= 18'(merge_bytes(32'(imaginary_part), write_data, write_bytes));
      end
    end

    assign init_i[i] = real_part;
    assign init_q[i] = imaginary_part;
  end

  // ==========================================================================
  // Read select, first stage
  // ==========================================================================

  // RANGE2 words 0x34 to 0x3B straddle two groups
  assign range2_index = {read_address[3], read_address[1:0]};
  assign range2_read  = {7'd0, last2_shadow[range2_index], 7'd0, first2_shadow[range2_index]};

  always_comb begin
    register_word = '0;
    if (read_address[9:6] == 4'd0) begin
      case (read_address[5:3])
        3'd0: begin
          case (read_address[2:0])
            3'd0:    register_word = {31'd0, enable};
            3'd2:    register_word = {22'd0, clear_pending, load_pending, 3'd0, core_in_reset, 1'b0, core_state};
            3'd3:    register_word = {15'd0, avg_saturated, coef_saturated, pr_zero};
            3'd4:    register_word = {29'd0, count_shadow};
            3'd5:    register_word = {25'd0, delay_shadow};
            3'd6:    register_word = {24'd0, term_en_shadow};
            3'd7:    register_word = {12'd0, settle_shadow};
            default: register_word = '0;
          endcase
        end
        3'd1: begin
          register_word = {7'd0, last_shadow[read_address[2:0]], 7'd0, first_shadow[read_address[2:0]]};
        end
        3'd2, 3'd3: begin
          if (read_address[0]) begin
            register_word = 32'(signed'(init_q[read_address[3:1]]));
          end else begin
            register_word = 32'(signed'(init_i[read_address[3:1]]));
          end
        end
        3'd4, 3'd5: begin
          if (read_address[0]) begin
            register_word = 32'(signed'(coef_q[read_address[3:1]]));
          end else begin
            register_word = 32'(signed'(coef_i[read_address[3:1]]));
          end
        end
        3'd6: begin
          case (read_address[2:0])
            3'd0:    register_word = pair_count;
            3'd1:    register_word = update_count;
            3'd2:    register_word = pass_count;
            3'd3:    register_word = '0;
            default: register_word = range2_read;
          endcase
        end
        default: begin
          if (read_address[2:0] == 3'd7) begin
            register_word = ID_VALUE;
          end else if (read_address[2:0] == 3'd6) begin
            register_word = 32'(BUTTERFLIES);
          end else if (!read_address[2]) begin
            register_word = range2_read;
          end
        end
      endcase
    end
  end

  assign term_vector = term_acc;

  always_comb begin
    term_word = '0;
    for (int i = 0; i < 32; i++) begin
      term_word = term_word | (term_vector[42*i +: 42] & {42{read_address[5:1] == 5'(i)}});
    end
  end

  // Core values are sampled here in one edge, so the 42 bits of an
  // accumulator always come from the same clk cycle.
  imdc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read_start | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      register_held <= '0;
      term_held     <= '0;
      term_read     <= 1'b0;
      high_read     <= 1'b0;
    end else begin
      register_held <= register_word;
      term_held     <= term_word;
      term_read     <= (read_address[9:6] == 4'd1);
      high_read     <= read_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_start;
    end
  end

  // ==========================================================================
  // Read select, second stage
  // ==========================================================================

  always_comb begin
    if (!term_read) begin
      read_data = register_held;
    end else if (high_read) begin
      read_data = 32'(signed'(high_latch));
    end else begin
      read_data = term_held[31:0];
    end
  end

  imdc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      ((read_valid & term_read & ~high_read) | reset),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (reset) begin
      high_latch <= '0;
    end else begin
      high_latch <= term_held[41:32];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown values at the outputs after reset
// ----------------------------------------------------------------------------
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          RESET_CYCLES = 20;
  localparam int          RUN_CYCLES   = 300;
  localparam int          CHECK_FROM   = 8;
  localparam int          TIMEOUT      = 64;
  localparam logic [31:0] ID_VALUE     = 32'h494D_4443;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic axil_clk;
  int   cycle;

  // axil_clk toggles on every rising edge of clk
  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.5;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #0.5;
      clk      = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n          = 1'b0;
  logic        axil_rst_n     = 1'b0;
  logic [63:0] ref_tdata      = '0;
  logic        ref_tvalid     = 1'b0;
  logic        ref_tuser      = 1'b0;
  logic        ref_tready;
  logic [63:0] obs_tdata      = '0;
  logic        obs_tvalid     = 1'b0;
  logic        obs_tuser      = 1'b0;
  logic        obs_tready;
  logic [35:0] coef_data;
  logic [2:0]  coef_index;
  logic        coef_last;
  logic        coef_valid;
  logic        coef_ready     = 1'b1;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  imdc dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .ref_tdata      (ref_tdata),
    .ref_tvalid     (ref_tvalid),
    .ref_tuser      (ref_tuser),
    .ref_tready     (ref_tready),
    .obs_tdata      (obs_tdata),
    .obs_tvalid     (obs_tvalid),
    .obs_tuser      (obs_tuser),
    .obs_tready     (obs_tready),
    .coef_data      (coef_data),
    .coef_index     (coef_index),
    .coef_last      (coef_last),
    .coef_valid     (coef_valid),
    .coef_ready     (coef_ready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  int unknowns   = 0;
  int errors     = 0;
  int coef_beats = 0;
  int open_cycles = 0;

  int    unknown_cycles [16];
  string unknown_names  [16];

  task automatic report_unknown(input int index, input string name, input string value);
    if (unknown_cycles[index] == 0) begin
      $display("four_state: %s is %s at cycle %0d", name, value, cycle);
      unknown_names[index] = name;
    end
    unknown_cycles[index]++;
    unknowns++;
  endtask

`define EXPECT_KNOWN(index, signal) \
  if ($isunknown(signal)) report_unknown(index, `"signal`", $sformatf("%b", signal));

  // Checked from cycle 8, once both resets have reached the ports.
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      `EXPECT_KNOWN(0, ref_tready)
      `EXPECT_KNOWN(1, obs_tready)
      `EXPECT_KNOWN(2, coef_valid)
      `EXPECT_KNOWN(3, coef_last)
      `EXPECT_KNOWN(4, coef_index)
      `EXPECT_KNOWN(5, s_axil_awready)
      `EXPECT_KNOWN(6, s_axil_wready)
      `EXPECT_KNOWN(7, s_axil_bvalid)
      `EXPECT_KNOWN(8, s_axil_bresp)
      `EXPECT_KNOWN(9, s_axil_arready)
      `EXPECT_KNOWN(10, s_axil_rvalid)
      `EXPECT_KNOWN(11, s_axil_rresp)
      `EXPECT_KNOWN(12, scan_out)
      if (coef_valid === 1'b1) begin
        `EXPECT_KNOWN(13, coef_data)
        if (coef_ready) begin
          coef_beats++;
        end
      end
      if (s_axil_rvalid === 1'b1) begin
        `EXPECT_KNOWN(14, s_axil_rdata)
      end
      if (ref_tready === 1'b1 && obs_tready === 1'b1) begin
        open_cycles++;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Inputs change half a clk cycle after an axil_clk rising edge.
  task automatic axil_step();
    @(posedge axil_clk);
    @(negedge clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done    = 0;
    int waited       = 0;
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    while (!(address_done && data_done) && waited < TIMEOUT) begin
      bit address_fires = s_axil_awvalid && s_axil_awready === 1'b1;
      bit data_fires    = s_axil_wvalid && s_axil_wready === 1'b1;
      axil_step();
      if (address_fires) begin
        s_axil_awvalid = 1'b0;
        address_done   = 1;
      end
      if (data_fires) begin
        s_axil_wvalid = 1'b0;
        data_done     = 1;
      end
      waited++;
    end
    while (s_axil_bvalid !== 1'b1 && waited < TIMEOUT) begin
      axil_step();
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("four_state: write of 0x%03h got no response", address);
      errors++;
    end
    axil_step();
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arready !== 1'b1 && waited < TIMEOUT) begin
      axil_step();
      waited++;
    end
    axil_step();
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < TIMEOUT) begin
      axil_step();
      waited++;
    end
    data = s_axil_rdata;
    if (waited >= TIMEOUT) begin
      $display("four_state: read of 0x%03h got no response", address);
      errors++;
    end
    axil_step();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id_value;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // identity
    axil_read(12'h0FC, id_value);
    if (id_value !== ID_VALUE) begin
      $display("four_state: ID reads %h, expected %h", id_value, ID_VALUE);
      errors++;
    end

    // short settle, then enable, which sends the zero coefficients
    axil_write(12'h01C, 32'd16);
    axil_write(12'h004, 32'h1);
    axil_write(12'h000, 32'h1);

    while (cycle < RESET_CYCLES + RUN_CYCLES) @(negedge clk);

    if (coef_beats != 8) begin
      $display("four_state: %0d coefficient beats, expected 8", coef_beats);
      errors++;
    end
    $display("four_state: %0d cycles, %0d unknown output values, %0d coefficient beats, %0d cycles with both tready high, ID %h",
             cycle, unknowns, coef_beats, open_cycles, id_value);
    foreach (unknown_cycles[index]) begin
      if (unknown_cycles[index] > 0) begin
        $display("four_state: %s unknown in %0d cycles", unknown_names[index], unknown_cycles[index]);
      end
    end
    if (unknowns == 0 && errors == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL");
    end
    $finish;
  end

endmodule

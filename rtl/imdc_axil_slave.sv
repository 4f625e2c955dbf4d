// ----------------------------------------------------------------------------
// imdc_axil_slave.sv
// AXI4-Lite slave handshakes, one read and one write
// ----------------------------------------------------------------------------
module imdc_axil_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_hold,
  input  logic        perform_hold,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_strobe,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_bytes,
  output logic        read_start,
  output logic [9:0]  read_address,
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  logic address_held;
  logic data_held;
  logic address_accept;
  logic data_accept;
  logic address_held_next;
  logic data_held_next;
  logic response_next;
  logic read_busy;
  logic read_accept;
  logic read_busy_next;

  logic write_address_clk;
  logic write_data_clk;
  logic read_address_clk;
  logic read_data_clk;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept    = s_axil_wvalid & s_axil_wready;
  assign write_strobe   = address_held & data_held & ~perform_hold;

  assign address_held_next = ~write_strobe & (address_held | address_accept);
  assign data_held_next    = ~write_strobe & (data_held | data_accept);
  assign response_next     = write_strobe | (s_axil_bvalid & ~s_axil_bready);

  // handshake state
  always_ff @(posedge clk) begin
    if (reset) begin
      address_held   <= 1'b0;
      data_held      <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      address_held   <= address_held_next;
      data_held      <= data_held_next;
      s_axil_bvalid  <= response_next;
      s_axil_awready <= ~write_hold & ~address_held_next & ~response_next;
      s_axil_wready  <= ~write_hold & ~data_held_next & ~response_next;
    end
  end

  // address and data capture
  imdc_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (address_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (reset) begin
      write_address <= '0;
    end else begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  imdc_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (data_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (reset) begin
      write_data  <= '0;
      write_bytes <= '0;
    end else begin
      write_data  <= s_axil_wdata;
      write_bytes <= s_axil_wstrb;
    end
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  assign read_accept    = s_axil_arvalid & s_axil_arready;
  assign read_busy_next = read_accept | (read_busy & ~(s_axil_rvalid & s_axil_rready));

  // one read in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy      <= 1'b0;
      read_start     <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      read_busy      <= read_busy_next;
      read_start     <= read_accept;
      s_axil_arready <= ~read_busy_next;
      s_axil_rvalid  <= read_valid | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  imdc_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    if (reset) begin
      read_address <= '0;
    end else begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  imdc_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (reset) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_data;
    end
  end

endmodule

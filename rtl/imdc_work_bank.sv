// ----------------------------------------------------------------------------
// imdc_work_bank.sv
// Working bank wrapper, 128 x 64 one read one write
// ----------------------------------------------------------------------------
module imdc_work_bank (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // The macro does not define a read of the word being written.
  always_ff @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address)
        else $error("imdc_work_bank: read and write of address %0d in one cycle", read_address);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// imdc_reset_sync.sv
// Two-stage reset synchronizer, active-high output
// ----------------------------------------------------------------------------
module imdc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;

  // Both edges of the pin are synchronized, since the scan flops have no
  // asynchronous reset. The clock must run while the pin is held low.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    reset       <= first_stage;
  end

endmodule

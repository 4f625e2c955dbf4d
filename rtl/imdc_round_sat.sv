// ----------------------------------------------------------------------------
// imdc_round_sat.sv
// Round half to even, then saturate to 16 bits
// ----------------------------------------------------------------------------
module imdc_round_sat #(
  parameter int IN_WIDTH = 33,
  parameter int SHIFT    = 15
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic signed [15:0]         result
);

  localparam int KEEP = IN_WIDTH - SHIFT;

  logic              round_up;
  logic [KEEP:0]     rounded;
  logic              above;
  logic              below;

  // A remainder of exactly one half rounds up only when the kept part is odd
  assign round_up = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
  assign rounded  = {value[IN_WIDTH-1], value[IN_WIDTH-1:SHIFT]} + (KEEP+1)'(round_up);

  // clamp to 16 bits
  assign above = ~rounded[KEEP] & (|rounded[KEEP-1:15]);
  assign below = rounded[KEEP] & ~(&rounded[KEEP-1:15]);

  assign result = above ? 16'h7FFF : below ? 16'h8000 : rounded[15:0];

endmodule

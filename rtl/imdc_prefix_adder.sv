// ----------------------------------------------------------------------------
// imdc_prefix_adder.sv
// Kogge-Stone adder, carry out dropped
// ----------------------------------------------------------------------------
module imdc_prefix_adder #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;

  assign half_sum           = a ^ b;
  assign group_generate[0]  = a & b;
  assign group_propagate[0] = half_sum;

  // prefix levels, span doubling
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign group_generate[level+1][i]  = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][i]  = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule

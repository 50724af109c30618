// ============================================================
// qrm_prefix_adder.sv
// Sklansky parallel-prefix adder, modulo 2^WIDTH
// ============================================================

module qrm_prefix_adder #(
  parameter int WIDTH      = 32,
  parameter bit LOW_FANOUT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH - 1) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels();

  // Carries are only needed into bits 1 to WIDTH-1, so the prefix network
  // spans bits 0 to WIDTH-2.
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-2:0] generate_bits [LEVELS+1];
  logic [WIDTH-2:0] propagate_bits [LEVELS+1];

  assign propagate         = a ^ b;
  assign generate_bits[0]  = a[WIDTH-2:0] & b[WIDTH-2:0];
  assign propagate_bits[0] = propagate[WIDTH-2:0];

  // Sklansky by default: at level l every bit in the upper half of a block
  // of 2^(l+1) bits takes the group of the lower half's top bit. With
  // LOW_FANOUT, Kogge-Stone: every bit takes the group that ends 2^l bits
  // below it, so no node drives more than two others, for more cells.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH - 1; i++) begin : g_bit
      localparam int LOWER_TOP = LOW_FANOUT ? i - (1 << l)
                                            : ((i >> (l + 1)) << (l + 1)) + (1 << l) - 1;
      localparam bit MERGE     = LOW_FANOUT ? (i >= (1 << l)) : (((i >> l) & 1) == 1);

      if (MERGE) begin : g_merge
        assign generate_bits[l+1][i]  = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][LOWER_TOP]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][LOWER_TOP];
      end else begin : g_keep
        assign generate_bits[l+1][i]  = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign sum = propagate ^ {generate_bits[LEVELS], 1'b0};

endmodule

// ============================================================
// qrm_csa_tree.sv
// Carry-save reduction of rows by 4:2 and 3:2 compressors
// ============================================================

module qrm_csa_tree #(
  parameter int ROWS        = 8,
  parameter int WIDTH       = 32,
  parameter int BOOTH_ROWS  = 0,
  parameter int BOOTH_WIDTH = 0,
  parameter int EXTRA_WIDTH = WIDTH
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:1]           carry
);

  // ----------------------------------------------------------
  // Constant bits of the rows
  // ----------------------------------------------------------

  // The first BOOTH_ROWS rows come from qrm_partial_products with a
  // multiplicand of BOOTH_WIDTH bits, and the rows after them are below
  // 2^EXTRA_WIDTH. Bits that are always zero or always one are forced here,
  // so that synthesis drops their adders even with this module kept apart.
  function automatic logic [WIDTH-1:0] live_bits(int i);
    logic [WIDTH-1:0] bits;
    int               top;
    bits = '0;
    if (i >= BOOTH_ROWS) begin
      for (int b = 0; b < EXTRA_WIDTH && b < WIDTH; b++) begin
        bits[b] = 1'b1;
      end
    end else begin
      top = (i == 0) ? BOOTH_WIDTH + 2 : 2 * i + BOOTH_WIDTH;
      for (int b = 2 * i; b <= top && b < WIDTH; b++) begin
        bits[b] = 1'b1;
      end
      if (i > 0) begin
        bits[2*i-2] = 1'b1;
      end
    end
    return bits;
  endfunction

  function automatic logic [WIDTH-1:0] one_bits(int i);
    logic [WIDTH-1:0] bits;
    int               bottom;
    bits   = '0;
    bottom = 2 * i + BOOTH_WIDTH + 1;
    if (i > 0 && i < BOOTH_ROWS - 1 && bottom < WIDTH) begin
      bits[bottom] = 1'b1;
    end else if (i > 0 && i == BOOTH_ROWS - 1) begin
      for (int b = bottom; b < WIDTH; b++) begin
        bits[b] = 1'b1;
      end
    end
    return bits;
  endfunction

  // ----------------------------------------------------------
  // Reduction
  // ----------------------------------------------------------

  // Each level takes groups of four rows through 4:2 compressors and a
  // leftover group of three through full adders. One or two leftover rows
  // pass to the next level unchanged.
  function automatic int rows_after(int count);
    return (count / 4) * 2 + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  function automatic int rows_at(int tree_level);
    int count;
    count = ROWS;
    for (int l = 0; l < tree_level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar i = 0; i < COUNT; i++) begin : g_row
        assign row[i] = (rows[i] & live_bits(i)) | one_bits(i);
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 4;
      localparam int LEFTOVER = PREVIOUS % 4;

      // 4:2 compressors
      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [WIDTH-1:0] x1;
        logic [WIDTH-1:0] x2;
        logic [WIDTH-1:0] x3;
        logic [WIDTH-1:0] x4;
        logic [WIDTH-1:0] first_pair;
        logic [WIDTH-1:0] second_pair;
        logic [WIDTH-1:0] all_four;
        logic [WIDTH-1:0] carry_out;
        logic [WIDTH-1:0] carry_in;
        logic [WIDTH-1:0] carry_bits;

        assign x1          = g_level[l-1].row[4*g];
        assign x2          = g_level[l-1].row[4*g+1];
        assign x3          = g_level[l-1].row[4*g+2];
        assign x4          = g_level[l-1].row[4*g+3];
        assign first_pair  = x1 ^ x2;
        assign second_pair = x3 ^ x4;
        assign all_four    = first_pair ^ second_pair;
        assign carry_out   = (first_pair & x3) | (~first_pair & x1);
        assign carry_in    = carry_out << 1;
        assign carry_bits  = (all_four & carry_in) | (~all_four & x4);

        assign row[2*g]    = all_four ^ carry_in;
        assign row[2*g+1]  = carry_bits << 1;
      end

      // full adders on a leftover group of three
      if (LEFTOVER == 3) begin : g_full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].row[4*GROUPS];
        assign b = g_level[l-1].row[4*GROUPS+1];
        assign c = g_level[l-1].row[4*GROUPS+2];

        assign row[2*GROUPS]   = a ^ b ^ c;
        assign row[2*GROUPS+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end else begin : g_pass
        for (genvar i = 0; i < LEFTOVER; i++) begin : g_row
          assign row[2*GROUPS+i] = g_level[l-1].row[4*GROUPS+i];
        end
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  // the carry row is shifted up one bit, so its bit 0 is always zero
  assign carry = g_level[LEVELS].row[1][WIDTH-1:1];

endmodule

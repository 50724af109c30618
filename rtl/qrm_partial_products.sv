// ============================================================
// qrm_partial_products.sv
// Booth partial product rows with sign-extension constant
// ============================================================

module qrm_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 8,
  parameter int PRODUCT_WIDTH      = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]       multiplicand,
  input  logic [DIGITS-1:0]                   negative,
  input  logic [DIGITS-1:0]                   one,
  input  logic [DIGITS-1:0]                   two,
  output logic [DIGITS:0][PRODUCT_WIDTH-1:0]  rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // Each row is made non-negative by inverting its sign bit. The constant
  // below adds back -2^(ROW_WIDTH-1) for every row, modulo 2^PRODUCT_WIDTH.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (ROW_WIDTH - 1 + 2 * j < PRODUCT_WIDTH) begin
        total = total - (PRODUCT_WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
      end
    end
    return total;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // one row per digit
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [ROW_WIDTH-1:0]     selected;
    logic [ROW_WIDTH-1:0]     signed_row;
    logic [PRODUCT_WIDTH-1:0] aligned;

    assign selected   = ({ROW_WIDTH{one[j]}} & single) | ({ROW_WIDTH{two[j]}} & double);
    assign signed_row = selected ^ {ROW_WIDTH{negative[j]}};
    assign aligned    = PRODUCT_WIDTH'({~signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * j);

    // the +1 of the previous row's negation sits in the free bits below this row
    if (j == 0) begin : g_first
      assign rows[j] = aligned;
    end else begin : g_next
      assign rows[j] = aligned | (PRODUCT_WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

  // Last row: the last negation bit and the sign constant. Their bits never
  // overlap because 2 (DIGITS - 1) lies below ROW_WIDTH - 1 in every use.
  assign rows[DIGITS] = SIGN_CONSTANT | (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * (DIGITS - 1)));

endmodule

// ============================================================
// qrm_partial_products.sv
// Booth partial product rows with sign extension folded in
// ============================================================

module qrm_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 8,
  parameter int PRODUCT_WIDTH      = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]        multiplicand,
  input  logic [DIGITS-1:0]                    negative,
  input  logic [DIGITS-1:0]                    one,
  input  logic [DIGITS-1:0]                    two,
  output logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows
);

  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;

  // ones above the last row, the top of its sign extension
  localparam logic [PRODUCT_WIDTH-1:0] LAST_ONES =
    ~(PRODUCT_WIDTH'(0)) << (ROW_WIDTH + 2 * (DIGITS - 1));

  logic [ROW_WIDTH-1:0] single;
  logic [ROW_WIDTH-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // The sign extension of every row is replaced by constant ones placed
  // above each row: s s ~s over the first row, ~s 1 over the middle rows and
  // ~s 1 1 ... over the last. The +1 of each negation sits in the free bits
  // below the next row. The +1 of the last row's negation is not included,
  // so the rows sum to the product less negative[DIGITS-1] 4^(DIGITS-1).
  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [ROW_WIDTH-1:0]     selected;
    logic [ROW_WIDTH-1:0]     signed_row;
    logic                     sign;
    logic [ROW_WIDTH+1:0]     extended;
    logic [PRODUCT_WIDTH-1:0] aligned;

    assign selected   = ({ROW_WIDTH{one[j]}} & single) | ({ROW_WIDTH{two[j]}} & double);
    assign signed_row = selected ^ {ROW_WIDTH{negative[j]}};
    assign sign       = signed_row[ROW_WIDTH-1];

    if (j == 0) begin : g_first
      assign extended = {~sign, sign, signed_row};
      assign aligned  = PRODUCT_WIDTH'(extended);
      assign rows[j]  = aligned;
    end else if (j < DIGITS - 1) begin : g_middle
      assign extended = {1'b0, 1'b1, ~sign, signed_row[ROW_WIDTH-2:0]};
      assign aligned  = PRODUCT_WIDTH'(extended) << (2 * j);
      assign rows[j]  = aligned | (PRODUCT_WIDTH'(negative[j-1]) << (2 * j - 2));
    end else begin : g_last
      assign extended = {2'b00, ~sign, signed_row[ROW_WIDTH-2:0]};
      assign aligned  = (PRODUCT_WIDTH'(extended) << (2 * j)) | LAST_ONES;
      assign rows[j]  = aligned | (PRODUCT_WIDTH'(negative[j-1]) << (2 * j - 2));
    end
  end

endmodule

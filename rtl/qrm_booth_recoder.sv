// ============================================================
// qrm_booth_recoder.sv
// Radix-4 modified Booth recoding of a signed operand
// ============================================================

module qrm_booth_recoder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  localparam int DIGITS = WIDTH / 2;

  // digit j = -2 v[2j+1] + v[2j] + v[2j-1], with v[-1] = 0
  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high        = extended[2*j+2];
    assign middle      = extended[2*j+1];
    assign low         = extended[2*j];
    assign negative[j] = high;
    assign one[j]      = middle ^ low;
    assign two[j]      = (high ^ middle) & ~(middle ^ low);
  end

endmodule

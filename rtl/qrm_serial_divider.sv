// ============================================================
// qrm_serial_divider.sv
// Restoring divider, one quotient bit per cycle
// ============================================================

module qrm_serial_divider #(
  parameter int DIVIDEND_WIDTH = 20,
  parameter int DIVISOR_WIDTH  = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic                      busy,
  output logic                      done,
  output logic [DIVIDEND_WIDTH-1:0] quotient,
  output logic [DIVISOR_WIDTH-1:0]  remainder
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = COUNT_WIDTH'(DIVIDEND_WIDTH);

  logic                      active;
  logic [COUNT_WIDTH-1:0]    count;
  logic [DIVIDEND_WIDTH-1:0] shift;
  logic [DIVISOR_WIDTH-1:0]  partial;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;

  logic                      last;
  logic [DIVISOR_WIDTH:0]    extended;
  logic [DIVISOR_WIDTH+1:0]  trial;
  logic                      fits;

  // ------------------------------------------------------------
  // Control
  // ------------------------------------------------------------

  // busy covers the done cycle too, so a clock gated by start | busy
  // still reaches the flops on the edge that ends the division
  assign last = active & (count == LAST_COUNT);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count  <= '0;
    end else if (start & ~active) begin
      active <= 1'b1;
      count  <= '0;
    end else if (last) begin
      active <= 1'b0;
    end else if (active) begin
      count <= count + 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Datapath
  // ------------------------------------------------------------

  assign extended = {partial, shift[DIVIDEND_WIDTH-1]};
  assign trial    = {1'b0, extended} - {2'b00, divisor_held};
  assign fits     = ~trial[DIVISOR_WIDTH+1];

  always_ff @(posedge clk) begin
    if (start & ~active) begin
      shift        <= dividend;
      partial      <= '0;
      divisor_held <= divisor;
    end else if (active & ~last) begin
      shift <= {shift[DIVIDEND_WIDTH-2:0], fits};
      if (fits) begin
        partial <= trial[DIVISOR_WIDTH-1:0];
      end else begin
        partial <= extended[DIVISOR_WIDTH-1:0];
      end
    end
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------

  assign busy      = active;
  assign done      = last;
  assign quotient  = shift;
  assign remainder = partial;

endmodule

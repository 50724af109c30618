// ============================================================
// divider_miter.sv
// Serial divider against its partial-enable mutant
// ============================================================

module divider_miter #(
  parameter int DIVIDEND_WIDTH = 20,
  parameter int DIVISOR_WIDTH  = 8,
  parameter int CHECK          = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor
);

  // CHECK 0 proves busy, done and quotient equal. CHECK 1 claims an equal
  // remainder as well and must fail, because the mutant moves it.
  logic                      busy [2];
  logic                      done [2];
  logic [DIVIDEND_WIDTH-1:0] quotient [2];
  logic [DIVISOR_WIDTH-1:0]  remainder [2];

  divider_reference #(
    .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
    .DIVISOR_WIDTH  (DIVISOR_WIDTH)
  ) u_reference (
    .clk, .rst, .start, .dividend, .divisor,
    .busy      (busy[0]),
    .done      (done[0]),
    .quotient  (quotient[0]),
    .remainder (remainder[0])
  );

  divider_mutant #(
    .DIVIDEND_WIDTH (DIVIDEND_WIDTH),
    .DIVISOR_WIDTH  (DIVISOR_WIDTH)
  ) u_mutant (
    .clk, .rst, .start, .dividend, .divisor,
    .busy      (busy[1]),
    .done      (done[1]),
    .quotient  (quotient[1]),
    .remainder (remainder[1])
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  if (CHECK == 0) begin : g_prove
    always_comb begin
      if (started) begin
        assert (busy[0] == busy[1]);
        assert (done[0] == done[1]);
        assert (quotient[0] == quotient[1]);

        // registers for the induction
        assert (u_reference.active == u_mutant.active);
        assert (u_reference.count == u_mutant.count);
        assert (u_reference.shift == u_mutant.shift);
        assert (u_reference.divisor_held == u_mutant.divisor_held);
        if (u_reference.active) begin
          assert (u_reference.partial == u_mutant.partial);
        end
      end
    end
  end

  if (CHECK == 1) begin : g_reach
    always_comb begin
      if (started) begin
        assert (remainder[0] == remainder[1]);
      end
    end
  end

endmodule

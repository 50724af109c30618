// ============================================================
// qrm_reset_sync.sv
// Two-stage reset synchronizer, assertion and release
// ============================================================

module qrm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // no asynchronous clear, so that assertion is synchronous too
  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule

// ============================================================
// qrm_clock_gate.sv
// Clock gate with scan test enable
// ============================================================

module qrm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // a reset must reach the flops behind a closed gate, so it opens the gate
  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule

// ============================================================
// ICGx2_ASAP7_75t_R.sv
// Clock gate cell model for the unit testbench
// ============================================================

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch begin
    if (!CLK) latched = ENA | SE;
  end
  assign GCLK = CLK & latched;
endmodule

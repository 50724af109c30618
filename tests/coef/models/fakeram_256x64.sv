// ============================================================
// fakeram_256x64.sv
// SRAM model for the unit testbench
// ============================================================

// writes replace the word, and a cycle without enable returns a marker
module fakeram_256x64 (output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                       input logic [63:0] wd_in, input logic clk, input logic ce_in);
  logic [63:0] mem [256];
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end
endmodule

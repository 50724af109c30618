// ============================================================
// qrm_sram_256x32.sv
// Wrapper of one 256 x 32 single-port SRAM
// ============================================================

module qrm_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro's clock stops in every cycle without an access, so that an
  // idle macro and the clock buffers ahead of its pin do not toggle. The
  // gate's enable is the access enable itself: the macro sees a rising edge
  // in exactly the cycles in which ce_in is high, and those are the only
  // edges at which it reads, writes or changes its read data.
  logic macro_clk;

  qrm_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // read data is valid only in the cycle after an enabled read
  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

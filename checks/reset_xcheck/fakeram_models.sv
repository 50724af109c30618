// ============================================================
// fakeram_models.sv
// Behavioural models of the two SRAM macros
// ============================================================

// A word starts unknown and holds what was last written to it. An
// unknown enable, write or address spoils the read, and an unknown write
// or address in an enabled cycle spoils the whole array, as the kit's own
// model does. Reads return the old word, and a cycle without enable
// leaves the read data unknown.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && (we_in !== 1'b0 || $isunknown(addr_in))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end

    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && (we_in !== 1'b0 || $isunknown(addr_in))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end

    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
